# One corner per session, as for the lane, so that each view carries its own corner's delays.
set corner $::env(VIEW_CORNER)
source flow/common/setup.tcl
read_liberty [string map [list _SS.lib _$corner.lib] $::env(TOP_LANE_LIB)]
read_liberty $lib_dir/fakeregfile_128x64.lib
source tools/router.tcl

set out $::env(TOP_OUT)
read_db $out/final.odb

# The routed top is timed over its built clock trees on OpenRCX's extraction, as sign-off reads it, and the
# constraints are read again over the extraction so that the port budgets count from the mean arrival on
# these wires.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(TOP_RCX_SPEF)
read_sdc $::env(VIEW_SDC)

file mkdir $out/views
write_timing_model -library_name pinto_ecc_$corner -cell_name pinto_ecc $out/views/pinto_ecc_$corner.lib
