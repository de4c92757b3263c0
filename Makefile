LEVEL ?= gpifo_part
LEVELS := gpifo_part gpifo_top
BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
LEVEL_DIR := $(BUILD)/$(LEVEL)
SDC_FILES := constraints/$(LEVEL).func.sdc constraints/$(LEVEL).shift.sdc
OUTLINE ?=
export LEVEL LEVEL_DIR FLOW_HOME OUTLINE

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:

VIEW_CORNERS := slow fast typical

include flow/$(LEVEL)/level.mk
BENCH_DIR ?= $(BUILD)/tb

include tools/synthesis.mk
include tools/layout.mk
include tools/simulator.mk
include checks.mk

# EVERY LEVEL
# Levels are built in order, the partition first, because the top reads the
# partition's views.
.PHONY: all level synth
all:
	$(foreach level,$(LEVELS),$(if $(wildcard flow/$(level)/level.mk),$(MAKE) LEVEL=$(level) level &&)) true

level: $(RESULTS)

synth: $(LEVEL_DIR)/synth.v

# STAMPS
# A stage runs again when the content of one of its inputs changes, whatever
# the dates say. Each stamp holds the checksums of the inputs, and it is
# rewritten only when they differ, so its date moves only then.
# The views and the picture have scripts of their own in flow/common, which
# no stage reads.
FLOW_SCRIPTS := flow/common/views.tcl flow/common/picture.tcl
FLOW_LIBRARY := $(filter-out $(FLOW_SCRIPTS),$(sort $(wildcard flow/common/*.tcl)))
LEVEL_FILES := $(FLOW_LIBRARY) flow/$(LEVEL)/setup.tcl $(SDC_FILES) $(LAYOUT_INPUTS)

previous := $(LEVEL_DIR)/synth.v
$(foreach stage,$(STAGES),\
  $(eval INPUTS_$(stage) := $(previous) flow/$(LEVEL)/$(stage).tcl $(LEVEL_FILES))\
  $(eval previous := $(LEVEL_DIR)/$(stage).odb))

.PHONY: FORCE $(STAGES)
FORCE:

$(STAGES): %: $(LEVEL_DIR)/%.odb

# Each stage writes its DEF beside its database.
$(STAGES:%=$(LEVEL_DIR)/%.def): $(LEVEL_DIR)/%.def: $(LEVEL_DIR)/%.odb ;

# VIEWS
# The abstract and one timing view per corner, for the level above.
ABSTRACT_FROM ?= $(lastword $(STAGES))
VIEWS := $(LEVEL_DIR)/views/$(LEVEL).lef $(VIEW_CORNERS:%=$(LEVEL_DIR)/views/$(LEVEL)_%.lib)
export ABSTRACT_FROM

$(foreach view,lef $(VIEW_CORNERS),\
  $(eval INPUTS_views_$(view) := $(LEVEL_DIR)/$(ABSTRACT_FROM).odb flow/common/views.tcl $(LEVEL_FILES)))

.PHONY: abstract
abstract: $(VIEWS)

# PICTURE
PICTURE_FROM ?= $(lastword $(STAGES))
INPUTS_picture := $(LEVEL_DIR)/$(PICTURE_FROM).def flow/common/picture.tcl $(FLOW_LIBRARY)

.PHONY: picture
picture: $(LEVEL_DIR)/$(LEVEL).png

$(LEVEL_DIR)/$(LEVEL).png: $(LEVEL_DIR)/stamps/picture.sum
	PICTURE_FROM=$(PICTURE_FROM) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/common/picture.tcl > $(LEVEL_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(LEVEL_DIR)/logs/picture.log; exit 1; }

# FINAL
# The sign-off files: the last stage's DEF and the GDS merged from it.
FINAL_FROM ?= $(lastword $(STAGES))
INPUTS_final := $(LEVEL_DIR)/$(FINAL_FROM).def flow/common/gds.py $(FINAL_BLOCKS)

.PHONY: final
final: $(LEVEL_DIR)/final.gds

$(LEVEL_DIR)/final.gds: $(LEVEL_DIR)/stamps/final.sum
	cp $(LEVEL_DIR)/$(FINAL_FROM).def $(LEVEL_DIR)/final.def
	GDS_FROM=final GDS_LEFS="$(abspath $(FINAL_LEFS))" GDS_BLOCKS="$(abspath $(FINAL_BLOCKS))" \
	  klayout -zz -r flow/common/gds.py > $(LEVEL_DIR)/logs/final.log 2>&1 \
	  || { tail -n 20 $(LEVEL_DIR)/logs/final.log; exit 1; }

# STAMP RULE
# The stamps are explicit targets, since make uses an implicit rule only
# once in a chain and a stamp can stand behind a stage behind a stamp.
STAMPS := $(foreach name,$(STAGES) $(VIEW_CORNERS:%=views_%) views_lef picture final,$(LEVEL_DIR)/stamps/$(name).sum)

.SECONDEXPANSION:
$(STAMPS): $(LEVEL_DIR)/stamps/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ sha1sum $(filter-out FORCE,$^); echo "OUTLINE $(OUTLINE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* has new inputs"; fi

# CHECKS
# The floorplan checks judge the settings on the placed design and the
# signal wires on the routed DEF of the last stage.
CHECK_FROM ?= place
ROUTED_FROM ?= $(lastword $(STAGES))
CHECK_DEF ?= $(LEVEL_DIR)/$(CHECK_FROM).def
ROUTED_DEF ?= $(LEVEL_DIR)/$(ROUTED_FROM).def

.PHONY: check_floorplan early
check_floorplan: $(LEVEL_DIR)/$(CHECK_FROM).odb $(LEVEL_DIR)/$(ROUTED_FROM).odb
	CHECK_DEF=$(CHECK_DEF) ROUTED_DEF=$(ROUTED_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl \
	  2>&1 | grep -v '^\[INFO ODB'; exit $${PIPESTATUS[0]}

early: $(LEVEL_DIR)/$(CHECK_FROM).odb
	signoff run signoff/$(LEVEL).toml --early $(LEVEL_DIR)/$(CHECK_FROM).def

.PHONY: clean
clean:
	rm -rf $(LEVEL_DIR)/stamps $(LEVEL_DIR)/*.odb $(LEVEL_DIR)/*.def $(LEVEL_DIR)/views

# SIGN-OFF
# The four-state check of the RTL, every level to GDS, the scan shift
# simulation, flat timing and the clock report, then the sign-off command on
# each level in turn, because one partition run needs most of the machine's
# memory.
.PHONY: signoff
signoff:
	$(MAKE) sim-xcheck
	$(MAKE) LEVEL=gpifo_part THREADS=$(THREADS) final abstract
	$(MAKE) LEVEL=gpifo_top THREADS=$(THREADS) final picture
	$(MAKE) THREADS=$(THREADS) scan_shift
	$(MAKE) THREADS=$(THREADS) flat_timing
	$(MAKE) THREADS=$(THREADS) clock_report
	signoff run signoff/gpifo_part.toml -j $(THREADS) --out $(BUILD)/signoff/gpifo_part
	signoff run signoff/gpifo_top.toml -j $(THREADS) --out $(BUILD)/signoff/gpifo_top

# CONTINUOUS INTEGRATION
# The README's test command: bench at both levels and the four-state check,
# both levels routed at full size with their floorplan, early sign-off, slack
# and router checks, and the last netlist of each level proven equal to its RTL.
.PHONY: ci
ci:
	scripts/ci.sh
