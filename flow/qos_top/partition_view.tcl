# Interim abstract and timing model of a placed or clock-tree partition, one corner per session
# VIEW_DESIGN (qos_slice or qos_hub), VIEW_ODB, VIEW_CORNER (slow, typ or fast), VIEW_OUTPUT (folder)

set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_OUTPUT)
set root [file normalize [file join [file dirname [info script]] ../..]]
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
set library $::env(PLATFORM_DIR)/lib/NLDM
set corner_tag [dict get {slow SS typ TT fast FF} $corner]

read_db $::env(VIEW_ODB)

# A database from the clock tree stage on has a built tree
if {[string index [file tail $::env(VIEW_ODB)] 0] >= 4} {
  set ::clock_tree_built 1
}

# Standard cells and the register files of this corner
foreach vt {L R SL} {
  foreach file [glob $library/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_${corner_tag}_nldm_*.lib.gz \
                     $library/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_*.lib] {
    read_liberty $file
  }
}
foreach file [glob $library/fakeregfile_*.lib] {
  read_liberty $file
}

# For a timing model the partition's SDC leaves out the driving cell, which would enter every
# arc, clock included, and keeps the scan port arcs, which the top times in shift.
set ::timing_model_views 1
set ::env(SIGNOFF_MODE) func
read_sdc $root/constraints/$design.sdc

source $root/flow/common/set_rc.tcl
estimate_parasitics -placement

# The top's tree drives the clock pin, so the model carries only the partition's own insertion.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

file mkdir $output
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
}
write_timing_model -library_name ${design}_$corner $output/${design}_$corner.lib
