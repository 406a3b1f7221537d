# Clock balance of the partitions and the top's register groups, at both corners

# The partitions' insertion is mostly cells, and so is the trunk (flow/qos_top/clock_trunk.tcl),
# but the step of one delay buffer still differs between the corners. Each balance step therefore
# reads both corners (slow as the late arrival and fast as the early one in the flow's two-corner
# session) and takes the buffer count whose larger weighted gap is the smallest. The top's
# registers come in groups, one under each tap of the trunk, and each group is padded at its tap.

# The SDC's derates also act on the partitions' arcs, which carry their insertion.
set ::late_derate 1.05
set ::early_derate 0.95

# Delay of one added BUFx24 with a buffer load, late at slow and early at fast
set ::step_delay {slow 26.0 fast 15.0}
set ::delay_cell BUFx24_ASAP7_75t_L

# Insertion inside a partition, from its view at one corner
proc partition_insertion {design corner} {
  set variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
  foreach library $::env($variable) {
    if {[file tail $library] ne "${design}_${corner}.lib"} continue
    set handle [open $library]
    set text [read $handle]
    close $handle
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> value]} {
      return $value
    }
    utl::error FLW 201 "$library has no max_clock_tree_path on its clock pin"
  }
  utl::error FLW 202 "no $corner view of $design among $variable"
}

proc find_partitions {} {
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match qos_* [$master getName]]} {
      set design [$master getName]
      dict set partitions [$inst getName] [dict create \
        slow [expr {[partition_insertion $design slow] * $::late_derate}] \
        fast [expr {[partition_insertion $design fast] * $::early_derate}]]
    }
  }
  return $partitions
}

proc corner_arrival {pin corner} {
  set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
  return [get_property $pin $property]
}

# Clock pins of the top's own registers on clk
proc top_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_slice* $name] && ![string match u_hub/* $name]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [corner_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc partition_arrival {name insertion corner} {
  return [expr {[corner_arrival [get_pins $name/clk] $corner] + [dict get $insertion $corner]}]
}

# Register groups: the clock pins under each tap buffer of the trunk
proc tap_of {pin} {
  set net [[lindex [sta::sta_to_db_pin $pin] 0] getNet]
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clktap_* [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc register_groups {} {
  set groups {}
  foreach pin [top_clock_pins] {
    set tap [tap_of $pin]
    if {$tap eq ""} {
      utl::error FLW 209 "[get_full_name $pin] is under no tap of the clock trunk"
    }
    dict lappend groups $tap $pin
  }
  return $groups
}

# Delay buffers in front of a tap
proc tap_chain {tap} {
  set chain {}
  set driver [[[[ord::get_db_block] findInst $tap] findITerm A] getNet]
  set driver [$driver getFirstOutput]
  while {$driver ne "NULL" && [string match clkdelay* [[$driver getInst] getName]]} {
    lappend chain [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $chain
}

# Parasitics and routing
# After global route every edit is routed incrementally before the next measurement.
proc begin_edit {} {
  if {$::balance_stage eq "grt"} {
    global_route -start_incremental
  }
}

set ::route_options -allow_congestion
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
  lappend ::route_options -resistance_aware
}

proc end_edit {} {
  global_connect
  if {$::balance_stage eq "grt"} {
    detailed_placement
    global_route -end_incremental {*}$::route_options
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set ::delays_added 0
proc add_delay {iterms} {
  set names {}
  foreach iterm $iterms {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set name clkdelay_$::balance_stage$::delays_added
  insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $names] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  incr ::delays_added
}

proc remove_delay {cell} {
  set input_net [[$cell findITerm A] getNet]
  set output_net [[$cell findITerm Y] getNet]
  foreach load [$output_net getITerms] {
    if {[$load getInst] ne $cell} {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output_net
}

# Buffers to add (or remove, if negative) for the gaps at both corners
# A slow-corner gap counts twice. At global route the even choice left the top registers 27 ps
# late at slow, which the cluster ports' budgets (counted from their mean) turned into -31 ps
# of setup, while hold buffers mend the fast corner cheaply.
set ::corner_weight {slow 2.0 fast 1.0}
proc best_count {gaps lowest} {
  set best 0
  set best_error 1e9
  for {set count $lowest} {$count <= 12} {incr count} {
    set error 0.0
    foreach corner {slow fast} {
      set rest [expr {[dict get $gaps $corner] - $count * [dict get $::step_delay $corner]}]
      set error [expr {max($error, abs($rest) * [dict get $::corner_weight $corner])}]
    }
    if {$error < $best_error - 1.0} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

# Delay buffers that can come out again. After global route only buffers are added, since a
# cell removed by hand there leaves the parasitics estimator with stale nets (EST-0104 in the
# repair that follows).
proc lowest_count {removable} {
  if {$::balance_stage eq "grt"} {
    return 0
  }
  return [expr {-$removable}]
}

# Delay buffers in front of a partition pin beyond the pin buffer itself
proc pin_chain {name} {
  set chain {}
  set driver [[[[ord::get_db_block] findITerm $name/clk] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match clkdelay* [[$driver getInst] getName]]} {
    lappend chain [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return [lrange $chain 0 end-1]
}

proc balance_report {partitions registers} {
  foreach corner {slow fast} {
    foreach {name insertion} $partitions {
      utl::info FLW 203 [format "%s %s clock pin %.1f ps, with its insertion %.1f ps" $corner $name \
        [corner_arrival [get_pins $name/clk] $corner] [partition_arrival $name $insertion $corner]]
    }
    dict for {tap pins} $registers {
      set low 1e9
      set high -1e9
      foreach pin $pins {
        set value [corner_arrival $pin $corner]
        set low [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
      }
      utl::info FLW 205 [format "%s %s registers (%d) mean %.1f ps, %.1f to %.1f ps" $corner $tap \
        [llength $pins] [mean_arrival $pins $corner] $low $high]
    }
  }
}

proc balance_clock {} {
  set block [ord::get_db_block]
  set partitions [find_partitions]
  set registers [register_groups]
  balance_report $partitions $registers

  # A buffer of its own beside every partition pin, once
  if {$::balance_stage eq "cts"} {
    begin_edit
    dict for {name insertion} $partitions {
      add_delay [list [$block findITerm $name/clk]]
    }
    end_edit
  }

  # The target stays where the latest partition was at the start. Taken afresh in every round,
  # it crept up by a buffer a round, since the slices' added buffers load the hub's branch.
  set target {slow 0.0 fast 0.0}
  foreach corner {slow fast} {
    dict for {name insertion} $partitions {
      dict set target $corner [expr {max([dict get $target $corner], [partition_arrival $name $insertion $corner])}]
    }
  }
  utl::info FLW 208 [format "balance target %.1f ps at slow, %.1f ps at fast" \
    [dict get $target slow] [dict get $target fast]]

  for {set round 0} {$round < 4} {incr round} {
    # Partitions to the latest of them, then the top registers to the same arrival
    set counts {}
    dict for {name insertion} $partitions {
      set gaps {}
      foreach corner {slow fast} {
        dict set gaps $corner [expr {[dict get $target $corner] - [partition_arrival $name $insertion $corner]}]
      }
      set chain [pin_chain $name]
      dict set counts $name [best_count $gaps [lowest_count [llength $chain]]]
    }
    dict for {tap pins} $registers {
      set gaps {}
      foreach corner {slow fast} {
        dict set gaps $corner [expr {[dict get $target $corner] - [mean_arrival $pins $corner]}]
      }
      dict set counts $tap [best_count $gaps [lowest_count [llength [tap_chain $tap]]]]
    }

    set edits 0
    dict for {name count} $counts {
      incr edits [expr {abs($count)}]
    }
    utl::info FLW 206 "balance round $round: $edits buffers to add or remove"
    if {$edits == 0} break

    begin_edit
    dict for {name count} $counts {
      for {set index 0} {$index < $count} {incr index} {
        if {[string match clktap_* $name]} {
          add_delay [list [[$block findInst $name] findITerm A]]
        } else {
          add_delay [list [$block findITerm $name/clk]]
        }
      }
    }
    dict for {name count} $counts {
      if {$count >= 0} continue
      if {[string match clktap_* $name]} {
        set chain [tap_chain $name]
      } else {
        set chain [pin_chain $name]
      }
      foreach cell [lrange $chain 0 [expr {-$count - 1}]] {
        remove_delay $cell
      }
    }
    end_edit
  }

  balance_report $partitions $registers
  utl::info FLW 207 "$::delays_added delay buffers added at $::balance_stage"
}
