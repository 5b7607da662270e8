source flow/common/setup.tcl
source [file dirname [info script]]/macros.tcl
set out $::env(TOP_OUT)
read_db $out/3_power_grid.odb

source flow/common/scan_swap.tcl

write_db $out/4_scan_swap.odb
write_def $out/4_scan_swap.def
