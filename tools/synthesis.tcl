set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT is read first, so flops, clock gates and clock buffers come from it.
# The SLVT sequential cells are not read at all. The SRAM view comes last,
# because the first library sets the units (ps and fF).
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# A hardened partition is a cell of its own timing view, once one is written.
set partition_view $::env(SYNTH_PARTITION_VIEW)
if {$partition_view ne ""} {
    read_liberty $partition_view
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# Port delays count from the mean clock arrival at the registers, so the depth
# of the clock tree is neither gained at inputs nor lost at outputs.
set_layout_estimate -figures {latency 0}

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops are swapped in by the
# scan step, never by mapping.
set_dont_use {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L SDF*_ASAP7_75t_L}

# The platform bars the fractional drive strengths in placement and repair,
# so mapping leaves them out as well.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# REGISTERS
# Every register of the RTL keeps its name, value and polarity, so the
# netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n ring_rst_n}

# DESIGN
set sources $argv
set read_options [list -top $top]
if {$top eq "gpifo_top" && $partition_view ne ""} {
    set sources [lsearch -all -inline -not $sources */gpifo_part.sv]
} elseif {$top eq "gpifo_top"} {
    lappend read_options -blackbox gpifo_part
}
read_rtl {*}$read_options {*}$sources

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# An always-enabled clock gate would otherwise be removed.
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
file mkdir $out
synthesize -stages $out/stages
write_netlist $out/synth.v

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 50 -format end > $out/synth_endpoints.txt
report_checks -path_count 10 > $out/synth_paths.txt
report_self_check > $out/synth_self_check.txt
