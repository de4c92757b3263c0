BUILD ?= build
THREADS ?= 3

# SOURCES
RTL_PACKAGE := rtl/gpifo_pkg.sv
RTL_MODULES := $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
PACKAGE_SUBLISTS := $(shell sed -n 's/^ *localparam int SUBLISTS = \([0-9]*\);.*/\1/p' $(RTL_PACKAGE))
SUBLISTS ?= $(PACKAGE_SUBLISTS)

# A trial size gets a copy of the package with only SUBLISTS changed.
ifeq ($(SUBLISTS),$(PACKAGE_SUBLISTS))
SYNTH_PACKAGE := $(RTL_PACKAGE)
else
SYNTH_PACKAGE := $(BUILD)/sublists_$(SUBLISTS)/gpifo_pkg.sv
endif

$(BUILD)/sublists_%/gpifo_pkg.sv: $(RTL_PACKAGE)
	mkdir -p $(@D)
	sed 's/^\( *localparam int SUBLISTS = \)[0-9]*;/\1$*;/' $< > $@
	grep -q 'localparam int SUBLISTS = $*;' $@

# SYNTHESIS
# The top reads the partition as a cell of its slow timing view once the
# layout has written one, and as a black box of its RTL ports before that.
PARTITION_VIEW ?= $(firstword $(wildcard $(BUILD)/gpifo_part/views/*slow*.lib $(BUILD)/gpifo_part/views/*[Ss][Ss]*.lib))

$(BUILD)/gpifo_part/synth.v: SYNTH_VIEW :=
$(BUILD)/gpifo_top/synth.v: SYNTH_VIEW = $(PARTITION_VIEW)

# Synthesis runs again when the content of an input changes, as the layout
# stages do, whatever the dates say.
SYNTH_SOURCES := $(SYNTH_PACKAGE) $(RTL_MODULES) tools/synthesis.tcl
SYNTH_STAMPS := $(BUILD)/gpifo_part/stamps/synth.sum $(BUILD)/gpifo_top/stamps/synth.sum
$(BUILD)/gpifo_part/stamps/synth.sum: $(SYNTH_SOURCES) constraints/gpifo_part.func.sdc FORCE
$(BUILD)/gpifo_top/stamps/synth.sum: $(SYNTH_SOURCES) constraints/gpifo_top.func.sdc $(PARTITION_VIEW) FORCE
$(SYNTH_STAMPS):
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: synthesis has new inputs"; fi

$(BUILD)/gpifo_part/synth.v $(BUILD)/gpifo_top/synth.v: $(BUILD)/%/synth.v: $(BUILD)/%/stamps/synth.sum
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_SDC=constraints/$*.func.sdc \
	SYNTH_PARTITION_VIEW=$(SYNTH_VIEW) \
	gatesyn --run-record $(@D)/synth.run.json tools/synthesis.tcl $(SYNTH_PACKAGE) $(RTL_MODULES) \
	    > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log

include $(dir $(lastword $(MAKEFILE_LIST)))equivalence.mk
