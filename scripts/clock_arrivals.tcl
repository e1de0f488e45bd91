# ============================================================================
# clock_arrivals.tcl  Late clock arrival at every register and macro clock
#                     pin of a global-route database
# ============================================================================
#
# Run like scripts/stage_timing.tcl (its header gives the command), with
# TMU_ARRIVALS naming the output file. Each line holds an instance and the
# latest rising arrival at its CLK pin in ns (functional constraints, clock
# tree as built, global-route parasitics, the late derate included);
# scripts/clock_arrivals.py sums them up by unit. With TMU_STAGE=4_cts it
# reads the tree stage's database on placement parasitics instead.

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TMU_STAGE)] ? $::env(TMU_STAGE) : "5_1_grt"}]
if {$stage ni {5_1_grt 4_cts}} {
    error "clock_arrivals: TMU_STAGE must be 5_1_grt or 4_cts, not $stage"
}
load_design $stage.odb 4_cts.sdc
foreach name {TMU_CHECKOUT TMU_ARRIVALS} {
    if {![info exists ::env($name)]} {
        error "clock_arrivals: $name is not set"
    }
}
set ::clock_tree_built 1
cd $::env(TMU_CHECKOUT)
read_sdc constraints/func.sdc
estimate_parasitics [expr {$stage eq "4_cts" ? "-placement" : "-global_routing"}]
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
