# Markers of an ECO route on the whole block (from eco_route.tcl)
#
# On the whole block, a marker counts against the ECO when it names a routed net or a cell on
# one. A marker that names only untouched nets and cells lies among wires that the router left as
# they were. The router reads those wires without the TAPER of their pin ends, so it holds a
# clock net's tapered vias and stubs to the net's CTS rule, 36 nm on M1 and M2, where the route
# drew them at the kit's 18 nm: on the hub of release 1.0 all 1,056 such markers were of that
# kind, with gaps of 18 and 27 nm beside a TAPER shape of a clock net in the source DEF. Sign-off's
# DRC and routing check judge those wires in the GDS (runs: Route cost of an ECO). The held mode
# routes on a copy of the block cut round the changed nets, and there a marker among held wires
# counts only in the core, a set of 1 um bins named i,j (area), where the copy is the block.

# The sources of a marker report's srcs: line as a list of {kind name} pairs. The router writes
# each name as the block keeps it, escapes and all (clknet_0_g_domain\[0\].u_request_bucket.
# settings_clk), so the line is split at white space: read as a Tcl list, it would lose those
# escapes, and such a net would not be found.
proc marker_sources {sources} {
  set pairs {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^(net|inst|iterm):(.+)$} $source -> kind name]} {
      lappend pairs [list $kind $name]
    }
  }
  return $pairs
}

# The block's net or instance of a name in a marker report, or NULL: the name as written, else
# without its escapes (a port's bus bit, data[0], which a report may write as data\[0\]).
proc marker_object {block kind name} {
  set find [expr {$kind eq "net" ? "findNet" : "findInst"}]
  set object [$block $find $name]
  if {$object eq "NULL"} {
    set object [$block $find [string map {\\ {}} $name]]
  }
  return $object
}

# Nets named in a marker report, special nets left out; with a filter dict, only markers that
# name at least one net of it count.
proc marker_nets {block report {filter {}}} {
  set found {}
  if {![file exists $report]} {
    return $found
  }
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    set names {}
    set relevant [expr {$filter eq {}}]
    foreach pair [marker_sources $sources] {
      lassign $pair kind name
      if {$kind ne "net"} {
        continue
      }
      set net [marker_object $block net $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      lappend names [$net getName]
      if {[dict exists $filter [$net getName]]} {
        set relevant 1
      }
    }
    if {$relevant} {
      lappend found {*}$names
    }
  }
  close $stream
  return [lsort -unique $found]
}

proc eco_markers {block report routed {area ""}} {
  set cells [dict create]
  dict for {name unused} $routed {
    foreach iterm [[$block findNet $name] getITerms] {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
  if {$area ne ""} {
    upvar #0 $area bins
  }
  set own 0
  set others 0
  set inside 0
  set hit 0
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set hit 0
      foreach pair [marker_sources $sources] {
        lassign $pair kind name
        if {$kind eq "iterm"} {
          # INSTANCE/PIN: the pin's name follows the last slash
          set kind inst
          set name [string range $name 0 [expr {[string last / $name] - 1}]]
        }
        set object [marker_object $block $kind $name]
        if {$object ne "NULL" && [dict exists [expr {$kind eq "net" ? $routed : $cells}] \
                                    [$object getName]]} {
          set hit 1
        }
      }
      continue
    }
    # The bbox line (um) ends a marker.
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    if {$hit} {
      incr own
      continue
    }
    incr others
    if {$area eq ""} {
      continue
    }
    set found 0
    for {set i [expr {int(floor($x0))}]} {$i <= int(floor($x1))} {incr i} {
      for {set j [expr {int(floor($y0))}]} {$j <= int(floor($y1))} {incr j} {
        if {[info exists bins($i,$j)]} {
          set found 1
        }
      }
    }
    incr inside $found
  }
  close $stream
  return [list $own $others $inside]
}
