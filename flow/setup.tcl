# ------------------------------------------------------------------------------
# setup.tcl : libraries, corners, parasitics and stage files
# ------------------------------------------------------------------------------

set flow_dir   $::env(FLOW_DIR)
set design_top $::env(DESIGN_TOP)
set kit        $::env(PDK_ROOT)/ihp-sg13g2
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ------------------------------------------------------------------------------
# Physical libraries
# ------------------------------------------------------------------------------
# The platform's technology, cell and pad views, as the sign-off reads them:
# the kit's own technology view has via rules (viaTop1Array, viaTop2Array)
# that the platform's lacks, so a DEF made with it can't be read there.
set tech_lef  $platform/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef]
set macro_names {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
foreach macro $macro_names {
    lappend cell_lefs $kit/libs.ref/sg13g2_sram/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Cells, pads and macros for each corner. The macros' fast view is
# characterised at -55 C, the nearest to the cells' -40 C.
set corner_views {
    slow {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {stdcell_typ_1p20V_25C   io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
    fast {stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow typ fast"}]

proc corner_libraries {corner} {
    global kit corner_views macro_names
    lassign [dict get $corner_views $corner] cells pads macros
    set files [list $::env(STDCELL_LIB_DIR)/sg13g2_$cells.lib $kit/libs.ref/sg13g2_io/lib/sg13g2_$pads.lib]
    foreach macro $macro_names {
        lappend files $kit/libs.ref/sg13g2_sram/lib/${macro}_$macros.lib
    }
    return $files
}

proc read_libraries {} {
    global flow_corners
    define_corners {*}$flow_corners
    foreach corner $flow_corners {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_physical {} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
}

# ------------------------------------------------------------------------------
# Parasitics and cell choice
# ------------------------------------------------------------------------------
proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_extraction_rules_file $platform/rcx_patterns.rules
}

# Routed wires are extracted by OpenROAD as in the sign-off (flow/export.tcl),
# one file a corner. The layout tool's own extraction estimates a wire of
# about 1.6 pF round the pad ring for each net between port, pad and bond
# pad, which has no routed metal, and so gave the input pads a 2.9 ns slew.
proc read_routed_parasitics {stage} {
    global flow_dir flow_corners
    set spef_dir $flow_dir/parasitics/$stage
    file mkdir $spef_dir
    set extractor [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    set ::env(EXPORT_STAGE)    $stage
    set ::env(EXPORT_SPEF_DIR) $spef_dir
    set failed [catch {exec $extractor -no_splash -threads $::env(FLOW_THREADS) -exit flow/export.tcl \
        >& $spef_dir/extract.log} message]
    unset ::env(EXPORT_STAGE) ::env(EXPORT_SPEF_DIR)
    if {$failed} {
        error "routed parasitics: extraction of $stage failed, see $spef_dir/extract.log\n$message"
    }
    foreach corner $flow_corners {
        read_spef -corner $corner $spef_dir/$corner.spef
    }
}

# Pads are placed by hand, the delay cells serve the stagger alone, and the
# gated-latch cells with a test input are not used for repair.
set dont_use_cells {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd*}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# The flow times the functional mode; scan_en and test_mode are held there.
set flow_sdc constraints/func.sdc

# ------------------------------------------------------------------------------
# Stage files
# ------------------------------------------------------------------------------
# Each stage saves its database and a DEF, which OpenROAD and the sign-off
# read; the next stage starts from the database.
proc save_stage {name} {
    global flow_dir
    write_db  $flow_dir/$name.odb
    write_def $flow_dir/$name.def
    write_verilog $flow_dir/$name.v
}

proc load_stage {name} {
    global flow_dir flow_sdc
    read_libraries
    read_db $flow_dir/$name.odb
    read_constraints
    set_parasitics
    set_dont_use $::dont_use_cells
}

proc stage_clock {} {
    return [clock milliseconds]
}

proc report_stage_time {name start} {
    global flow_dir
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    set file [open $flow_dir/stage_times.txt a]
    puts $file [format "%-12s %8.1f s" $name $seconds]
    close $file
    puts [format "stage %s: %.1f s" $name $seconds]
}

source flow/checks.tcl
set_thread_count $::env(FLOW_THREADS)
