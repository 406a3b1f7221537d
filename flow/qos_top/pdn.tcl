# Top power grid: cell rails and M5/M6 straps in the top logic, a mesh on M7 to M9,
# and the partitions' own supply pins (slice M5, hub M6) joined to it

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Top logic and mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at 5.4 um: the cell rails are thin, and with straps every 10.8 um a cluster of clock
# buffers between two of them read 18% of static drop on VDD in the top's whole run.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.504
# M7 at 5.4 um and M8 and M9 at 7.2 um. With the partitions drawing their own runs' power, the
# mesh at 10.8 and 21.6 um dropped 24 to 29 mV from the M9 pins to the partitions' supply nodes
# (3.5 to 4.1%), most of it along the M8 straps. No signal routes above M7.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 arrays break the deck's cut spacing, so the cut pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Default V8 arrays fail the GDS wire check, so the cut pitch is set.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: M5 supply pins under the top's M6 straps, with more M6 straps over the slices
# The slices' own power reached the mesh through the core's M6 straps alone, and their supply
# nodes read 2.3 to 2.4% of drop. The top halo is 0.9 um for the same reason as the hub's.
define_pdn_grid -macro -cells qos_slice -name slices -voltage_domains CORE -halo {1.0 1.0 1.0 0.9}
add_pdn_stripe -grid slices -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.964
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Hub: M6 supply pins under the top's M7 straps
# The top halo is 0.9 um. At 1.0 the M5 straps of the strip north of the hub began 6 nm short of
# the via to the lowest row's VDD rail, which was then fed only from the strip's ends (9.5% of
# drop along it).
define_pdn_grid -macro -cells qos_hub -name hub -voltage_domains CORE -halo {1.0 1.0 1.0 0.9}
add_pdn_connect -grid hub -layers {M6 M7} -cut_pitch 0.078
