source flow/common/setup.tcl
set out $::env(LANE_OUT)
read_db $out/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# M1 and M2 rails under every row, joined by via stacks to M5 straps. The straps are the lane's supply
# pins; the top reaches them from its M6 mesh, so the lane draws nothing above M5.
define_pdn_grid -name lane -pins {M5}
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.2
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
pdngen

write_db $out/3_power_grid.odb
write_def $out/3_power_grid.def
