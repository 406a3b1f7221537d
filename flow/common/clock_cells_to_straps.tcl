# Clock cells beside the straps. A row that starts at a macro's halo gets its supplies only
# from the first M5 strap pair along it, since the straps inside the halo are cut. A clock
# buffer placed in that stub draws its current through the thin M1 and M2 rails: the hub's
# whole run of its rebuild read 8.15 mV (1.16%) on VSS at the clock buffer of staging SRAM 0,
# 3.1 um from the nearest VSS strap. Elsewhere the straps stand 5.4 um apart, so no cell is
# more than 2.7 um from one of each supply. A clock cell further than STRAP_REACH from a strap
# of either supply is moved along its row to stand at that strap; the caller legalizes.

proc strap_positions {net_name layer_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  return $straps
}

proc nearest_strap {straps x y row_x0 row_x1} {
  set best {}
  set best_distance inf
  foreach strap $straps {
    lassign $strap x0 x1 y0 y1
    # Only a strap that crosses the cell's row feeds that row's rails.
    if {$y < $y0 || $y > $y1 || $x1 < $row_x0 || $x0 > $row_x1} {
      continue
    }
    set centre [expr {($x0 + $x1) / 2}]
    set distance [expr {abs($centre - $x)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $centre
    }
  }
  return [list $best $best_distance]
}

# A free span of the row for a cell of the given width, with a site to spare each side, as near
# the target as the row allows; occupied holds the x ranges taken in that row.
proc free_spot {occupied target width site row_x0 row_x1} {
  set need [expr {$width + 2 * $site}]
  set start [expr {$row_x0 + $site * round(($target - $width / 2.0 - $row_x0) / $site)}]
  for {set step 0} {$step < 400} {incr step} {
    foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      set x0 [expr {$x - $site}]
      set x1 [expr {$x0 + $need}]
      if {$x0 < $row_x0 || $x1 > $row_x1} {
        continue
      }
      set clear 1
      foreach span $occupied {
        lassign $span u0 u1
        if {$u0 < $x1 && $x0 < $u1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  return {}
}

proc clock_cells_to_straps {{reach 2.8} {layer M5}} {
  set block [ord::get_db_block]
  if {![info exists ::eco_unlock]} {
    set ::eco_unlock {}
  }
  set limit [ord::microns_to_dbu $reach]
  set supplies [dict create VDD [strap_positions VDD $layer] VSS [strap_positions VSS $layer]]
  # Cells by row, as x ranges
  set rows_taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows_taken [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found_row {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] <= $y && $y <= [$row_box yMax] && [$row_box xMin] <= $x && $x <= [$row_box xMax]} {
        set found_row $row
        break
      }
    }
    if {$found_row eq {}} {
      continue
    }
    set row_box [$found_row getBBox]
    set row_x0 [$row_box xMin]
    set row_x1 [$row_box xMax]
    set target {}
    dict for {supply straps} $supplies {
      lassign [nearest_strap $straps $x $y $row_x0 $row_x1] centre distance
      if {$centre ne {} && $distance > $limit} {
        set target $centre
      }
    }
    if {$target eq {}} {
      continue
    }
    # The two supplies' straps of a pair stand 0.19 um apart, so a cell near one is within
    # reach of both. The cell takes the free span nearest the strap, a site clear each side.
    set name [$inst getName]
    set occupied {}
    foreach span [dict get $rows_taken [$box yMin]] {
      if {[lindex $span 2] ne $name} {
        lappend occupied [lrange $span 0 1]
      }
    }
    set width [expr {[$box xMax] - [$box xMin]}]
    set site [[$found_row getSite] getWidth]
    set new_x [free_spot $occupied $target $width $site $row_x0 $row_x1]
    if {$new_x eq {} || abs($new_x + $width / 2 - $target) > $limit} {
      # No free span within reach: the cell takes the strap's site, and the cells in its way
      # are left to the legalizer (::eco_unlock), which moves them aside.
      set new_x [expr {$row_x0 + $site * round(($target - $width / 2.0 - $row_x0) / $site)}]
      foreach span [dict get $rows_taken [$box yMin]] {
        lassign $span u0 u1 other
        if {$other ne $name && $u0 < $new_x + $width + $site && $new_x - $site < $u1} {
          lappend ::eco_unlock $other
        }
      }
    }
    set kept {}
    foreach span [dict get $rows_taken [$box yMin]] {
      if {[lindex $span 2] ne $name} {
        lappend kept $span
      }
    }
    lappend kept [list $new_x [expr {$new_x + $width}] $name]
    dict set rows_taken [$box yMin] $kept
    # A clock cell from the tree builder is FIRM, and keeps its new site in legalization.
    $inst setPlacementStatus PLACED
    $inst setLocation $new_x [$box yMin]
    $inst setPlacementStatus FIRM
    utl::info FLW 326 "clock cell $name moved from [ord::dbu_to_microns $x] to [ord::dbu_to_microns [expr {$new_x + $width / 2}]] um, row at [ord::dbu_to_microns $y] um"
    incr moved
  }
  utl::info FLW 327 "clock cells moved beside straps: $moved"
  return $moved
}
