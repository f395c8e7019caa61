# DEF of a saved stage

read_db $::env(RESULTS_DIR)/$::env(LAYOUT_DB)
write_def $::env(RESULTS_DIR)/$::env(LAYOUT_DEF)
