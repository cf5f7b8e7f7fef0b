# Placed design, as DEF for the checks and pictures

write_def $::env(RESULTS_DIR)/3_place.def
