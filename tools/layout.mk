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
