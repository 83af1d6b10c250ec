# Scan flops in place of every flop, before the power grid

source $::env(FLOW_DIR)/setup.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twins have two more pins, so each flop is made anew under its own name with its nets and
# fence. The scan data pins stay open until the chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_plain_flop [$master getName]]} {
    continue
  }
  set twin [$db findMaster [scan_twin [$master getName]]]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}
puts "$swapped flops swapped for scan flops"

# every register now a scan flop
foreach inst [$block getInsts] {
  if {[is_plain_flop [[$inst getMaster] getName]]} {
    error "[$inst getName] is still a plain flop"
  }
}
report_design_area

save_stage 2_scan_replace
