# Timing model and parasitics of the routed block at one corner

# Each corner gets a session of its own: with both loaded, the fast model takes the slow
# corner's clock-to-output, which hides hold misses at the chip. The constraints come without
# set_driving_cell, which the model would otherwise count into every arc.
set layout_corners $::env(HANDOFF_CORNER)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage final


# nominal wires
set corner $::env(HANDOFF_CORNER)
set nominal $::env(HANDOFF_DIR)/logs/nominal_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::extraction_rules
write_spef $nominal

# wires of this corner
# The rules hold one nominal model. Sign-off times the slow corner with 1.12 times the
# extracted capacitance and the fast one with 0.88 times, couplings included, and keeps the
# resistance. The factor is written into every value and C_UNIT stays at 1 PF, so that any
# reader takes the corner's wires.
set factor [dict get {slow 1.12 fast 0.88} $corner]
set spef $::env(HANDOFF_DIR)/hopak_sqt_$corner.spef
set source [open $nominal]
set target [open $spef w]
set in_caps 0
while {[gets $source line] >= 0} {
  if {[regexp {^(\*D_NET \S+ )(\S+)$} $line match head value]} {
    set line $head[format %.6g [expr {$value * $factor}]]
  } elseif {[string match {\*CAP*} $line]} {
    set in_caps 1
  } elseif {[string match {\**} $line]} {
    set in_caps 0
  } elseif {$in_caps && [regexp {^(\d+ .*\s)(\S+)$} $line match head value]} {
    set line $head[format %.6g [expr {$value * $factor}]]
  }
  puts $target $line
}
close $source
close $target
file delete $nominal
read_spef $spef

write_timing_model -corner $corner -library_name hopak_sqt_$corner $::env(HANDOFF_DIR)/hopak_sqt_$corner.lib
