# WIRES
# The kit's layer values, and its clock wire estimate replaced by M5, which the clock nets of a lane use.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Extraction and repair on routed wires go through the router hooks.
source tools/router.tcl
