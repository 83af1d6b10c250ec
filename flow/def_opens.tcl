# Extraction of a written DEF as sign-off reads it, in OpenROAD: its SPEF shows any net whose
# wiring the DEF reader does not join

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(OPENS_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(OPENS_SPEF)
