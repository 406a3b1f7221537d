# Proof that no register's next state depends on a scan input while the test pins are tied
# yosys -c scripts/scan_port_proof.tcl, with PROOF_TOP, PROOF_NETLISTS, PROOF_TIES and PROOF_BUILD

proc setting {key default} {
  if {[info exists ::env($key)]} { return $::env($key) }
  return $default
}

proc finish {verdict text} {
  puts "SCAN PORT PROOF $verdict: $text"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set top [setting PROOF_TOP qos_top]
set netlists [setting PROOF_NETLISTS {}]
set ties [setting PROOF_TIES {scan_en=0 test_mode=0}]
set build [file normalize [setting PROOF_BUILD build/checks/scan_port_proof]]
set library [setting PROOF_LIBRARY $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
file mkdir $build

# Selections are counted through a file, since a failed yosys command ends the script.
proc count {selection} {
  set file $::build/count.txt
  yosys tee -q -o $file select -count {*}$selection
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {(\d+) objects} $text -> number]} {
    finish FAIL "could not count '$selection'"
  }
  return $number
}

proc listed {selection} {
  set file $::build/list.txt
  yosys tee -q -o $file select -list {*}$selection
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

# Cell functions of every Vt
# Every cell is read as a black box first, and then again with its function where Liberty
# has one. Clock gates have a state table that read_liberty cannot import, so they stay
# black boxes with every input as a load, and so do the register files.
set cells {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    set file [lindex [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] 0]
    if {$file eq ""} { finish FAIL "no $group $vt library in $library" }
    lappend cells $file
  }
}
foreach file [concat [glob -nocomplain $library/fakeregfile_*.lib] $cells] {
  yosys read_liberty -lib $file
}
foreach file $cells {
  yosys read_liberty -ignore_miss_func $file
}

# Netlists
if {![llength $netlists]} { finish FAIL "no netlist given" }
foreach file $netlists {
  if {![file readable $file]} { finish FAIL "missing $file" }
  yosys read_verilog $file
}
yosys hierarchy -check -top $top
yosys splitnets -ports -format _ $top
set inputs [listed "$top/w:scan_in_* $top/i:* %i"]
if {![llength $inputs]} { finish FAIL "$top has no scan_in port" }

# Test pins tied at the top, before the partitions are flattened into it
foreach tie $ties {
  if {![regexp {^(\w+)=([01])$} $tie -> port value]} { finish FAIL "tie '$tie' is not PORT=0 or PORT=1" }
  if {[count "$top/i:$port"] != 1} { finish FAIL "$top has no input $port" }
  yosys delete -port $top/$port
  yosys cd $top
  yosys connect -nounset -set $port 1'b$value
  yosys cd
}
puts "scan port proof: $top with [llength $inputs] scan inputs, ties '$ties'"

yosys flatten
yosys hierarchy -top $top

# A net that nothing drives would reach ABC as a constant 0 and could hide a load.
yosys tee -q -o $build/check.txt check
set channel [open $build/check.txt]
set undriven [regexp -all -line {has no driver|is used but has no driver} [read $channel]]
close $channel
if {$undriven} { finish FAIL "$undriven undriven nets after flattening (see $build/check.txt)" }

# Constant propagation and cleanup
# ABC's rewriting also removes a scan input that the imported flop functions keep only in
# a redundant term, as in !D + !D & !SI once SE is 0.
yosys opt_expr
yosys opt_clean
yosys abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
yosys opt_clean

# Remaining loads of each scan input, on the port wire and every alias of it
set loaded {}
foreach input $inputs {
  set name [lindex [split $input /] end]
  set loads [count "$top/w:$name %a %co1 $top/t:* %i"]
  if {$loads} { lappend loaded "$name ($loads)" }
}
set registers [count "$top/w:scan_in_* %a %co* $top/t:\$_DFF_* %i"]
set outputs [count "$top/w:scan_in_* %a %co* $top/o:* %i"]

puts "scan port proof: [llength $loaded] scan inputs with loads, $registers registers and $outputs outputs in their fan-out"
if {[llength $loaded]} {
  puts "loaded: [join [lrange $loaded 0 9] {, }][expr {[llength $loaded] > 10 ? ", ..." : ""}]"
  foreach register [lrange [listed "$top/w:scan_in_* %a %co* $top/t:\$_DFF_* %i"] 0 4] {
    puts "register: $register"
  }
  finish FAIL "[llength $loaded] of [llength $inputs] scan inputs still reach logic in $top"
}
if {$registers || $outputs} {
  finish FAIL "$registers registers and $outputs outputs still depend on a scan input in $top"
}
finish PASS "no register or output of $top depends on any of its [llength $inputs] scan inputs"
