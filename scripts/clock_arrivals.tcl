# ============================================================================
# clock_arrivals.tcl  Late clock arrival at every register and macro clock
#                     pin of a global-route database
# ============================================================================
#
# Run like scripts/stage_timing.tcl (its header gives the command), with
# TMU_ARRIVALS naming the output file. Each line holds an instance and the
# latest rising arrival at its CLK pin in ns (functional constraints, clock
# tree as built, global-route parasitics, the late derate included);
# scripts/clock_arrivals.py sums them up by unit.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 4_cts.sdc
foreach name {TMU_CHECKOUT TMU_ARRIVALS} {
    if {![info exists ::env($name)]} {
        error "clock_arrivals: $name is not set"
    }
}
set ::clock_tree_built 1
cd $::env(TMU_CHECKOUT)
read_sdc constraints/func.sdc
estimate_parasitics -global_routing
set out [open $::env(TMU_ARRIVALS) w]
set count 0
foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "clock_arrivals: no arrival at [get_full_name $pin]"
    }
    puts $out "[get_full_name [get_cells -of_objects $pin]] $arrival"
    incr count
}
close $out
if {$count == 0} {
    error "clock_arrivals: no CLK pin found"
}
utl::report "clock_arrivals: $count pins"
