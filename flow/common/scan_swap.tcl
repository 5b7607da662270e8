# SCAN SWAP
# Each DFFHQNxN is replaced by SDFHxN of the same threshold: CLK, D and QN keep their nets, SE takes
# scan_en and SI stays open until the chains are stitched after placement. Both cells store the complement
# on QN, so the function is unchanged.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    if {![regsub {^DFFHQNx([123])_} [$master getName] {SDFHx\1_} scan_name]} {
        if {![string match SDFH* [$master getName]]} {
            lappend plain "[$inst getName] ([$master getName])"
        }
        continue
    }
    set scan_master [[ord::get_db] findMaster $scan_name]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    $inst rename "$name.plain"
    set twin [odb::dbInst_create $block $scan_master $name]
    $twin setOrient $orient
    $twin setLocation $x $y
    $twin setPlacementStatus $status
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
if {[llength $plain]} {
    error "scan swap: flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops replaced by their scan twins"
global_connect
