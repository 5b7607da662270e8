# Timing views of the hardened lane and the staging SRAM, at the slow corner like the cells.
read_liberty $::env(TOP_LANE_LIB)
read_liberty $lib_dir/fakeregfile_128x64.lib
