# Lane and SRAM views at every loaded corner. The lane's views of the other corners stand beside its slow
# one. The SRAM has a typical view only, which serves each corner under the constraints' derate.
foreach corner $corners {
    read_liberty -corner $corner [string map [list _SS.lib _$corner.lib] $::env(TOP_LANE_LIB)]
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
