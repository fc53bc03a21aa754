# ------------------------------------------------------------------------------
# stagger_request.tcl : scan_en feed of the stagger select
# ------------------------------------------------------------------------------
# The stagger select samples scan_en on the falling edge of the latest delayed
# test clock, about 2 ns after the tester's window closes at the fast corner.
# Repair hangs its request gate on a leaf of the scan_en tree, six levels below
# the pad. The select therefore gets a gate of its own beside it, fed from the
# pad's own nets, and repair keeps off that gate and its nets.

set stagger_max_fanout 8
set block              [ord::get_db_block]

# ------------------------------------------------------------------------------
# Stagger select
# ------------------------------------------------------------------------------
# The register behind the select pins of the group roots
set select_net   [unbuffered_net [get_nets -of_objects [get_pins -of_objects [lindex $group_roots 0] -filter "lib_pin_name == S"]]]
set stagger_flop [net_driver $select_net]
if {$stagger_flop eq "" || ![string match sg13g2_dfr* [get_property $stagger_flop ref_name]]} {
    error "stagger_request: no register drives the group roots' select"
}
set flop_inst [$block findInst [get_full_name $stagger_flop]]

# ------------------------------------------------------------------------------
# Request gate on the pads' nets
# ------------------------------------------------------------------------------
set scan_en_net   [port_core_net scan_en]
set test_mode_net [port_core_net test_mode]
foreach net [list $scan_en_net $test_mode_net] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads >= $stagger_max_fanout} {
        error "stagger_request: [$net getName] has $loads loads, no room for the request gate"
    }
}

set request_gate [odb::dbInst_create $block [master_named sg13g2_and2_1] stagger_request_gate]
set request_net  [odb::dbNet_create $block stagger_request]
[$request_gate findITerm A] connect $scan_en_net
[$request_gate findITerm B] connect $test_mode_net
[$request_gate findITerm X] connect $request_net

set data_pin [$flop_inst findITerm D]
$data_pin disconnect
$data_pin connect $request_net

lassign [$flop_inst getLocation] x y
$request_gate setLocation $x $y
$request_gate setPlacementStatus PLACED

set_dont_touch [get_cells stagger_request_gate]
set_dont_touch [get_nets [list stagger_request [$scan_en_net getName] [$test_mode_net getName]]]
puts "stagger_request: [get_full_name $stagger_flop] takes scan_en from [$scan_en_net getName] through stagger_request_gate"
