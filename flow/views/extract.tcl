# Parasitics, abstract and netlists of the routed block

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set out $::env(VIEW_DIR)

# extract at nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/psch_nominal.spef

# write the abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $out/psch.lef

# write the netlists without fill, with and without supply pins
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $out/psch.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/psch_pg.v
