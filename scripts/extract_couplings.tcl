# Extraction of a routed DEF as sign-off extracts it, but with no coupling grounded

# Sign-off grounds each coupling under 0.1 fF. Extracting once more with no threshold shows
# whether that or the rules file takes the coupling out of its SPEF.
foreach name {TECH_LEF CELL_LEF SRAM_LEF EXTRACTION_RULES ROUTED_DEF COUPLED_SPEF} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach name {TECH_LEF CELL_LEF SRAM_LEF EXTRACTION_RULES ROUTED_DEF} {
  if {![file readable $::env($name)]} {
    error "cannot read $name ($::env($name))"
  }
}
set_thread_count 1

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(ROUTED_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -coupling_threshold 0.0
write_spef $::env(COUPLED_SPEF)
