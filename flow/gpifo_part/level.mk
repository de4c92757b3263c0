STAGES := floorplan power place
RESULTS := abstract picture check_floorplan
