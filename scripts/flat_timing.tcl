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
