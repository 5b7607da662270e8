# EXTRACTION BY OPENRCX
# Run by OpenROAD on a routed DEF: the kit's extraction rules, and the kit's via resistances from its
# setRC.tcl, since the technology LEF gives the cuts none. This is the extraction that the open timing tools
# read. The router's own extraction reads the top's clock trunk, long double-width wires on M6 and M7, up to
# 15 ps a stage faster than this one (runs T24 and K11, design review DR-20), so the top's hold repair and its
# final report read this one.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(RCX_MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(RCX_DEF)

# setRC.tcl gives each cut as "set_layer_rc -via NAME -resistance VALUE" in kilohms; the database takes ohms.
set channel [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} {
            error "setRC.tcl names cut $name, which the technology lacks"
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $channel
if {$cuts < 8} {
    error "found $cuts via resistances in setRC.tcl, expected V1 to V8"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
