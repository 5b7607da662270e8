source flow/common/setup.tcl
set out $::env(LANE_OUT)
read_db $::env(VIEW_DB)

# The lane owns M1 to M5 over its whole outline, routed or not yet. A blockage on each of these layers
# makes the abstract close them all, so the top routes over a lane on M6 and M7 alone.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $out/views/ecc_lane.lef
