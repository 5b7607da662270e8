source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
set out $::env(LANE_OUT)
read_db $out/4_scan_swap.odb
read_sdc_strict $::env(LANE_SDC)
source flow/common/parasitics.tcl
check_macros
check_supplies {VDD VSS} -floorplanning

# GLOBAL PLACEMENT
# Timing-driven from the start, at the outline's own density plus a little room to spread.
set_max_fanout 24 [current_design]
global_placement -timing_driven -density 0.64

# SCAN STITCH
# Chains 10 to 15 take the DFI tree and 0 to 9 the core tree, split by location.
set scan_trees {{clk_dfi 10 6} {clk_core 0 10}}
set chain_file $out/scan_chains.txt
source flow/common/scan_stitch.tcl

# CHECKS
# Cells are not yet on their rows, so the supply check covers the grid and the pins' nets.
estimate_parasitics -placement
check_constrained $out/reports/5_unconstrained.rpt
check_supplies {VDD VSS} -floorplanning
report_stage 5_global_place $out/reports/5_global_place.rpt

write_db $out/5_global_place.odb
write_def $out/5_global_place.def
write_verilog $out/5_global_place.v
