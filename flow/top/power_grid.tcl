# DESIGN
source flow/common/setup.tcl
set out $::env(TOP_OUT)
read_db $out/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BLOCK GRID
# Cell rails on M1 and M2, M5 straps where the top has cells, and an M6 and M7 mesh over the whole block
# that ends at M7, the top's supply pins. M8 and M9 belong to the SoC. Over the lanes the M5 straps give
# way to the lanes' own M5.
define_pdn_grid -name block -voltage_domains CORE -pins M7
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# Default V6 arrays put cuts 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch {0.34 0.08}

# LANES
# Each lane's M5 supply straps are its pins; the block's M6 straps land on them.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells ecc_lane
add_pdn_connect -grid lanes -layers {M5 M6}

# STAGING SRAMS
# The SRAM supply pins are M4 stripes. M5 straps cross them, clear of the pin edge, and join the M6 mesh.
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.6 -pitch 2.0 -offset 2.0
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

pdngen

# CHECKS
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# RESULT
write_db $out/3_power_grid.odb
write_def $out/3_power_grid.def
