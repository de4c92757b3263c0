# Layout runs in laypnr, which takes the OpenROAD scripts of flow/ as they
# are. It gets four threads at most, whatever THREADS says.
LAYOUT_THREADS := $(shell t=$(THREADS); echo $$(( t < 4 ? t : 4 )))
LAYOUT_HOOKS := tools/hooks
LAYOUT_INPUTS := tools/layout.mk $(sort $(wildcard $(LAYOUT_HOOKS)/*.tcl))

# Runs one script into the level's logs, with any settings of the third
# argument, and records how long it took.
define layout_run
	@mkdir -p $(LEVEL_DIR)/logs
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	$(3) FLOW_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit \
	  -log $(LEVEL_DIR)/logs/$(1).log $(2) > /dev/null 2>&1 \
	  || { tail -n 30 $(LEVEL_DIR)/logs/$(1).log; exit 1; }; \
	echo "layout: $(1) took $$(( $$(date +%s) - start )) s" | tee $(LEVEL_DIR)/logs/$(1).time
endef

$(STAGES:%=$(LEVEL_DIR)/%.odb): $(LEVEL_DIR)/%.odb: $(LEVEL_DIR)/stamps/%.sum
	$(call layout_run,$*,flow/$(LEVEL)/$*.tcl)

$(LEVEL_DIR)/views/$(LEVEL).lef: $(LEVEL_DIR)/stamps/views_lef.sum
	$(call layout_run,views_lef,flow/common/views.tcl,VIEW=lef)

$(VIEW_CORNERS:%=$(LEVEL_DIR)/views/$(LEVEL)_%.lib): $(LEVEL_DIR)/views/$(LEVEL)_%.lib: $(LEVEL_DIR)/stamps/views_%.sum
	$(call layout_run,views_$*,flow/common/views.tcl,VIEW=$*)

# REPORTS ACROSS LEVELS
# Clock figures of each level and of the flat design, and flat timing at
# each corner and mode, all from the last stage of both levels, each in a
# laypnr session of its own. A flat session peaked at 2.6 GB, so none takes
# the heavy lock.
REPORT_FROM ?= $(lastword $(STAGES))
REPORT_LOGS := $(BUILD)/gpifo_top/logs
report_run = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit -log $(REPORT_LOGS)/$(1).log $(2) > /dev/null 2>&1

.PHONY: clock_report flat_timing
clock_report:
	@mkdir -p $(REPORT_LOGS)
	@export BUILD=$(BUILD) REPORT_FROM=$(REPORT_FROM); \
	for scope in part top flat; do \
	  CLOCK_SCOPE=$$scope $(call report_run,clock_$$scope,scripts/clock_report.tcl) \
	    || { tail -n 20 $(REPORT_LOGS)/clock_$$scope.log; exit 1; }; \
	done; \
	CLOCK_SCOPE=table laypnr -no_splash -exit scripts/clock_report.tcl | grep -v '^generated-by'; \
	exit $${PIPESTATUS[0]}

flat_timing:
	@mkdir -p $(REPORT_LOGS)
	@export BUILD=$(BUILD) REPORT_FROM=$(REPORT_FROM); status=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    start=$$(date +%s); \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode $(call report_run,flat_$${mode}_$$corner,scripts/flat_timing.tcl) \
	      || { tail -n 5 $(REPORT_LOGS)/flat_$${mode}_$$corner.log; status=1; }; \
	    echo "flat_timing: $$corner $$mode took $$(( $$(date +%s) - start )) s"; \
	  done; \
	done; \
	FLAT_CORNER=summary laypnr -no_splash -exit scripts/flat_timing.tcl | grep -v '^generated-by'; \
	[ $${PIPESTATUS[0]} -eq 0 ] && [ $$status -eq 0 ]
