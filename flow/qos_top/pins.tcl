# Top pin placement
# Cluster pins go below the slice pin they drive, memory pins above the hub pin, clk on the north
# edge above the gap west of the hub, and the rest on the west edge from north to south in the
# order of the data flow.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set margin $::env(TOP_MARGIN)

# Pin slots every second track
# The flow sources this file inside a procedure, so the slot table lives in the global namespace.
set ::pin_track_offset 0.012
set ::pin_slot_pitch 0.096
array unset ::pin_taken

proc free_slot {edge position} {
  set index [expr {round(($position - $::pin_track_offset) / $::pin_slot_pitch)}]
  for {set step 0} {$step < 10000} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      if {$candidate < 0 || [info exists ::pin_taken($edge,$candidate)]} continue
      set ::pin_taken($edge,$candidate) 1
      return [expr {$::pin_track_offset + $candidate * $::pin_slot_pitch}]
    }
  }
  error "pins: no free slot on the $edge edge near $position"
}

# Centre of the partition pin that a port connects to, or empty
proc partition_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return {} }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  return {}
}

proc centre_of {instance} {
  set box [[[ord::get_db_block] findInst $instance] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# Clock
# The router finds no way across the hub, so the clock trunk runs down the gap west of it to the
# station strip. The pin sits at the top of that gap, where the trunk starts.
set hub_west [expr {[[[$block findInst u_hub] getBBox] xMin] / double($dbu)}]
set clock_x [free_slot north [expr {$hub_west - $::env(CLOCK_GAP_OFFSET)}]]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] -pin_size {0.024 0.4} -force_to_die_boundary

# Cluster and memory ports
set west_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
  if {[regexp {^cluster(\d)_} $name -> slice]} {
    set edge south
    set y 0
    set fallback [centre_of u_slice$slice]
  } elseif {[regexp {^mem(\d)_} $name -> channel]} {
    set edge north
    set y $die_height
    set hub [[$block findInst u_hub] getBBox]
    set fallback [expr {([$hub xMin] + ([$hub xMax] - [$hub xMin]) * ($channel + 0.5) / 4.0) / $dbu}]
  } else {
    lappend west_ports $name
    continue
  }
  set target [partition_pin $bterm]
  set x [expr {[llength $target] ? [lindex $target 0] : $fallback}]
  place_pin -pin_name $name -layer M5 -location [list [free_slot $edge $x] $y] -pin_size {0.024 0.4} -force_to_die_boundary
}

# West edge, north to south
set order {home_* ahb_* hclk hresetn mbist_* rst_n test_mode scan_en scan_in* scan_out*}
set ordered {}
foreach pattern $order {
  foreach name [lsort -dictionary $west_ports] {
    if {[string match $pattern $name] && $name ni $ordered} { lappend ordered $name }
  }
}
foreach name $west_ports {
  if {$name ni $ordered} { error "pins: no west-edge group for $name" }
}
set step [expr {($die_height - 2 * $margin) / [llength $ordered]}]
set y [expr {$die_height - $margin - $step / 2}]
foreach name $ordered {
  place_pin -pin_name $name -layer M4 -location [list 0 [free_slot west $y]] -pin_size {0.4 0.024} -force_to_die_boundary
  set y [expr {$y - $step}]
}
