# Timing ECO on a routed database, top or partition
#
# Optional steps ahead of the repairs, each by a variable set to 1: ECO_SIZE_CLOCK_GATES
# (icg_sizing.tcl), ECO_PORT_BUFFERS (port_buffers.tcl), ECO_CLOCK_CELLS_TO_STRAPS
# (clock_cells_to_straps.tcl) and ECO_SKEW_SWAPS (skew_swaps.tcl). New and changed cells are
# legalized with every other cell locked, and only their nets are routed again (eco_route.tcl).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set_dont_use $::env(DONT_USE_CELLS)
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
report_check_types -max_slew -max_capacitance -violators

# Margins of the ECO (ps and percent). They are below the flow's, so that only the misses and
# the endpoints next to them are mended.
set setup_margin 0
set hold_margin 5
set slew_margin 10
foreach {name variable} {ECO_SETUP_MARGIN setup_margin ECO_HOLD_MARGIN hold_margin ECO_SLEW_MARGIN slew_margin} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}

# Cells and places before the repair
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# With ECO_SWAPS_ONLY=1 the incremental global route stays off: at its end it routed again, and
# left open, the nets of every swapped cell (195 opens on the hub).
# With ECO_SWAPS_ONLY=1 the ECO only swaps thresholds, which keeps every footprint, pin and wire:
# slew by a faster flavor on the driver of a net over the limit, hold as below.
set swaps_only [expr {[info exists ::env(ECO_SWAPS_ONLY)] && $::env(ECO_SWAPS_ONLY)}]
if {!$swaps_only} {
  global_route -start_incremental
}
# Cells that a step wants moved aside in legalization although unchanged
set ::eco_unlock {}
proc eco_step {name} {
  return [expr {[info exists ::env($name)] && $::env($name) eq "1"}]
}
if {!$swaps_only && [eco_step ECO_SIZE_CLOCK_GATES]} {
  source $::env(FLOW_COMMON)/icg_sizing.tcl
  set tolerance 5
  if {[info exists ::env(ICG_TOLERANCE)]} {
    set tolerance $::env(ICG_TOLERANCE)
  }
  size_clock_gates $tolerance
}
if {!$swaps_only && [eco_step ECO_PORT_BUFFERS]} {
  source $::env(FLOW_COMMON)/port_buffers.tcl
  buffer_bare_inputs
}
if {!$swaps_only && [eco_step ECO_CLOCK_CELLS_TO_STRAPS]} {
  source $::env(FLOW_COMMON)/clock_cells_to_straps.tcl
  clock_cells_to_straps
}

# Port budgets and parasitics again after the clock steps
# The SDC counts the port budgets from the register nearest the mean clock arrival, which the
# gate sizing moves: read once, the hub's ECO mended hold against the old reference and left
# -37.7 ps at FF on 295 port endpoints. A resized cell also loses the parasitics of its nets,
# and the ECO then read its scan enable nets as met (40 SE pins at 432 ps in sign-off). The
# extracted wires come back over an estimate, which new nets and repairs keep.
proc read_parasitics {} {
  estimate_parasitics -placement
  # With ECO_SPEF_DIR, the sign-off run's own extraction of each corner. The slice's sign-off
  # read 350 ps of slew on a select net of 127 loads that the flow's extraction had as met.
  foreach corner $::env(CORNERS) {
    set spef $::env(ECO_SPEF)
    if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
      set spef $::env(ECO_SPEF_DIR)/[dict get {slow SS fast FF} $corner].spef
    }
    read_spef -corner $corner $spef
  }
}
if {!$swaps_only} {
  read_sdc $::env(ECO_SDC)
  read_parasitics
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}
proc faster_flavor {master} {
  if {[regexp {^(.*)_(R|L)$} $master -> stem flavor]} {
    return [expr {$flavor eq "R" ? "${stem}_L" : "${stem}_SL"}]
  }
  return ""
}
if {$swaps_only} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name limit]} {
      continue
    }
    set pin [get_pins $pin_name]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    while {[get_property $pin slew_max] > $limit} {
      set master [get_property $cell ref_name]
      set faster [faster_flavor $master]
      if {$faster eq "" || [get_lib_cells -quiet */$faster] eq ""} {
        break
      }
      replace_cell $cell $faster
      set hold [get_property $driver slack_min]
      if {[string is double -strict $hold] && $hold < $hold_margin} {
        replace_cell $cell $master
        break
      }
      utl::info FLW 331 "Slew swap [get_full_name $cell] $master to $faster, [get_full_name $pin] [format %.1f [get_property $pin slew_max]]"
    }
  }
}

# Slew and capacitance, on the nets over a limit alone, mended to the margin. Every other net is
# held. With the margin on all nets, repair_design also split two scan enable nets below the
# limit, and a flop's SE pin on them lost its access point in the detailed route (DRT-1231).
if {!$swaps_only && [info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set repair_nets {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
      lappend repair_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
    }
  }
  set repair_nets [lsort -unique $repair_nets]
  utl::info FLW 309 "Nets over a limit: $repair_nets"
  if {$repair_nets ne {}} {
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets $repair_nets]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
    unset_dont_touch [get_nets *]
  }
  # What repair_design leaves over the limit (on the top's routed database it inserted nothing
  # for a BUFx3 driving 73 um of wire, 401 ps at SS) gets a larger driver of the same flavor,
  # timed on the extracted wires, which do not change with the driver.
  set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name limit]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> size flavor]} {
      continue
    }
    set target [expr {$limit * (1.0 - $slew_margin / 100.0)}]
    set start [lsearch -exact $buffer_sizes $size]
    foreach bigger [lrange $buffer_sizes [expr {$start + 1}] end] {
      if {[get_property $pin slew_max] <= $target} {
        break
      }
      set candidate ${bigger}_ASAP7_75t_$flavor
      if {[get_lib_cells -quiet */$candidate] eq ""} {
        continue
      }
      replace_cell $cell $candidate
    }
    utl::info FLW 319 "Slew: [get_full_name $cell] $master to [get_property $cell ref_name], [get_full_name $pin] [format %.1f [get_property $pin slew_max]] ps"
  }
}

# Port skew by clock cell swaps (skew_swaps.tcl), ahead of hold, which they move
if {[eco_step ECO_SKEW_SWAPS]} {
  source $::env(FLOW_COMMON)/skew_swaps.tcl
  balance_port_skew clk slow $::env(ECO_SKEW_LIMIT)
}

# Hold by threshold swap. A cell on a short path takes the next slower threshold (SL, L, R) if
# every setup path through it keeps 20 ps. The three flavors share footprint and pin shapes, so
# the swap needs no routing, where a hold buffer needs two nets routed again.
proc slower_flavor {master} {
  if {[regexp {^(.*)_(SL|L)$} $master -> stem flavor]} {
    return [expr {$flavor eq "SL" ? "${stem}_L" : "${stem}_R"}]
  }
  return ""
}
proc hold_slack {endpoint} {
  return [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
}
proc setup_kept {inst guard} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $guard} {
      return 0
    }
  }
  return 1
}
# A slower flavor drives its net more slowly too: a flop taken to R on a long scan link left
# an SI pin at 466.6 ps in the hub's second ECO. The loads keep the slew margin.
set max_slew [expr {[info exists ::env(ECO_MAX_SLEW_PS)] ? $::env(ECO_MAX_SLEW_PS) : 320}]
proc slew_kept {inst limit} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {[string is double -strict $slew] && $slew > $limit} {
        return 0
      }
    }
  }
  return 1
}
set swaps 0
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach endpoint $endpoints {
  set cells {}
  foreach point [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  # The swap that gains most is kept, until the endpoint meets the margin. An endpoint that
  # swaps cannot mend gets its swaps back, and a hold buffer below.
  set done {}
  while {[set slack [hold_slack $endpoint]] < $hold_margin} {
    set best {}
    set best_slack $slack
    foreach cell $cells {
      set master [get_property [get_cells $cell] ref_name]
      set slower [slower_flavor $master]
      if {$slower eq "" || [get_lib_cells -quiet */$slower] eq ""} {
        continue
      }
      replace_cell [get_cells $cell] $slower
      set new_slack [hold_slack $endpoint]
      if {$new_slack > $best_slack + 0.5 && [setup_kept [get_cells $cell] 20]
          && [slew_kept [get_cells $cell] [expr {$max_slew * (1.0 - $slew_margin / 100.0)}]]} {
        set best [list $cell $master $slower]
        set best_slack $new_slack
      }
      replace_cell [get_cells $cell] $master
    }
    if {$best eq {}} {
      break
    }
    lassign $best cell master slower
    replace_cell [get_cells $cell] $slower
    lappend done $cell $master
    utl::info FLW 302 "Hold swap $cell $master to $slower, $endpoint [format %.2f $slack] to [format %.2f $best_slack]"
  }
  if {[hold_slack $endpoint] < $hold_margin} {
    foreach {master cell} [lreverse $done] {
      replace_cell [get_cells $cell] $master
    }
    utl::info FLW 304 "Hold swaps on $endpoint taken back"
  } else {
    incr swaps [expr {[llength $done] / 2}]
  }
}
utl::info FLW 303 "Hold swaps: $swaps"

# Hold buffers and setup for what is left. The swaps left their nets' parasitics out of date, and
# the repairs then stop on EST-0104 (inconsistent parasitics state; the hub's whole-block ECO of
# 2026-12-24 after 27 swaps), so the parasitics are read again first: a swap keeps every wire.
if {!$swaps_only && $swaps > 0} {
  read_parasitics
}
if {!$swaps_only && [sta::worst_slack_cmd min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
}
if {!$swaps_only && [sta::worst_slack_cmd max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Legalization of new and resized cells. Every other cell is locked, and a swapped cell keeps
# its footprint, so it stays too. A site of padding each side keeps a new cell from abutting a
# neighbour, whose pins then keep their access points.
proc flavor_stem {master} {
  regsub {_(SL|L|R)$} $master "" stem
  return $stem
}
set locked {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $before $name] && [lsearch -exact $::eco_unlock $name] < 0
      && [flavor_stem [lindex [dict get $before $name] 0]] eq [flavor_stem [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend placed $inst
  }
}
if {[llength $placed]} {
  foreach inst $placed {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $placed {
    dpl::set_padding_inst $inst 0 0
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, resized and moved cells lose their wires. A swapped cell keeps its pins, and its
# nets are left alone.
set changed_nets [dict create]
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_location
    if {$old_location eq [$inst getLocation] && [flavor_stem $old_master] eq [flavor_stem $master]} {
      continue
    }
  }
  lappend changed_cells $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
utl::info FLW 301 "ECO changed [llength $changed_cells] cells and reroutes [dict size $changed_nets] nets"
foreach name $changed_cells {
  puts "  $name [[[$block findInst $name] getMaster] getName]"
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {!$swaps_only} {
  global_route -end_incremental -allow_congestion
}

# The end of the incremental global route also destroys the wires of nets whose pins kept their
# place, those of threshold-swapped cells (320 nets in the hub's second ECO). Their wires come
# back from the source database, so that only what changed is routed.
set source_db [odb::dbDatabase_create]
odb::read_db $source_db $::env(ECO_ODB)
set source_block [[$source_db getChip] getBlock]
set restored 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $changed_nets [$net getName]]} {
    continue
  }
  set source_net [$source_block findNet [$net getName]]
  if {$source_net eq "NULL" || [$source_net getWire] eq "NULL"} {
    continue
  }
  set wire [odb::dbWire_create $net]
  $wire append [$source_net getWire]
  if {[$wire length] != [[$source_net getWire] length]} {
    utl::error FLW 329 "Wires of [$net getName] were not restored"
  }
  incr restored
}
odb::dbDatabase_destroy $source_db
utl::info FLW 328 "$restored nets of unchanged pins have their wires back"

# Wires of other nets over a changed cell, on a layer that its pins or obstructions use, would
# short with it: those nets are routed again too. The larger clock gates have CLK and
# obstructions on M2, and wires that crossed an ICGx1 shorted with its ICGx2 (hub ECO of
# 2026-12-23), where an M1 check alone saw nothing.
proc master_layers {master} {
  set layers {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}
proc shape_layers {shape} {
  if {[$shape isVia]} {
    if {[$shape getType] == $odb::dbShape_TECH_VIA} {
      set via [$shape getTechVia]
    } else {
      set via [$shape getVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$shape getTechLayer] getName]]
}
source $::env(FLOW_COMMON)/wire_shapes.tcl
proc wire_on_box {net boxes} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  # The route guides bound the wire.
  set near {}
  foreach guide [$net getGuides] {
    set g [$guide getBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$g xMin] <= $x1 && $x0 <= [$g xMax] && [$g yMin] <= $y1 && $y0 <= [$g yMax]} {
        lappend near $box
      }
    }
  }
  set near [lsort -unique $near]
  if {$near eq {}} {
    return 0
  }
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set boxes {}
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [shape_layers $shape]]
    }
  }
  foreach patch [wire_patches $wire] {
    lassign $patch layer x0 y0 x1 y1
    lappend boxes [list $x0 $y0 $x1 $y1 [list [$layer getName]]]
  }
  foreach shape $boxes {
    lassign $shape sx0 sy0 sx1 sy1 shape_layers
    foreach box $near {
      lassign $box x0 y0 x1 y1 layers
      if {$sx0 < $x1 && $x0 < $sx1 && $sy0 < $y1 && $y0 < $sy1} {
        foreach layer $shape_layers {
          if {[lsearch -exact $layers $layer] >= 0} {
            return 1
          }
        }
      }
    }
  }
  return 0
}
set cell_boxes {}
foreach name $changed_cells {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  # Widened by 0.1 um, about two M2 spacings, since a held wire that merely comes close is not
  # checked against the cell either.
  set margin [expr {[$block getDbUnitsPerMicron] / 10}]
  lappend cell_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] \
                        [master_layers [$inst getMaster]]]
}
set crossing_nets 0
if {[llength $cell_boxes]} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} {
      continue
    }
    if {[wire_on_box $net $cell_boxes]} {
      dict set changed_nets [$net getName] $net
      odb::dbWire_destroy [$net getWire]
      incr crossing_nets
    }
  }
}
utl::info FLW 316 "$crossing_nets more nets have wires on the changed cells and are routed again"

source $::env(FLOW_COMMON)/eco_finish.tcl
