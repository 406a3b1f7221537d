# After the tree: stitch the chains again, now grouped by the clock leaf net that each flop
# hangs on. Stitched by location before the tree, half the hub's scan links joined two leaf
# nets, and those links took four in five of its hold buffers (runs/hub_scan_reorder.rst).
# Flops on one leaf see the same clock edge, so a link between them needs no hold padding.
# The chains keep their ports; scan_stitch.tcl orders each leaf group by its centre.

set block [ord::get_db_block]
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      utl::error FLW 116 "[$inst getName] is not on a clock leaf net after the tree"
    }
    dict incr leaf_nets [$net getName]
  }
}
utl::info FLW 117 "[dict size $leaf_nets] clock leaf nets before stitching again"

source $::env(FLOW_COMMON)/scan_stitch.tcl

# Buffers that placement put on the old scan links now drive nothing: take them out.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
}
utl::info FLW 118 "removed $removed buffers left without loads"

# Count the links that still join two leaf nets.
set crossing 0
set links 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm SI] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    incr links
    if {[[[$driver getInst] findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr crossing
    }
  }
}
utl::info FLW 119 "$crossing of $links scan links join two clock leaf nets"
