STAGES := floorplan power place clock route
RESULTS := picture check_top_floorplan

# Each stage writes its DEF beside its database.
$(LEVEL_DIR)/%.def: $(LEVEL_DIR)/%.odb ;

.PHONY: check_top_floorplan
check_top_floorplan: $(LEVEL_DIR)/place.odb
	CHECK_DEF=$(LEVEL_DIR)/place.def openroad -no_splash -exit scripts/check_top_floorplan.tcl \
	  2>&1 | grep -v '^\[INFO ODB'; exit $${PIPESTATUS[0]}
