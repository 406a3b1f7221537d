# qos_top constraints for the modes func, shift and mbist (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Mode selection
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift mbist}} {
  error "qos_top.sdc: unknown mode '$mode'"
}

# Clocks
if {$mode eq "shift"} {
  set clk_period 10000
  set hclk_period 10000
} else {
  set clk_period 1111
  set hclk_period 3333
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls by mode
# The implementation flow sets FLOW_FREE_SCAN and no mode, and then leaves both pins free,
# so that hold repair also covers the shift paths. A signoff session always names a mode.
set scan_free [expr {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)]
                     && [info exists ::env(FLOW_FREE_SCAN)] && $::env(FLOW_FREE_SCAN) eq "1"}]
if {$scan_free} {
  puts "qos_top.sdc: scan_en and test_mode left free for the implementation flow"
  # Both change only under the 10 ns shift clock or while the clocks are stopped, so the flow
  # repairs their hold paths alone and does not size their trees for 1.111 ns.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Shift holds scan enable high, and test mode keeps the clock gates open and the resets inactive.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # Outside shift both are low, so the flops take functional data and the gates and resets act.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have only a typical view, so they get 10% instead of 5%.
# They are loaded at this level only in flat timing or with the partitions as RTL.
set register_files [get_lib_cells -quiet */fakeregfile_*]
if {[llength $register_files]} {
  set_timing_derate -early 0.90 -cell_delay $register_files
  set_timing_derate -late 1.10 -cell_delay $register_files
}
# Implementation flow only: the partitions' views launch 10% early for hold instead of 5%. Flat
# timing read the hub's clock-to-output 7 ps faster than its view (-3.5 ps of hold at FF into
# g_link[2].u_credit, where the top's own sign-off had +2.2), and the routed top lost 18 ps of
# the flow's hold margin on those paths (runs: Slice slew and the top's long nets).
set partition_views [get_lib_cells -quiet {*/qos_hub */qos_slice}]
if {$scan_free && [llength $partition_views]} {
  set_timing_derate -early 0.90 -cell_delay $partition_views
}

# Port groups
set cluster_inputs [get_ports {cluster*_req_valid cluster*_req_data[*] cluster*_snp_credit}]
set cluster_outputs [get_ports {cluster*_req_credit cluster*_req_credit_domain[*] cluster*_rsp_credit cluster*_snp_valid cluster*_snp_data[*]}]
set memory_inputs [get_ports {mem*_credit mem*_rsp_credit}]
set memory_outputs [get_ports {mem*_valid mem*_data[*]}]
set home_inputs [get_ports {home_snp_valid home_snp_data[*]}]
set home_outputs [get_ports {home_snp_credit home_snp_credit_domain[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set bist_inputs [get_ports mbist_start]
set bist_outputs [get_ports {mbist_done mbist_fail}]
# Bit 135 is the chain of the hclk flops, the other 135 chains are on clk.
set scan_clk_inputs {}
set scan_clk_outputs {}
for {set chain 0} {$chain < 135} {incr chain} {
  lappend scan_clk_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_clk_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_hclk_input [get_ports {scan_in[135]}]
set scan_hclk_output [get_ports {scan_out[135]}]
set test_inputs [get_ports {scan_en test_mode}]

# Port budgets against the mean clock arrival at the top's registers. The partitions are blocks
# here, so their registers do not count. Flat timing (scripts/flat_timing.tcl) reads their
# netlists, where the mean would take in their 33,000 registers as well and move the budgets
# (43.5 ps earlier at FF, from the hub's registers); it names the top-level register nearest the
# top's own mean instead, in ::flat_clock_references, so that both time the same budgets.
if {[info exists ::flat_clock_references]} {
  foreach clock {clk hclk} {
    set pin [get_pins -quiet [dict get $::flat_clock_references $clock]]
    if {[llength $pin] != 1} {
      error "qos_top.sdc: flat timing's reference register of $clock is not one pin"
    }
    set ${clock}_reference [list -clock $clock -reference_pin $pin]
  }
} else {
  set clk_reference [at_mean_arrival clk]
  set hclk_reference [at_mean_arrival hclk]
}

if {$mode eq "shift"} {
  # Tester budget
  set clk_inputs [list $cluster_inputs $memory_inputs $home_inputs $bist_inputs $scan_clk_inputs $test_inputs [get_ports rst_n]]
  set clk_outputs [list $cluster_outputs $memory_outputs $home_outputs $bist_outputs $scan_clk_outputs]
  set hclk_inputs [list $ahb_inputs $scan_hclk_input [get_ports hresetn]]
  set hclk_outputs [list $ahb_outputs $scan_hclk_output]
  foreach group $clk_inputs {
    set_input_delay {*}$clk_reference -max 2000 $group
    set_input_delay {*}$clk_reference -min 0 $group
  }
  foreach group $clk_outputs {
    set_output_delay {*}$clk_reference -max 2000 $group
    set_output_delay {*}$clk_reference -min 0 $group
  }
  foreach group $hclk_inputs {
    set_input_delay {*}$hclk_reference -max 2000 $group
    set_input_delay {*}$hclk_reference -min 0 $group
  }
  foreach group $hclk_outputs {
    set_output_delay {*}$hclk_reference -max 2000 $group
    set_output_delay {*}$hclk_reference -min 0 $group
  }
} else {
  # Cluster links
  set_input_delay {*}$clk_reference -max 500 $cluster_inputs
  set_input_delay {*}$clk_reference -min 0 $cluster_inputs
  set_output_delay {*}$clk_reference -max 500 $cluster_outputs
  set_output_delay {*}$clk_reference -min 0 $cluster_outputs

  # Memory channels
  set_input_delay {*}$clk_reference -max 500 $memory_inputs
  set_input_delay {*}$clk_reference -min 0 $memory_inputs
  set_output_delay {*}$clk_reference -max 610 $memory_outputs
  set_output_delay {*}$clk_reference -min 0 $memory_outputs

  # Home-agent snoops
  set_input_delay {*}$clk_reference -max 556 $home_inputs
  set_input_delay {*}$clk_reference -min 0 $home_inputs
  set_output_delay {*}$clk_reference -max 500 $home_outputs
  set_output_delay {*}$clk_reference -min 0 $home_outputs

  # AHB-Lite
  set_input_delay {*}$hclk_reference -max 1330 $ahb_inputs
  set_input_delay {*}$hclk_reference -min 0 $ahb_inputs
  set_output_delay {*}$hclk_reference -max 1330 $ahb_outputs
  set_output_delay {*}$hclk_reference -min 0 $ahb_outputs

  # Resets
  # Each reset pin feeds one plain flop on its own clock, and hresetn also reaches the AHB-Lite
  # outputs through gates. Both are released synchronously, so their release into that flop, and
  # hresetn's path through the gates to the outputs, are timed as data.
  set_input_delay {*}$clk_reference -max 500 [get_ports rst_n]
  set_input_delay {*}$clk_reference -min 0 [get_ports rst_n]
  set_input_delay {*}$hclk_reference -max 1330 [get_ports hresetn]
  set_input_delay {*}$hclk_reference -min 0 [get_ports hresetn]

  # BIST pins
  set_input_delay {*}$clk_reference -max 500 $bist_inputs
  set_input_delay {*}$clk_reference -min 0 $bist_inputs
  set_output_delay {*}$clk_reference -max 500 $bist_outputs
  set_output_delay {*}$clk_reference -min 0 $bist_outputs

  # Scan pins
  # The budgets serve the implementation flow, where scan_en is free and the SI pins take
  # scan data, so hold repair covers the chains' first and last links.
  set_input_delay {*}$clk_reference -max 500 $scan_clk_inputs
  set_input_delay {*}$clk_reference -min 0 $scan_clk_inputs
  set_output_delay {*}$clk_reference -max 500 $scan_clk_outputs
  set_output_delay {*}$clk_reference -min 0 $scan_clk_outputs
  set_input_delay {*}$hclk_reference -max 1330 $scan_hclk_input
  set_input_delay {*}$hclk_reference -min 0 $scan_hclk_input
  set_output_delay {*}$hclk_reference -max 1330 $scan_hclk_output
  set_output_delay {*}$hclk_reference -min 0 $scan_hclk_output
  set_input_delay {*}$clk_reference -max 500 $test_inputs
  set_input_delay {*}$clk_reference -min 0 $test_inputs

  # Scan data in func and mbist, false at every level, while shift keeps the budgets
  if {!$scan_free} {
    # With scan_en low every flop takes D, so no register depends on a scan input (make scan-port-proof).
    set_false_path -from [concat $scan_clk_inputs $scan_hclk_input]
    # The SoC samples scan_out only while shifting (Fiddlehead-QoS interface, AHB-Lite and scan).
    set_false_path -to [concat $scan_clk_outputs $scan_hclk_output]
  }
}

# Crossings between clk and hclk
# The clocks are asynchronous. Every crossing goes through a two-flop synchronizer or a held
# handshake register, so setup is bounded at one clk period and hold is not checked.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same bound in the other direction, for the request, address and data held by the AHB-Lite slave.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Credit domain bits above the DOMAINS range
# With DOMAINS at 8 the slices tie the two upper bits of every credit domain to zero, and the
# partition views give those pins no arc. Case analysis states the constant, so the top does not
# see them as unconstrained outputs. The testbench checks every returned domain number against
# the DOMAINS register in every run.
set_case_analysis 0 [get_pins {u_slice*/cluster_req_credit_domain[4] u_slice*/cluster_req_credit_domain[3]}]

# Hub outputs tied to zero
# The hub's read data has no register bits in 31:16 and 7:3, and its home credit domain has
# two bits above the DOMAINS range, so the hub's view gives these pins no arc. Case analysis
# states the constant for the same reason as the slices' domain bits above.
set_case_analysis 0 [get_pins {u_hub/cfg_rdata[31] u_hub/cfg_rdata[30] u_hub/cfg_rdata[29] u_hub/cfg_rdata[28] u_hub/cfg_rdata[27] u_hub/cfg_rdata[26] u_hub/cfg_rdata[25] u_hub/cfg_rdata[24] u_hub/cfg_rdata[23] u_hub/cfg_rdata[22] u_hub/cfg_rdata[21] u_hub/cfg_rdata[20] u_hub/cfg_rdata[19] u_hub/cfg_rdata[18] u_hub/cfg_rdata[17] u_hub/cfg_rdata[16] u_hub/cfg_rdata[7] u_hub/cfg_rdata[6] u_hub/cfg_rdata[5] u_hub/cfg_rdata[4] u_hub/cfg_rdata[3] u_hub/home_snp_credit_domain[4] u_hub/home_snp_credit_domain[3]}]
