# One corner per session, or every view would carry the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
source flow/common/setup.tcl
set out $::env(LANE_OUT)
read_db $out/6_detail_place.odb
read_sdc $::env(VIEW_SDC)
source flow/common/parasitics.tcl
estimate_parasitics -placement

write_timing_model -library_name ecc_lane_$corner -cell_name ecc_lane $out/views/ecc_lane_$corner.lib
