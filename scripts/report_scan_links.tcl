# Report, not a check: how many scan links join two clock leaf nets, and how many of them
# carry buffers, on a database after the clock tree.
# SCAN_DATABASE=... openroad -no_init -exit scripts/report_scan_links.tcl
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

proc padding {master} {
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

set links 0
set crossing 0
set buffered 0
set buffered_crossing 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  # Walk back from SI through any buffers to the flop that drives the link.
  set driver [[[$inst findITerm SI] getNet] getFirstOutput]
  set hops 0
  while {$driver ne "NULL" && [padding [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    incr hops
  }
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  incr links
  set across [expr {[[[$driver getInst] findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]}]
  incr crossing $across
  if {$hops} {
    incr buffered
    incr buffered_crossing $across
  }
}
if {$links == 0} {
  puts "scan links: none found in $::env(SCAN_DATABASE)"
  exit 1
}
puts "scan links: $links, $crossing join two clock leaf nets; $buffered carry buffers, $buffered_crossing of them across leaves"
