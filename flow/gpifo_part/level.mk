STAGES := floorplan power place clock route
RESULTS := abstract final picture check_floorplan
PICTURE_FROM := place
