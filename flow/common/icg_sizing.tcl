# Clock gates sized to their load. The RTL instantiates ICGx1 under every VOQ entry, and after
# the tree and the leaf splits some of them drive three or four BUFx24 inputs over a long net:
# 165 ps from CLK to GCLK at SS against a median of 64 ps, which made the port skew of the
# hub's whole run (128.9 ps at SS). Each gate slower than the median of all gates by more than
# ICG_TOLERANCE (ps) takes the smallest size whose delay comes within it. Gates are never made
# smaller, and the median stays where the tree builder balanced the gated branches.
# Needs timing with parasitics (estimated or extracted); called from post_cts.tcl and eco.tcl.

proc icg_delay {inst} {
  set clk [get_pins -of_objects $inst -filter "name == CLK"]
  set gclk [get_pins -of_objects $inst -filter "name == GCLK"]
  return [expr {[get_property $gclk arrival_max_rise] - [get_property $clk arrival_max_rise]}]
}

proc size_clock_gates {{tolerance 10}} {
  set sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates] == 0} {
    utl::info FLW 321 "no clock gates to size"
    return 0
  }
  set delays {}
  foreach gate $gates {
    lappend delays [icg_delay $gate]
  }
  set sorted [lsort -real $delays]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set limit [expr {$median + $tolerance}]
  utl::info FLW 322 "clock gates: [llength $gates], delay at the slow corner median [format %.1f $median] ps, worst [format %.1f [lindex $sorted end]] ps"
  set resized 0
  foreach gate $gates delay $delays {
    if {$delay <= $limit} {
      continue
    }
    set master [get_property $gate ref_name]
    if {![regexp {^(ICGx[0-9]+)_(.*)$} $master -> size flavor]} {
      continue
    }
    set start [lsearch -exact $sizes $size]
    if {$start < 0} {
      continue
    }
    set chosen $master
    set new_delay $delay
    foreach bigger [lrange $sizes [expr {$start + 1}] end] {
      set candidate ${bigger}_$flavor
      if {[get_lib_cells -quiet */$candidate] eq ""} {
        continue
      }
      replace_cell $gate $candidate
      set chosen $candidate
      set new_delay [icg_delay $gate]
      if {$new_delay <= $limit} {
        break
      }
    }
    incr resized
    utl::info FLW 323 "[get_full_name $gate] $master to $chosen, [format %.1f $delay] to [format %.1f $new_delay] ps"
  }
  utl::info FLW 324 "resized $resized clock gates to within [format %.1f $limit] ps"
  return $resized
}
