# Writes a netlist without the scan outputs, which the RTL ties low and stitching rewires, for the
# equivalence check against the RTL in functional mode.
source flow/common/setup.tcl
read_db $::env(STRIP_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(STRIP_NETLIST)
