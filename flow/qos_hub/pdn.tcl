# qos_hub power grid: M1 and M2 rails, M5 straps, M6 straps that are also the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Staging SRAMs: M5 straps at a third of the core's pitch cross their M4 rails and reach the
# M6 straps. With the core's straps alone, one or two pairs fed each SRAM, and the hub's whole
# sign-off run read 1.15% of static drop on VDD at u_staging.g_bank[0].u_stage.u_macro. These
# give 277 M4-M5 and 75 M5-M6 vias over the pair, against 111 and 30.
define_pdn_grid -name stages -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2 2 2 2}
add_pdn_stripe -grid stages -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_connect -grid stages -layers {M4 M5}
add_pdn_connect -grid stages -layers {M5 M6}
