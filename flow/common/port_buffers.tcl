# Input port buffers: every input port but the clock drives one buffer and nothing else. The
# restitch after the tree can hang a chain head straight on its scan_in port and drop the
# buffer that placement gave it (scan_in[23] in the hub's whole run of its rebuild).
# Called from post_cts.tcl after the restitch and from eco.tcl; the caller legalizes.

proc buffer_bare_inputs {{buffer_cell BUFx2_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    # The buffer goes beside the port's pin, and the legalizer finds it a site.
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [ord::dbu_to_microns [$core xMin]] + 0.5), [ord::dbu_to_microns [$core xMax]] - 1.5)}]
    set y [expr {min(max($y, [ord::dbu_to_microns [$core yMin]] + 0.3), [ord::dbu_to_microns [$core yMax]] - 0.6)}]
    set name [$bterm getName]
    regsub -all {[^A-Za-z0-9_]} $name _ stem
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -location [list $x $y] \
      -buffer_name port_buffer_$stem -net_name port_buffer_${stem}_net
    lappend added $name
  }
  utl::info FLW 325 "port buffers added on [llength $added] inputs: $added"
  return $added
}
