# Ahead of global routing: layer capacity, then the hold paths that repair_timing leaves

# Layer capacity
# With no adjustment the router loaded M2 to half of its tracks and left M5 at a tenth, and
# detailed routing of the hub spent 45 minutes in its first pass on 16,000 markers. Pin
# access takes much of M2 and M3, so we count them at half and two thirds.
# A design may set its own, as GRT_LAYER_ADJUSTMENTS = M2 0.5 M3 0.3 ...
set adjustments [list M2 0.5 M3 0.3 M4-$::env(MAX_ROUTING_LAYER) 0.1]
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)] && $::env(GRT_LAYER_ADJUSTMENTS) ne ""} {
  set adjustments $::env(GRT_LAYER_ADJUSTMENTS)
}
foreach {layers adjustment} $adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Hold mending
# repair_timing stops on a few paths (RSZ-0064), here the scan inputs, whose first flops sit
# on free leaves up to 45 ps after the mean arrival that the port budget counts from. Each
# round puts a buffer in front of every pin still below the margin, where setup has room.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set added 0
for {set round 0} {$round < 8} {incr round} {
  # Read every endpoint before asking for a setup slack. That query starts a new search,
  # which frees the hold paths still to be read and crashed OpenSTA on the hub.
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max $::env(HOLD_SLACK_MARGIN)] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set pins {}
  foreach name $endpoints {
    if {[string first / $name] >= 0 && [get_property [get_pins $name] slack_max] > 100} {
      lappend pins $name
    }
  }
  if {![llength $pins]} {
    break
  }
  foreach name $pins {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
      -buffer_name hold_mend_$added -net_name hold_mend_net_$added
    incr added
  }
  estimate_parasitics -placement
}
utl::info FLW 131 "$added hold buffers added in $round rounds"

global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -min -digits 1
