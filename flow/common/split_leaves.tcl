# Wide clock leaves split between clones of their buffer
#
# The builder gives each clock gate's branch an H-tree of its own, and with few sinks a leaf
# can span 60 to 110 um (VOQ entries whose flops lie between a slice's pins and a far channel).
# Such a leaf's far pins missed the 60 ps clock slew limit at TT. Its sinks are cut in halves
# along the longer side until each part spans at most CTS_LEAF_SPAN um, and each part but the
# one nearest the buffer gets a clone of the buffer at its centre, fed from the same net, so
# the branch keeps its depth. A clone far from its buffer widens the net above, so the
# levels above are split in the same way, up to three passes.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {$::env(CTS_LEAF_SPAN) * $dbu}]

proc sink_span {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_sinks {sinks limit} {
  lassign [sink_span $sinks] width height
  if {$width + $height <= $limit || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

proc part_centre {part} {
  set sum_x 0
  set sum_y 0
  foreach sink $part {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
}

proc wide_leaves {block span_limit} {
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match clkbuf_* [$buffer getName]] || [$buffer findITerm A] eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend sinks [list $iterm $x $y]
    }
  }
  if {![llength $sinks]} continue
  lassign [$buffer getLocation] buffer_x buffer_y
  lassign [sink_span [concat $sinks [list [list $driver $buffer_x $buffer_y]]]] width height
  if {$width + $height > $span_limit} {
    lappend leaves [list $net $buffer $sinks]
  }
}
return $leaves
}

set clones 0
set split 0
for {set pass 0} {$pass < 3} {incr pass} {
set leaves [wide_leaves $block $span_limit]
incr split [llength $leaves]
foreach leaf $leaves {
  lassign $leaf net buffer sinks
  set feed [[$buffer findITerm A] getNet]
  lassign [$buffer getLocation] buffer_x buffer_y
  set parts [split_sinks $sinks $span_limit]

  # The part nearest the buffer stays on it.
  set kept ""
  set best 0
  foreach part $parts {
    foreach sink $part {
      set distance [expr {abs([lindex $sink 1] - $buffer_x) + abs([lindex $sink 2] - $buffer_y)}]
      if {$kept eq "" || $distance < $best} {
        set kept $part
        set best $distance
      }
    }
  }

  # A buffer left far from its own part moves to that part's centre, and the pass above
  # then sees its feed net widen.
  lassign [part_centre $kept] centre_x centre_y
  if {abs($centre_x - $buffer_x) + abs($centre_y - $buffer_y) > $span_limit / 2} {
    $buffer setLocation $centre_x $centre_y
  }

  foreach part $parts {
    if {$part eq $kept} continue
    lassign [part_centre $part] centre_x centre_y
    set name "[$buffer getName]_split$clones"
    set clone [odb::dbInst_create $block [$buffer getMaster] $name]
    $clone setLocation $centre_x $centre_y
    $clone setPlacementStatus PLACED
    set clone_net [odb::dbNet_create $block "clknet_split$clones"]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $feed
    [$clone findITerm Y] connect $clone_net
    foreach sink $part {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    incr clones
  }
}
}
global_connect
utl::info FLW 126 "$split clock nets wider than $::env(CTS_LEAF_SPAN) um split, $clones buffer clones added"
