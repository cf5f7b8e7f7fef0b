# Floorplan with grid, as DEF for the checks and pictures

write_def $::env(RESULTS_DIR)/2_floorplan.def
