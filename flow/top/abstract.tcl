source flow/common/setup.tcl
set out $::env(TOP_OUT)
read_db $out/final.odb

# The top owns M1 to M7 over its whole outline. A blockage on each of these layers makes the abstract close
# them all, so the SoC routes over the block on M8 and M9 alone.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

file mkdir $out/views
write_abstract_lef -bloat_occupied_layers $out/views/pinto_ecc.lef
