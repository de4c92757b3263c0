STAGES := floorplan power place clock
RESULTS := abstract picture check_floorplan
