# Clock cells on late branches taken to a faster flavor
#
# The tree builder balances gated branches coarsely. In the hub it put three clock gates of one
# VOQ behind a delay buffer, and their registers arrived 62 ps after the mean at SS, over the
# port skew limit. A faster flavor keeps footprint and pins, so no wire changes. Each round
# takes the register latest against the mean and swaps the one cell on its clock path that gains
# most, as long as no register below that cell falls more than the limit under the mean.
# Needs the SDC's mean_clock_arrival and timing with parasitics; called from eco.tcl.

proc clock_path_cells {pin} {
  set cells {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return $cells
    }
    set cell [get_cells -of_objects $driver]
    lappend cells [get_full_name $cell]
    set pin [get_pins -quiet -of_objects $cell -filter "name == A || name == CLK"]
    if {$pin eq ""} {
      return $cells
    }
  }
}

# Register clock pins below a clock cell, by name
proc clock_sinks {cell} {
  if {[info exists ::skew_sinks($cell)]} {
    return $::skew_sinks($cell)
  }
  # The tree builder's dummy loads drive no net
  set sinks {}
  set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  set net [get_nets -quiet -of_objects $output]
  if {$net in {"" NULL}} {
    set ::skew_sinks($cell) {}
    return {}
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set load_cell [get_cells -of_objects $load]
    if {[regexp {^(BUF|INV|ICG|HB)} [get_property $load_cell ref_name]]} {
      lappend sinks {*}[clock_sinks [get_full_name $load_cell]]
    } else {
      lappend sinks [get_full_name $load]
    }
  }
  set ::skew_sinks($cell) $sinks
  return $sinks
}

# Latency as sign-off measures it, midway between early and late at one corner
proc latency {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $::skew_clock $::skew_corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found $::skew_clock $::skew_corner]]
}

proc register_latencies {registers} {
  sta::worst_slack_cmd max
  set times [dict create]
  foreach pin $registers {
    set time [latency $pin]
    if {$time ne ""} {
      dict set times [get_full_name $pin] $time
    }
  }
  return $times
}

proc earliest {names times} {
  set earliest 1e9
  foreach name $names {
    if {[dict exists $times $name]} {
      set earliest [expr {min($earliest, [dict get $times $name])}]
    }
  }
  return $earliest
}

proc balance_port_skew {clock corner limit} {
  set ::skew_clock $clock
  set ::skew_corner $corner
  set mean [mean_clock_arrival $clock $corner]
  set registers [get_pins [all_registers -clock_pins]]
  utl::info FLW 341 "Skew swaps: mean clock arrival [format %.1f $mean] ps, limit [format %.1f $limit] ps"
  set swaps 0
  while {$swaps < 100} {
    set times [register_latencies $registers]
    set worst ""
    set worst_time -1e9
    dict for {name time} $times {
      if {$time > $worst_time} {
        set worst $name
        set worst_time $time
      }
    }
    if {$worst_time <= $mean + $limit} {
      break
    }
    set worst_pin [get_pins $worst]

    # The swap on the path that gains most. A cell whose earliest register has no room is not
    # tried, since timing a swap high in the tree takes long.
    set best {}
    set best_time $worst_time
    foreach cell [clock_path_cells $worst_pin] {
      set master [get_property [get_cells $cell] ref_name]
      set faster [faster_flavor $master]
      if {$faster eq "" || [get_lib_cells -quiet */$faster] eq ""} {
        continue
      }
      set sinks [clock_sinks $cell]
      if {[earliest $sinks $times] < $mean - $limit + 3} {
        continue
      }
      replace_cell [get_cells $cell] $faster
      sta::worst_slack_cmd max
      set time [latency $worst_pin]
      if {$time < $best_time - 0.5} {
        set after [dict create]
        foreach name $sinks {
          if {[dict exists $times $name]} {
            dict set after $name [latency [get_pins $name]]
          }
        }
        if {[earliest $sinks $after] >= $mean - $limit} {
          set best [list $cell $master $faster]
          set best_time $time
        }
      }
      replace_cell [get_cells $cell] $master
    }
    if {$best eq {}} {
      utl::warn FLW 342 "Skew swaps: nothing left on the clock path of $worst at [format %.1f $worst_time] ps"
      break
    }
    lassign $best cell master faster
    replace_cell [get_cells $cell] $faster
    incr swaps
    utl::info FLW 343 "Skew swap $cell $master to $faster, $worst [format %.1f $worst_time] to [format %.1f $best_time] ps"
  }
  utl::info FLW 344 "Skew swaps: $swaps"
  return $swaps
}
