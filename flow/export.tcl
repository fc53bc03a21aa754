# ------------------------------------------------------------------------------
# export.tcl : routed database and parasitics for sign-off timing
# ------------------------------------------------------------------------------
# The sign-off reads an OpenROAD database. It is made from the routed DEF
# with every view that the layout was made with, pads and bond pads included.
set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                 $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef] {
    read_lef $lef
}
foreach macro {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Parasitics of a routed stage
# ------------------------------------------------------------------------------
# The routed stages time their wires with this extraction, the sign-off's
# own: the kit's rules, the technology view's via resistances, and one
# nominal model whose capacitance the slow and fast corners take 12% up and
# down, by the unit in each file's header. One file a corner, CORNER.spef.
if {[info exists ::env(EXPORT_SPEF_DIR)]} {
    set spef_dir $::env(EXPORT_SPEF_DIR)
    read_def $flow_dir/$::env(EXPORT_STAGE).def

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $spef_dir/nominal.spef

    dict for {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
        set input  [open $spef_dir/nominal.spef r]
        set output [open $spef_dir/$corner.spef w]
        set scaled 0
        while {[gets $input line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                puts $output [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
                set scaled 1
                break
            }
            puts $output $line
        }
        fcopy $input $output
        close $input
        close $output
        if {!$scaled} {
            error "export: no C_UNIT in $spef_dir/nominal.spef"
        }
    }
    file delete $spef_dir/nominal.spef
    exit
}

# ------------------------------------------------------------------------------
# Database for sign-off
# ------------------------------------------------------------------------------
read_def $flow_dir/5_3_eco.def
write_db $flow_dir/6_final.odb
