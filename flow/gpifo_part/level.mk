STAGES := floorplan power place clock route eco
RESULTS := abstract final picture check_floorplan
PICTURE_FROM := place
