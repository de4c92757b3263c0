STAGES := floorplan power place clock shift route eco
RESULTS := final picture check_top_floorplan

# The partition's abstract reads the DEF and its GDS fills the four copies.
FINAL_LEFS := $(BUILD)/gpifo_part/views/gpifo_part.lef
FINAL_BLOCKS := $(BUILD)/gpifo_part/final.gds

# Each stage writes its DEF beside its database.
$(LEVEL_DIR)/%.def: $(LEVEL_DIR)/%.odb ;

# The partition views are inputs of every stage, so a new abstract or timing
# view builds the top again.
PARTITION_VIEW_FILES := $(wildcard $(BUILD)/gpifo_part/views/gpifo_part.lef $(BUILD)/gpifo_part/views/gpifo_part_*.lib)
$(STAGES:%=$(LEVEL_DIR)/stamps/%.sum): $(PARTITION_VIEW_FILES)

.PHONY: check_top_floorplan
check_top_floorplan: $(LEVEL_DIR)/place.odb $(LEVEL_DIR)/$(lastword $(STAGES)).odb
	CHECK_DEF=$(CHECK_DEF) ROUTED_DEF=$(ROUTED_DEF) openroad -no_splash -exit scripts/check_top_floorplan.tcl \
	  2>&1 | grep -v '^\[INFO ODB'; exit $${PIPESTATUS[0]}
