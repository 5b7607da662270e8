# LIBRARIES AT SEVERAL CORNERS
# For the steps that repair hold, which must see the fast corner beside the slow one. The first corner in
# the list is the one that reports and setup repair read by default.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
        foreach lib [list \
            asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty -corner $corner $lib_dir/$lib
        }
    }
}

# CELLS THE FLOW MAY NOT ADD
set_dont_use {*DFFHQx4_* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *_SL *xp33_*}
