# End of the ECO (from eco.tcl): the changed nets routed alone, fill, supplies and the
# database of the fill stage. With ECO_RESUME=1 this file runs by itself on the block and the
# net list that an earlier ECO left in RESULTS_DIR/eco_route, after a route that did not finish.

if {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) eq "1"} {
  read_db $::env(RESULTS_DIR)/eco_route/unrouted.odb
  set block [ord::get_db_block]
  set changed_nets [dict create]
  set stream [open $::env(RESULTS_DIR)/eco_route/nets.txt]
  foreach name [split [string trim [read $stream]] \n] {
    dict set changed_nets $name [$block findNet $name]
  }
  close $stream
  utl::info FLW 318 "ECO resumed on [dict size $changed_nets] nets"
}

# Detailed route of the changed nets alone (flow/common/eco_route.tcl), with every other net's
# wires held as fixed shapes. A pin that the router finds without access point has its net
# routed again as well.
set route_dir $::env(RESULTS_DIR)/eco_route
file mkdir $route_dir
set ::env(ECO_ROUTE_DIR) $route_dir

# Wires of the routed nets from the router's database back into the block
proc copy_routed_wires {block route_dir} {
  if {![file exists $route_dir/routed.odb] || ![file exists $route_dir/routed.txt]} {
    return 0
  }
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $route_dir/routed.odb
  set routed_block [[$routed_db getChip] getBlock]
  set stream [open $route_dir/routed.txt]
  set routed_nets [split [string trim [read $stream]] \n]
  close $stream
  foreach name $routed_nets {
    set source [[$routed_block findNet $name] getWire]
    if {$source eq "NULL"} {
      utl::error FLW 307 "ECO route left $name without wires"
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $wire append $source
    if {[$wire count] != [$source count]} {
      utl::error FLW 308 "Wires of $name were not copied"
    }
  }
  odb::dbDatabase_destroy $routed_db
  file delete $route_dir/routed.odb $route_dir/routed.txt
  return [llength $routed_nets]
}

# A round routes its nets with all other wires held. Where it leaves violations, its wires are
# kept, and the next round routes again only the nets named in the markers, held ones among
# them, and the nets of pins that the router found without access point.
# Every other signal net without wires is routed too. The end of the incremental global route
# destroyed the wires of the nets on threshold-swapped cells: 395 nets of the hub's ECO of
# 2026-12-23 came out open (runs: ECO on the rebuilt hub). Added after that run.
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    dict set changed_nets [$net getName] $net
  }
}
set route_nets [dict keys $changed_nets]
utl::info FLW 320 "ECO route: [llength $route_nets] nets without wires"
set rounds [expr {[llength $route_nets] ? 4 : 0}]
for {set round 1} {$round <= $rounds} {incr round} {
  write_db $route_dir/unrouted.odb
  set file [open $route_dir/nets.txt w]
  puts $file [join $route_nets \n]
  close $file
  file delete $route_dir/drc.rpt
  set log $::env(LOG_DIR)/6_eco_route_$round.log
  set failed [catch {
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      [file join $::env(FLOW_COMMON) eco_route.tcl] >& $log
  }]
  set access {}
  set stream [open $log]
  foreach line [split [read $stream] \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name]} {
      lappend access $pin_name
    }
    if {[regexp {FLW-03|DRT-0199|DRT-1231|ERROR} $line]} {
      puts $line
    }
  }
  close $stream
  set copied [copy_routed_wires $block $route_dir]
  utl::info FLW 317 "ECO route round $round: [llength $route_nets] nets, $copied routed back"
  if {!$failed} {
    break
  }
  set next {}
  foreach pin_name $access {
    set iterm [$block findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend next [[$iterm getNet] getName]
    }
  }
  if {[file exists $route_dir/drc.rpt]} {
    set stream [open $route_dir/drc.rpt]
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        # Sources read net:NAME (or inst:, obs:), with the name's brackets escaped.
        foreach source $sources {
          if {![regexp {^net:(.*)$} $source -> name]} {
            continue
          }
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
          }
          if {$net ne "NULL" && ![$net isSpecial]} {
            lappend next [$net getName]
          }
        }
      }
    }
    close $stream
  }
  set next [lsort -unique $next]
  if {[llength $next] == 0 || $round == $rounds} {
    utl::error FLW 305 "ECO route failed in round $round, see $log"
  }
  foreach name $next {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::warn FLW 306 "ECO route round $round left violations: [llength $next] nets routed again"
  set route_nets $next
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
