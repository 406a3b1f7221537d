# Timing ECO on a routed database (top or partition): the last slew, setup and hold misses
# mended, and only the changed nets routed again. ECO_SDC names the constraints, ECO_ODB and
# ECO_SPEF the routed database and its extraction; ECO_REPAIR_DESIGN=1 repairs slew first.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(PRE_FINAL_REPORT_TCL)]} {
  source $::env(PRE_FINAL_REPORT_TCL)
}

# The flow's extraction has one rule set, so both corners read the same SPEF.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Cells and places before the repair
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with the routed parasitics, new nets estimated from placement
global_route -start_incremental
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  repair_design_helper
}
repair_timing_helper

# Unchanged cells are locked while the new ones are legalized. Left free, the placer moved 400
# cells around 14 hold buffers, and every net on them would have been routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are rebuilt.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 301 "ECO changed $changed_cells cells and reroutes [dict size $changed_nets] nets"
global_route -end_incremental

# Detailed route of the open nets, then fill and supplies
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
