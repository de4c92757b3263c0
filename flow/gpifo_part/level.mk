STAGES := floorplan power place clock shift route eco
RESULTS := abstract final picture check_floorplan
PICTURE_FROM := place
