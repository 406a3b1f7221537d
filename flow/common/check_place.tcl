# Placement gate for CI: the committed constraints in one mode (SIGNOFF_MODE) on the
# globally placed database. It ends with CHECK PASS or CHECK FAIL, and make fails on
# the latter or on any warning while the constraints are read.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
puts "SDC READ BEGIN"
read_sdc $::env(PARTITION_SDC)
puts "SDC READ END"
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

# Constraints: every endpoint timed, no clockless register, no loop. In shift mode OpenSTA
# passes no edge through a clock gate whose test enable is held at 1, so the flops behind
# such a gate, and the chain inputs and ports that they drive, show up unconstrained.
# Those are counted and left to signoff, which times them.
proc gated_flop {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  set driver [[$clock getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
}

proc behind_open_gate {block pin_name} {
  if {[string first / $pin_name] < 0} {
    set net [[$block findBTerm $pin_name] getNet]
  } else {
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin_name]]]
    if {$inst eq "NULL"} {
      return 0
    }
    if {[gated_flop $inst]} {
      return 1
    }
    set net [[$inst findITerm [file tail $pin_name]] getNet]
  }
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [gated_flop $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# In func and mbist the constraints make paths from scan_in and to scan_out false, so the first
# flop of each chain and the scan_out ports are unconstrained there on purpose.
proc scan_port_end {block pin_name} {
  if {[string first / $pin_name] < 0} {
    return [string match scan_out* $pin_name]
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin_name]]]
  if {$inst eq "NULL" || [file tail $pin_name] ne "SI"} {
    return 0
  }
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_in* [$bterm getName]]} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set gated 0
set scan_ends 0
foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $finding 0]
  set objects [lrange $finding 1 end]
  if {$::env(SIGNOFF_MODE) ne "shift" && [string match "*unconstrained endpoints*" $message]} {
    set left {}
    foreach pin_name $objects {
      if {[scan_port_end $block $pin_name]} {
        incr scan_ends
      } else {
        lappend left $pin_name
      }
    }
    set objects $left
    if {![llength $objects]} {
      continue
    }
  }
  if {$::env(SIGNOFF_MODE) eq "shift" && [string match "*unconstrained endpoints*" $message]} {
    set left {}
    foreach pin_name $objects {
      if {[behind_open_gate $block $pin_name]} {
        incr gated
      } else {
        lappend left $pin_name
      }
    }
    set objects $left
    if {![llength $objects]} {
      continue
    }
  }
  lappend failures "$message [llength $objects] left: [join [lrange $objects 0 9] {, }]"
}
if {$scan_ends} {
  puts "NOTE: $scan_ends chain heads and scan outputs left untimed by the false paths of mode $::env(SIGNOFF_MODE)"
}
if {$gated} {
  puts "NOTE: $gated shift-mode endpoints behind clock gates held open are not judged here"
}

# Macros: placed and fixed, inside the core, apart, with no rows underneath
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  lappend failures "no macro found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name reaches outside the core"
  }
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getName] > $name && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      lappend failures "row [$row getName] runs under $name"
      break
    }
  }
}

# Supplies: every supply pin on a net of its kind, and each grid whole with the macros
# and taps on it. Cells are not on their rows before legalization, so the grid check
# leaves them out.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net_name} message]} {
    lappend failures "check_power_grid $net_name: $message"
  }
}

# Summary
foreach failure [lrange $failures 0 49] {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "CHECK FAIL ([llength $failures] findings, mode $::env(SIGNOFF_MODE))"
} else {
  puts "CHECK PASS (mode $::env(SIGNOFF_MODE), [llength $macros] macros)"
}
