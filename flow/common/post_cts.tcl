# After the tree: free and gated branches brought together, SRAM clocks onto the
# register tree, port budgets against the built tree, then setup and hold repair

set block [ord::get_db_block]

# Wide clock leaves, where the partition sets a span
if {[info exists ::env(CTS_LEAF_SPAN)] && $::env(CTS_LEAF_SPAN) ne ""} {
  source $::env(FLOW_COMMON)/split_leaves.tcl
}

set ungated_flops {}

# Each SRAM clock pin joins the leaf net of the nearest scan flop on an ungated branch.
# A leaf net is ungated when its buffers lead back to the clk port without a clock gate.
proc ungated_leaf {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master isSequential] || [llength [$master getMTerms]] > 4} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set ungated {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $ungated [$leaf getName]]} {
    dict set ungated [$leaf getName] [ungated_leaf $leaf]
  }
  if {[dict get $ungated [$leaf getName]]} {
    lappend ungated_flops $inst
  }
}

set gated_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $ungated_flops $inst] < 0} {
    lappend gated_flops $inst
  }
}

proc mean_arrival {insts pin} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $insts]}]
}

# Delay buffers that the builder put on the way from the clk port to one flop
proc delay_buffers {inst} {
  set found {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match delaybuf_* [$cell getName]]} {
      lappend found $cell
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $found
}

# The builder times the clock gates as macro sinks and pads the register tree to meet them,
# without the gate and the branch below it. Here that left the free flops about 40 ps behind
# the gated ones, so we take out the padding that only the late side has.
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
if {[llength $gated_flops] && [llength $ungated_flops]} {
  set free_mean [mean_arrival $ungated_flops CLK]
  set gated_mean [mean_arrival $gated_flops CLK]
  utl::info FLW 123 [format "mean slow arrival %.1f ps free, %.1f ps gated" $free_mean $gated_mean]
  if {$free_mean > $gated_mean} {
    set late [lindex $ungated_flops 0]
    set early [lindex $gated_flops 0]
  } else {
    set late [lindex $gated_flops 0]
    set early [lindex $ungated_flops 0]
  }
  set shared [delay_buffers $early]
  set padding {}
  foreach cell [delay_buffers $late] {
    if {[lsearch -exact $shared $cell] < 0} {
      lappend padding $cell
    }
  }
  set gap [expr {abs($free_mean - $gated_mean)}]
  foreach cell $padding {
    set name [$cell getName]
    set step [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {$gap < $step / 2} {
      break
    }
    set input_net [[$cell findITerm A] getNet]
    set output_net [[$cell findITerm Y] getNet]
    foreach load [$output_net getITerms] {
      if {[$load getInst] ne $cell} {
        $load disconnect
        $load connect $input_net
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
    set gap [expr {$gap - $step}]
    utl::info FLW 124 [format "removed %s (%.1f ps)" $name $step]
  }
  estimate_parasitics -placement
  utl::info FLW 125 [format "mean slow arrival now %.1f ps free, %.1f ps gated" \
    [mean_arrival $ungated_flops CLK] [mean_arrival $gated_flops CLK]]
}

# Each SRAM gets a leaf buffer of its own beside its clock pins, fed from the net above the
# leaf of the nearest free flop. Hung straight on that leaf, the pin sat up to 50 ps of wire
# behind its flops, with a slow edge.
set sram_pins {}
foreach iterm $::sram_clock_pins {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
dict for {sram pins} $sram_pins {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach inst $ungated_flops {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  set leaf_buffer [[[[$nearest findITerm CLK] getNet] getFirstOutput] getInst]
  set trunk [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_[string map {. _} $sram]"]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_[string map {. _} $sram]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  utl::info FLW 122 "$sram clock on [$buffer getName] from [$trunk getName]"
}
global_connect

# Chains again by clock leaf, where the partition asks for it
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} {
  source $::env(FLOW_COMMON)/scan_restitch.tcl
}

# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement

# Clock gates sized to the load that the tree and the leaf splits gave them, and a buffer on
# each input port that the restitch left bare; the placement below legalizes both.
source $::env(FLOW_COMMON)/icg_sizing.tcl
size_clock_gates 5
estimate_parasitics -placement
source $::env(FLOW_COMMON)/port_buffers.tcl
buffer_bare_inputs

# Clock buffers in a row stub beside a macro halo, far from the straps of either supply, move
# to the nearest strap (the hub's rebuild read 1.16% of VSS drop at such a buffer). The leaf
# splits' clones and the port buffers are legalized first, since a moved cell stays FIRM.
detailed_placement
source $::env(FLOW_COMMON)/clock_cells_to_straps.tcl
clock_cells_to_straps

# Budgets again, since the gate sizing moves the mean arrival that they count from
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
