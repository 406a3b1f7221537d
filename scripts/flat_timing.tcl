# Flat timing of the top with its partitions, every mode at the slow and fast corner
# sta -no_init -exit scripts/flat_timing.tcl; each level's folder holds layout/final.v and parasitics/CORNER.spef

proc setting {key default} {
  if {[info exists ::env($key)]} { return $::env($key) }
  return $default
}

set top [setting FLAT_TOP build/signoff/qos_top]
set slice [setting FLAT_SLICE build/signoff/qos_slice]
set hub [setting FLAT_HUB build/signoff/qos_hub]
set library [setting FLAT_LIBRARY $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set modes [setting FLAT_MODES {func shift mbist}]
set corners [setting FLAT_CORNERS {SS FF}]

# One session for each mode and corner
if {![info exists ::env(FLAT_MODE)]} {
  set failed {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      unset -nocomplain ::env(FLAT_CLOCK_REFERENCES)
      if {[catch {exec sta -no_init -exit [info script] 2>@ stderr} measured]} {
        puts $measured
        lappend failed $mode/$corner
        continue
      }
      set references {}
      foreach line [split $measured \n] {
        if {[regexp {^FLAT_CLOCK_REFERENCES (.*)$} $line -> references]} {
          continue
        }
        if {[string match "flat *" $line]} {
          puts $line
        }
      }
      if {[llength $references] != 4} {
        puts "flat $mode/$corner: no reference registers found"
        lappend failed $mode/$corner
        continue
      }
      set ::env(FLAT_CLOCK_REFERENCES) $references
      if {[catch {exec sta -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
        lappend failed $mode/$corner
      }
    }
  }
  if {[llength $failed]} {
    puts "FLAT TIMING FAIL: [join $failed {, }]"
    exit 1
  }
  puts "FLAT TIMING PASS"
  exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

proc require {file} {
  global mode corner
  if {![file readable $file]} {
    puts "flat $mode/$corner: missing $file"
    exit 1
  }
  return $file
}

# Libraries
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [require [lindex [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]]
  }
}
foreach vt {LVT RVT SLVT} {
  read_liberty [require [lindex [glob -nocomplain $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]]
}
# The register files have only a typical view, which the SDC derates by 10%.
read_liberty [require $library/fakeregfile_128x64.lib]
read_liberty [require $library/fakeregfile_64x64.lib]

# Netlists and parasitics
read_verilog [require $slice/layout/final.v]
read_verilog [require $hub/layout/final.v]
read_verilog [require $top/layout/final.v]
link_design qos_top
read_spef [require $top/parasitics/$corner.spef]
for {set index 0} {$index < 4} {incr index} {
  read_spef -path u_slice$index [require $slice/parasitics/$corner.spef]
}
read_spef -path u_hub [require $hub/parasitics/$corner.spef]

# Constraints of the mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1

# Port budgets count from the mean clock arrival at the top's own registers, as in the top's
# sign-off run, where the partitions are blocks. A first session reads the SDC as it stands and
# finds, for each clock, the top-level register whose clock arrival (midway between early and
# late) is nearest that mean; this session's parent passes them to the second in
# FLAT_CLOCK_REFERENCES, which the top SDC then names as reference pins. The first session also
# prints the mean over every register of the flat netlist, for the record.
if {![info exists ::env(FLAT_CLOCK_REFERENCES)]} {
  read_sdc [require constraints/qos_top.sdc]
  set means {}
  foreach clock {clk hclk} {
    set own {}
    set every {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -rise_clock [get_clocks $clock]] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      # A register that the clock does not reach in this mode reads no or an infinite arrival.
      if {![string is double -strict $early] || ![string is double -strict $late]
          || abs($early) > 1e6 || abs($late) > 1e6} {
        continue
      }
      set arrival [expr {($early + $late) / 2.0}]
      lappend every $arrival
      set name [get_full_name $pin]
      if {![string match u_slice*/* $name] && ![string match u_hub/* $name]} {
        lappend own [list $name $arrival]
      }
    }
    if {[llength $own] == 0} {
      puts "flat $mode/$corner: no top-level register on $clock"
      exit 1
    }
    set sum 0.0
    foreach entry $own {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [llength $own]}]
    set all_mean [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
    set best {}
    set best_off inf
    foreach entry [lsort -index 0 $own] {
      set off [expr {abs([lindex $entry 1] - $mean)}]
      if {$off < $best_off} {
        set best_off $off
        set best [lindex $entry 0]
      }
    }
    puts "flat $mode/$corner: $clock mean arrival [format %.1f $mean] ps at [llength $own] top-level registers, [format %.1f $all_mean] ps at all [llength $every]; reference $best"
    lappend means $clock $best
  }
  puts "FLAT_CLOCK_REFERENCES $means"
  exit 0
}
set ::flat_clock_references $::env(FLAT_CLOCK_REFERENCES)
read_sdc [require constraints/qos_top.sdc]

# Slack
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "flat $mode/$corner: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
foreach {check side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path ne ""} {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts "flat $mode/$corner: worst $check from $from to $to"
  }
}
if {$setup < 0 || $hold < 0} {
  report_checks -path_delay min_max -group_path_count 5 -fields {slew cap fanout}
  exit 1
}
exit 0
