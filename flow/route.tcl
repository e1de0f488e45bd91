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
    # cells. Met3 to met5 carry no cell pins and keep no reserve: on run
    # 013's global placement of revision B a reserve of 0.10 on them left
    # 7,962 overflow in the band between the buffer columns, and none left
    # 1,750 (quick routes of five iterations).
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.0
    set_global_routing_layer_adjustment met4 0.0
    set_global_routing_layer_adjustment met5 0.0

    # The clock nets keep the tree's non-default rule (double spacing) through
    # routing. Runs 006 to 011 took it off, because the global router dropped
    # it net by net while overflow was left and iterated without end.
    set ndr_nets 0
    foreach net [[::tmu::block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            incr ndr_nets
        }
    }
    utl::report "Non-default rule kept on $ndr_nets nets"
} else {
    # Antennas are only reported here. Repaired in this hook, after the flow
    # has written its guides, they left the database without global routes,
    # with diodes and with jumpers alone, so detailed routing did not start
    # (run 014). They are repaired on the routed database.
    check_antennas -report_file [file join $::env(REPORTS_DIR) grt_antennas.log]
}

global_connect
