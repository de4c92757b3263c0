STAGES := floorplan power place clock route
RESULTS := abstract picture check_floorplan
