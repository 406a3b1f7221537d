# qos_slice constraints for the modes func, shift and mbist (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Mode selection
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift mbist}} {
  error "qos_slice.sdc: unknown mode '$mode'"
}

# Clock
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Test controls by mode
# The implementation flow sets FLOW_FREE_SCAN and no mode, and then leaves both pins free,
# so that hold repair also covers the shift paths. A signoff session always names a mode.
set scan_free [expr {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)]
                     && [info exists ::env(FLOW_FREE_SCAN)] && $::env(FLOW_FREE_SCAN) eq "1"}]
if {$scan_free} {
  puts "qos_slice.sdc: scan_en and test_mode left free for the implementation flow"
  # Both change only under the 10 ns shift clock or while the clock is stopped, so the flow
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
# The timing views for the top are written without the driver, since write_timing_model
# would add the clock port's driver to every arc and the top times its own drivers.
if {![info exists ::timing_model_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The parking banks have only a typical view, so they get 10% instead of 5%.
set register_files [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# Port groups
set cluster_inputs [get_ports {cluster_req_valid cluster_req_data[*] cluster_snp_credit}]
set cluster_outputs [get_ports {cluster_req_credit cluster_req_credit_domain[*] cluster_rsp_credit cluster_snp_valid cluster_snp_data[*]}]
set hub_inputs [get_ports {hub_req_credit[*] hub_rsp_credit hub_snp_valid hub_snp_data[*]}]
set hub_outputs [get_ports {hub_req_valid hub_req_data[*] hub_snp_credit hub_snp_ready[*]}]
set config_inputs [get_ports {cfg_req cfg_write cfg_address[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set bist_inputs [get_ports {bist_hold bist_run bist_clear bist_write bist_read bist_address[*] bist_data}]
set bist_outputs [get_ports {bist_fail[*]}]
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]
set reset_input [get_ports rst_n]

# Port budgets against the mean clock arrival
set clk_reference [at_mean_arrival clk]

if {$mode eq "shift"} {
  # Tester budget on every port
  foreach group [list $cluster_inputs $hub_inputs $config_inputs $bist_inputs $scan_inputs $reset_input] {
    set_input_delay {*}$clk_reference -max 2000 $group
    set_input_delay {*}$clk_reference -min 0 $group
  }
  foreach group [list $cluster_outputs $hub_outputs $config_outputs $bist_outputs $scan_outputs] {
    set_output_delay {*}$clk_reference -max 2000 $group
    set_output_delay {*}$clk_reference -min 0 $group
  }
} else {
  # Cluster links, the top's 500 ps plus 30 ps of top wire
  # The flow repairs the cluster inputs against FLOW_CLUSTER_INPUT_MAX where the partition sets
  # it. Flat timing derates the top's whole clock latency, which this budget cannot see, and read
  # these paths 80 ps or more worse than the slice's own run.
  set cluster_input_max 530
  if {$scan_free && [info exists ::env(FLOW_CLUSTER_INPUT_MAX)]} {
    set cluster_input_max $::env(FLOW_CLUSTER_INPUT_MAX)
  }
  set_input_delay {*}$clk_reference -max $cluster_input_max $cluster_inputs
  set_input_delay {*}$clk_reference -min 0 $cluster_inputs
  set_output_delay {*}$clk_reference -max 530 $cluster_outputs
  set_output_delay {*}$clk_reference -min 0 $cluster_outputs

  # Hub side, through one station in the top
  set_input_delay {*}$clk_reference -max 450 $hub_inputs
  set_input_delay {*}$clk_reference -min 0 $hub_inputs
  set_output_delay {*}$clk_reference -max 450 $hub_outputs
  set_output_delay {*}$clk_reference -min 0 $hub_outputs

  # Configuration and BIST buses, registered in the top
  set_input_delay {*}$clk_reference -max 450 $config_inputs
  set_input_delay {*}$clk_reference -min 0 $config_inputs
  set_output_delay {*}$clk_reference -max 450 $config_outputs
  set_output_delay {*}$clk_reference -min 0 $config_outputs
  set_input_delay {*}$clk_reference -max 450 $bist_inputs
  set_input_delay {*}$clk_reference -min 0 $bist_inputs
  set_output_delay {*}$clk_reference -max 450 $bist_outputs
  set_output_delay {*}$clk_reference -min 0 $bist_outputs

  # Reset, from the reset tree register beside the partition
  set_input_delay {*}$clk_reference -max 450 $reset_input
  set_input_delay {*}$clk_reference -min 0 $reset_input

  # Scan pins, the top's budgets plus 30 ps of top wire
  # The budgets serve the implementation flow, where scan_en is free and the SI pins take
  # scan data, so hold repair covers the chains' first and last links.
  set_input_delay {*}$clk_reference -max 530 $scan_inputs
  set_input_delay {*}$clk_reference -min 0 $scan_inputs
  set_output_delay {*}$clk_reference -max 530 $scan_outputs
  set_output_delay {*}$clk_reference -min 0 $scan_outputs

  # Scan data in func and mbist, false at every level, while shift keeps the budgets
  # The timing views for the top keep these arcs, since the top reads the same views in shift.
  # Before scan is stitched (a synthesized netlist) the scan ports drive nothing, and the
  # exceptions would match no path.
  set scan_nets [get_nets -quiet {scan_in[*]}]
  set scan_loads [expr {[llength $scan_nets] ? [get_pins -quiet -of_objects $scan_nets] : {}}]
  if {!$scan_free && ![info exists ::timing_model_views] && [llength $scan_loads]} {
    # With scan_en low every flop takes D, so no register depends on a scan input (make scan-port-proof).
    set_false_path -from [get_ports {scan_in[*]}]
    # The SoC samples scan_out only while shifting (Fiddlehead-QoS interface, AHB-Lite and scan).
    set_false_path -to $scan_outputs
  }
}
