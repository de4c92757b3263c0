include tools/scan.mk

# SCAN
# The chains are traced in the routed DEF of each level and flushed in a
# simulation of its netlist. The top runs with the partition's netlist in its
# four places, so the partition is checked first.
SCAN_ROOT ?= $(BUILD)
SCAN_FROM ?= $(lastword $(STAGES))
SCAN_DEF ?= $(LEVEL_DIR)/$(SCAN_FROM).def
SCAN_DIR := $(SCAN_ROOT)/$(LEVEL)/scan
SCAN_PARTITION_DIR := $(SCAN_ROOT)/gpifo_part/scan
SCAN_CELLS := $(SCAN_ROOT)/scan_cells.v
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Cell models come from the Liberty functions. Liberty leaves out the
# integrated clock gate, whose model is the testbench's own.
SCAN_MODELS := $(SCAN_CELLS) tb/cells/ICGx1_ASAP7_75t_L.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
SCAN_NETLISTS := $(if $(filter gpifo_top,$(LEVEL)),$(SCAN_PARTITION_DIR)/netlist.v) $(SCAN_DIR)/netlist.v

CHECKS_MAKE := $(MAKE) -f Makefile $(if $(shell grep -s '^include checks.mk' Makefile),,-f checks.mk)

.PHONY: scan_shift scan_shift_level scan_chains

scan_shift:
	$(foreach level,$(LEVELS),$(CHECKS_MAKE) LEVEL=$(level) scan_shift_level &&) true

SCAN_LIBERTY := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(KIT_LIBERTY)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))

$(SCAN_CELLS): $(SCAN_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -l $@.log -p "$(foreach file,$^,read_liberty -ignore_miss_func $(file);) write_verilog -noattr $@.tmp"
	mv $@.tmp $@

scan_chains:
	@mkdir -p $(SCAN_DIR)
	@echo "scan: $(LEVEL) chains in $(SCAN_DEF)"
	@SCAN_DIR=$(SCAN_DIR) SCAN_DEF=$(SCAN_DEF) \
	  $(if $(filter gpifo_top,$(LEVEL)),SCAN_PARTITION_CHAINS=$(SCAN_PARTITION_DIR)/chains.tsv) \
	  $(call scan_layout,scripts/scan_chains.tcl,$(SCAN_DIR)/chains.log); \
	  status=$$?; grep '^scan_chains' $(SCAN_DIR)/chains.log; exit $$status

scan_shift_level: scan_chains $(SCAN_CELLS)
	@printf '%s\n' $(SCAN_MODELS) $(SCAN_NETLISTS) tb/scan/scan_shift.sv tb/scan/$(LEVEL)_scan_tb.sv > $(SCAN_DIR)/files.f
	@echo "scan: $(LEVEL) shift simulation"
	@$(call scan_simulate,$(SCAN_DIR)/files.f,$(LEVEL)_scan_tb,$(SCAN_DIR),$(SCAN_DIR)/shift.log); \
	  status=$$?; grep '^scan_shift\|^SCAN SHIFT' $(SCAN_DIR)/shift.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log
