# ============================================================================
# route.tcl  Global route settings and antenna repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

if {![grt::have_routes]} {
    ::tmu::pad_tie_cells

    # The flow's own incremental routes (after power recovery) leave out
    # -allow_congestion, so a route that the first pass left with overflow
    # stops there (GRT-0116 in run 006) instead of reaching detailed routing,
    # where its violations can be read. Every global_route call of the stage
    # gets the option.
    if {[info commands ::tmu::global_route_strict] eq ""} {
        rename ::global_route ::tmu::global_route_strict
        proc ::global_route {args} {
            if {"-allow_congestion" ni $args && "-start_incremental" ni $args} {
                lappend args -allow_congestion
            }
            ::tmu::global_route_strict {*}$args
        }
    }

    # The lower layers carry the cell pins and rails, so global routing keeps
    # spare room on them for detailed routing. These are set here and not at
    # the floorplan, because the placer would read them too and inflate its
    # cells.
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.10
    set_global_routing_layer_adjustment met4 0.10
    set_global_routing_layer_adjustment met5 0.10

    # The tree's non-default rule (double spacing) comes off the clock nets.
    # With overflow left, the global router drops it from a few clock nets
    # at a time and iterates again: run 006 spent 44 iterations in such
    # rounds without an end in sight. The clock nets are routed at the
    # default width and spacing instead.
    set ndr_nets 0
    foreach net [[::tmu::block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr ndr_nets
        }
    }
    utl::report "Non-default rule taken off $ndr_nets nets"
} else {
    # Antenna repair on the global routes put 5,018 diodes into run 006's
    # revision B, and the congested rows left no legal site for them
    # (DPL-0036), which stopped the stage. While global routing overflows,
    # the violations are only reported here, and sign-off's antenna check
    # counts them on the detailed routes.
    check_antennas -report_file [file join $::env(REPORTS_DIR) grt_antennas.log]
}

global_connect
