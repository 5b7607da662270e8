source flow/common/setup.tcl
set out $::env(LANE_OUT)
read_db $out/3_power_grid.odb

source flow/common/scan_swap.tcl

write_db $out/4_scan_swap.odb
write_def $out/4_scan_swap.def
