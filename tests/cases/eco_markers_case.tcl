# Case of the ECO route's marker count (flow/common/eco_markers.tcl) on the pin order case's
# block, with data[0] as the routed net: the good report names only untouched nets, the bad one
# has a short on data[0], which must count against the ECO. Then the held route's core and its
# comparison of held wires, on wires of data[0].
read_lef $::env(MARKER_TECH_LEF)
read_def tests/cases/pin_order_case.def
source flow/common/eco_markers.tcl
set block [ord::get_db_block]
set routed [dict create data\[0\] 1]
set failed 0
foreach {name own_expected others_expected} {good 0 2 bad 1 1} {
  lassign [eco_markers $block tests/cases/eco_markers_$name.rpt $routed] own others
  puts "eco markers $name: $own on the routed net, $others among untouched nets"
  if {$own != $own_expected || $others != $others_expected} {
    puts "ECO MARKERS CASE FAIL: $name gave $own and $others, not $own_expected and $others_expected"
    set failed 1
  } elseif {$own > 0} {
    puts "eco markers $name: rejected, as an ECO route with a marker on a routed net must be"
  }
}
# In the held mode, markers among held wires count when they lie in the core round the routed
# nets, here the bin from 1 to 2 um, which holds the good report's first marker and not its
# second.
array set ::case_core {1,1 1}
lassign [eco_markers $block tests/cases/eco_markers_good.rpt $routed ::case_core] own others inside
puts "eco markers good in a core: $own on the routed net, $inside of $others among held wires in it"
if {$own != 0 || $others != 2 || $inside != 1} {
  puts "ECO MARKERS CASE FAIL: the core held $inside markers, not 1"
  set failed 1
}

# Held wires (flow/common/wire_shapes.tcl): the window route takes a held wire as kept when its
# geometry is unchanged. A wire written again without its non-default rule, as the router writes
# the held nets whose rule it cleared, is kept; one with a segment moved by a track or without
# its patch is not.
source flow/common/wire_shapes.tcl
set tech [ord::get_db_tech]
set metal [$tech findLayer M4]
set rule [odb::dbTechNonDefaultRule_create $block CASE_RULE]
set layer_rule [odb::dbTechLayerRule_create $rule $metal]
$layer_rule setWidth 24
$layer_rule setSpacing 48
proc case_wire {net layer_rule shift patch} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set metal [[ord::get_db_tech] findLayer M4]
  if {$layer_rule ne ""} {
    $encoder newPath $metal ROUTED $layer_rule
  } else {
    $encoder newPath $metal ROUTED
  }
  $encoder addPoint 200 5000
  $encoder addPoint [expr {3000 + $shift}] 5000
  $encoder addTechVia [[ord::get_db_tech] findVia VIA45]
  if {$patch} {
    $encoder addRect -40 -12 40 12
  }
  $encoder end
  return $wire
}
set net [$block findNet data\[0\]]
set held [case_wire $net $layer_rule 0 1]
set rules 0
for {set index 0} {$index < [$held length]} {incr index} {
  if {([$held getOpcode $index] & 0x1F) == 3} {
    incr rules
  }
}
set geometry [wire_geometry $held]
foreach {name layer_rule shift patch kept_expected} [list rewritten "" 0 1 1 moved "" 36 1 0 \
                                                      unpatched "" 0 0 0] {
  set kept [expr {[wire_geometry [case_wire $net $layer_rule $shift $patch]] eq $geometry}]
  puts "eco markers held wire $name: [expr {$kept ? "kept" : "moved"}]"
  if {$kept != $kept_expected || $rules == 0} {
    puts "ECO MARKERS CASE FAIL: held wire $name read as [expr {$kept ? "kept" : "moved"}]\
      ($rules rule entries in the held wire)"
    set failed 1
  }
}

# A net whose name keeps escapes in the block, as a clock net inside a generate loop does, is
# written so in a marker report. The marker must count against the ECO when that net is routed,
# and marker_nets must name it for the next round.
set escaped {clknet_0_g_domain\[0\].settings_clk}
odb::dbNet_create $block $escaped
lassign [eco_markers $block tests/cases/eco_markers_escaped.rpt [dict create $escaped 1]] own others
set names [marker_nets $block tests/cases/eco_markers_escaped.rpt]
puts "eco markers escaped: $own on the routed net, $others among untouched nets, nets named: $names"
if {$own != 1 || $others != 0 || $names ne [lsort [list $escaped result]]} {
  puts "ECO MARKERS CASE FAIL: the escaped net was not read from the report"
  set failed 1
}
# A bus bit that the block keeps without escapes, written with them in the report; with data[0]
# as the filter, only the short on it counts
set names [marker_nets $block tests/cases/eco_markers_bad.rpt [dict create data\[0\] 1]]
puts "eco markers bus bit: nets named: $names"
if {$names ne [lsort [list data\[0\] result]]} {
  puts "ECO MARKERS CASE FAIL: data\[0\] was not read from the report"
  set failed 1
}

if {$failed} {
  exit 1
}
puts "ECO MARKERS CASE PASS"
