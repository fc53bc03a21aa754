# ------------------------------------------------------------------------------
# eco_parasitics.tcl : parasitics of a routed ECO stage for the timing repair
# ------------------------------------------------------------------------------
# The layout tool's own extraction reads the ECO's worst paths about 0.3 ns
# better than the sign-off does. This session extracts the stage's DEF as
# the hand-off does: fresh technology views, whose via resistances are the
# kit's, the kit's rules, one nominal model, and its capacitance 12% up and
# down for the slow and fast corners. On the functional ECO's layout it
# gave the sign-off's worst setup slack to the picosecond
# (runs/release_1_2.rst). One file a corner, slow.spef, typ.spef and fast.spef.
source flow/setup.tcl
set stage   $::env(ECO_FROM)
set out_dir $::env(ECO_SPEF_OUT)

read_libraries
read_physical
read_def $flow_dir/$stage.def

file mkdir $out_dir
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out_dir/nominal.spef

dict for {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    set input  [open $out_dir/nominal.spef r]
    set output [open $out_dir/$corner.spef.new w]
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
    if {!$scaled} { error "eco_parasitics: no C_UNIT in $out_dir/nominal.spef" }
    file rename -force $out_dir/$corner.spef.new $out_dir/$corner.spef
}
file delete $out_dir/nominal.spef
puts "eco_parasitics: $stage extracted to $out_dir"
