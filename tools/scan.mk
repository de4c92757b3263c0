# Scan shift check in laypnr and poppy. The layout tool writes the routed
# netlist and traces the chains, and poppy runs the shift test four-state,
# so a flop that never leaves X shows at scan_out.

# $(call scan_layout,SCRIPT,LOG)
scan_layout = laypnr -threads 2 -no_splash -exit -log $(2) $(1) > /dev/null 2>&1

# $(call scan_simulate,FILE_LIST,TOP,INCLUDE_DIR,LOG)
scan_simulate = poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps \
  -f $(1) +incdir+$(3) --top $(2) > $(4) 2>&1
