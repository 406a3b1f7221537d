# Pin order of one level from its placed or routed database
# openroad -no_init -exit scripts/write_pin_order.tcl, with PIN_DATABASE (.odb, or .def read on
# PIN_TECH_LEF) and PIN_OUTPUT (.csv)

set failures {}

proc finish {} {
  global failures
  foreach failure $failures {
    puts "FAIL $failure"
  }
  if {[llength $failures]} {
    catch {file delete $::env(PIN_OUTPUT)}
    puts "PIN ORDER FAIL"
    exit 1
  }
  puts "PIN ORDER PASS"
  exit 0
}

foreach key {PIN_DATABASE PIN_OUTPUT} {
  if {![info exists ::env($key)]} {
    lappend failures "$key is not set"
    finish
  }
}
file delete $::env(PIN_OUTPUT)
set database $::env(PIN_DATABASE)
if {![file readable $database]} {
  lappend failures "cannot read $database"
  finish
}
if {[file extension $database] eq ".def"} {
  if {![info exists ::env(PIN_TECH_LEF)] || ![file readable $::env(PIN_TECH_LEF)]} {
    lappend failures "a DEF needs a readable PIN_TECH_LEF"
    finish
  }
  read_lef $::env(PIN_TECH_LEF)
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

# Edge a pin box touches, empty when it sits inside the die
proc edge_of {box} {
  global die
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  return ""
}

# Signal pins and supply ports
set rows {}
set supplies {}
set signals 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    lappend supplies [list $name $direction grid [join [lsort -unique $layers] +] "" ""]
    continue
  }
  incr signals
  set boxes 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      lappend failures "$name is not placed"
      continue
    }
    foreach box [$bpin getBoxes] {
      incr boxes
      set edge [edge_of $box]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$edge eq ""} {
        lappend failures "$name at ([microns $x], [microns $y]) is on no die edge"
        continue
      }
      set along [expr {$edge in {north south} ? $x : $y}]
      lappend rows [list $name $direction $edge [[$box getTechLayer] getName] $x $y $along]
    }
  }
  if {$boxes == 0 && [llength [$bterm getBPins]]} {
    lappend failures "$name has no pin shape"
  } elseif {[llength [$bterm getBPins]] == 0} {
    lappend failures "$name has no pin"
  }
}
if {$signals == 0} {
  lappend failures "no signal port in $database"
}
if {[llength $failures]} {
  finish
}

# Rows by edge, then along it from the west or south end
set order {north 0 east 1 south 2 west 3}
set rows [lsort -command {apply {{a b} {
  global order
  set edges [expr {[dict get $order [lindex $a 2]] - [dict get $order [lindex $b 2]]}]
  if {$edges} { return $edges }
  set along [expr {[lindex $a 6] - [lindex $b 6]}]
  if {$along} { return [expr {$along < 0 ? -1 : 1}] }
  return [string compare [lindex $a 0] [lindex $b 0]]
}}} $rows]

set handle [open $::env(PIN_OUTPUT) w]
puts $handle "# scripts/write_pin_order.tcl: pins of [$block getName] in $database, die [microns [$die dx]] x [microns [$die dy]] um, positions at the pin centre"
puts $handle "port,direction,edge,layer,x_um,y_um"
foreach row $rows {
  lassign $row name direction edge layer x y
  puts $handle [join [list $name $direction $edge $layer [microns $x] [microns $y]] ,]
}
foreach row $supplies {
  puts $handle [join $row ,]
}
close $handle

set counts {}
foreach row $rows {
  dict incr counts [lindex $row 2]
}
puts "[$block getName]: [llength $rows] signal pins ([join [lmap {edge count} $counts {string cat "$count $edge"}] {, }]) and the supplies [join [lmap row $supplies {lindex $row 0}] {, }], written to $::env(PIN_OUTPUT)"
finish
