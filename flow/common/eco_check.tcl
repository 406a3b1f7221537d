# Router's rule check after an ECO route (from eco_finish.tcl), tile by tile round the rerouted
# nets. On the whole slice the check took 31 GB, against 2.4 GB for a tile of 20 x 20 um.

read_db $::env(ECO_ROUTE_DIR)/check.odb
set stream [open $::env(ECO_ROUTE_DIR)/check_tiles.txt]
set tiles [split [string trim [read $stream]] \n]
close $stream

set output [open $::env(ECO_ROUTE_DIR)/check.rpt w]
set index 0
foreach tile $tiles {
  set report $::env(ECO_ROUTE_DIR)/check_tile.rpt
  file delete $report
  drt::check_drc -box $tile -output_file $report
  if {![file exists $report]} {
    utl::error FLW 334 "no rule check report for tile $tile"
  }
  set stream [open $report]
  puts -nonewline $output [read $stream]
  close $stream
  incr index
}
close $output
utl::info FLW 335 "rule check of $index tiles"
