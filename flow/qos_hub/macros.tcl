# qos_hub staging SRAMs at the west end, both with their pins to the east. Stage 0 faces a
# channel that holds its BIST collar and the write path from the home link; stage 1 faces the
# dispatch logic. Placed back to back, stage 0 faced the 12 um west strip and its read data
# had to route round the pair (the floorplan check's miss at the hub).

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set row_height 0.27
set site_width 0.054

set stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend stages [list [$inst getName] [$inst getMaster]]
  }
}
set stages [lsort -index 0 $stages]
if {[llength $stages] != 2} {
  utl::error FLW 142 "expected two staging SRAMs, found [llength $stages]"
}
set master [lindex $stages 0 1]
set width [expr {[$master getWidth] / $unit}]
set height [expr {[$master getHeight] / $unit}]

# A 12 um strip for the home link and register logic west of the pair
set west [expr {$site_width * round(([$core xMin] / $unit + 12.0) / $site_width)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2 / $unit}]
set bottom [expr {$row_height * round(($middle - $height / 2) / $row_height)}]

# The channel between the pair: 240 sites, about 13 um, for some 140 pins of stage 0 and its
# collar
set channel [expr {240 * $site_width}]
place_macro -macro_name [lindex $stages 0 0] -location [list $west $bottom] -orientation MY
place_macro -macro_name [lindex $stages 1 0] -location [list [expr {$west + $width + $channel}] $bottom] -orientation MY
