# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
if {![info exists corner]} {
    set corner SS
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
    foreach lib [list \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/$lib
    }
}

# CELLS THE FLOW MAY NOT ADD
# No flop without a scan twin, no SLVT (its share is set in synthesis), no weak xp33 drivers.
set_dont_use {*DFFHQx4_* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *_SL *xp33_*}
