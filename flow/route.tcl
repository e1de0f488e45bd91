# ============================================================================
# route.tcl  Global route settings and antenna repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]

if {![grt::have_routes]} {
    ::tmu::pad_tie_cells
    ::tmu::macro_pin_diodes

    # Register clock pins over the clock-slew bound get a clock buffer
    # beside them (clock_leaves.tcl) before any net is routed, so that the
    # tree's last buffers are routed with the rest and the repairs of this
    # stage time them. The bound at the slow corner on placement estimates
    # stands for the specification's 150 ps at the typical one after
    # routing. Run 021's worst pin read 1.252 ns slow against 0.863 ns
    # typical (a ratio of 1.45), and a bound of 0.20 ns was taken; run 023's
    # sign-off of revision B then read 10 pins up to 155.8 ps at the typical
    # corner, pins that the bound had passed, so routing added at least
    # 0.156 / 0.20 of the bound there. At 0.17 ns such a pin reads 0.133 ns.
    estimate_parasitics -placement
    set leaf_buffers [::tmu::split_clock_leaves 0.17 sky130_fd_sc_hd__clkbuf_8 100 tmu_clock_leaf]
    if {$leaf_buffers > 0} {
        detailed_placement -max_displacement {600 600}
        check_placement -verbose
        global_connect
    }

    # The flow's own incremental routes (after power recovery) leave out
    # -allow_congestion, so a route that the first pass left with overflow
    # stops there (GRT-0116 in run 006) instead of reaching detailed routing,
    # where its violations can be read. Every global_route call of the stage
    # gets the option, and the resistance-aware mode where route.mk sets it.
    if {[info commands ::tmu::global_route_strict] eq ""} {
        rename ::global_route ::tmu::global_route_strict
        proc ::global_route {args} {
            if {"-allow_congestion" ni $args && "-start_incremental" ni $args} {
                lappend args -allow_congestion
            }
            if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) == 1
                && "-resistance_aware" ni $args && "-start_incremental" ni $args} {
                lappend args -resistance_aware
            }
            ::tmu::global_route_strict {*}$args
        }
    }
    # The repair on global-route parasitics legalizes its buffers with a
    # plain detailed_placement; buffers of wires that cross a table can
    # stand 480 um from the nearest row, so it gets the reach of the other
    # stages (DETAIL_PLACEMENT_ARGS, DPL-0036 in run 014).
    if {[info commands ::tmu::detailed_placement_default] eq ""} {
        rename ::detailed_placement ::tmu::detailed_placement_default
        proc ::detailed_placement {args} {
            if {"-max_displacement" ni $args} {
                lappend args -max_displacement {600 600}
            }
            ::tmu::detailed_placement_default {*}$args
        }
    }
    # The repair on global-route parasitics stops after 3,000 moves: the ECO
    # of run 015 on the routed database stayed on one endpoint from its
    # 120th move to its 3,000th (-2.745 to -2.691 ns), which bounds nothing
    # but the stage's time.
    if {[info commands ::tmu::repair_timing_unbounded] eq ""} {
        rename ::repair_timing ::tmu::repair_timing_unbounded
        proc ::repair_timing {args} {
            if {"-max_iterations" ni $args && "-recover_power" ni $args} {
                lappend args -max_iterations 3000
            }
            ::tmu::repair_timing_unbounded {*}$args
        }
    }
    # The flow's antenna repair after global routing: the router's jumpers
    # (layer changes near the gate), then this flow's diodes and buffers
    # (repair_antenna_pins in diodes.tcl) in place of the router's diodes,
    # whose legalization reaches too little, each round rerouted
    # incrementally. Up to three rounds.
    #
    # The jumpers go on every net within 30% of the limit: the detailed
    # routes of run 026 broke the rule on 304 (A) and 351 (B) nets in the
    # router's own check, where the global routes' check had left 2, since
    # the detailed route lays longer runs on one layer than the global
    # route's estimate. The diodes still follow the check without margin.
    #
    # While its cells go in, the parasitics come from placement estimates:
    # with global-route parasitics set, each inserted buffer had the
    # estimator reroute the changed nets at once, among them the gated
    # clock nets (GRT-0273 on each), until one vertical edge of revision A
    # read 2,206 against the router's hard limit of 2,200 (GRT-0229, then
    # EST-0104, at the same edge and count in runs 016 and 017). The
    # incremental route at the end of each round routes the changed nets
    # once, and the flow sets global-route parasitics again after the
    # repair.
    if {[info commands ::tmu::repair_antennas_router] eq ""} {
        rename ::repair_antennas ::tmu::repair_antennas_router
        proc ::repair_antennas {args} {
            estimate_parasitics -placement
            set inserted 0
            for {set round 1} {$round <= 3} {incr round} {
                ::tmu::repair_antennas_router -jumper_only -ratio_margin 30 -allow_congestion
                set report [file join $::env(REPORTS_DIR) grt_antennas_round$round.log]
                check_antennas -report_file $report
                global_route -start_incremental
                set placed [::tmu::repair_antenna_pins $report]
                global_route -end_incremental
                utl::report "Antenna round $round: $placed cells"
                incr inserted $placed
                if {$placed == 0} break
            }
            return $inserted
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
    # Over each SRAM only met5 is free (its obstructions cover met1 to
    # met4), between the grid's straps, and a route planned across a macro
    # has nowhere to leave it but met5: revision A's shorts to the straps in
    # runs 021 and 022 all lay over u_buffer[2]'s SRAM (run record 022,
    # section 6). Half of met5's room over the macros is kept back, so that
    # fewer routes are planned across them. On run 021's tree of revision A
    # the global route with this setting ended without overflow after 30
    # iterations at 6,397,969 um, against 6,413,467 um in run 021.
    foreach inst [::tmu::srams] {
        set box [$inst getBBox]
        set_global_routing_region_adjustment \
            [list [::tmu::microns [$box xMin]] [::tmu::microns [$box yMin]] \
                  [::tmu::microns [$box xMax]] [::tmu::microns [$box yMax]]] \
            -layer met5 -adjustment 0.5
    }

    # The ungated trees (the clock ports, clk_regs and aclk trees) keep the
    # tree's non-default rule (double spacing) through routing. The gated
    # subtrees lose it: the tree builder gives each gate's output net and
    # the root net below it the rule (294 nets in run 027's revision B, one
    # to four loads each, all inside their units), and in run 027 the
    # global router, left with overflow in the z-channels after its
    # iterations, took the rule off such nets one at a time, each time
    # followed by 30 more iterations (GRT-0273 on 10 nets of revision B and
    # 6 of A by the time the session ended, neither route ending). Runs 006
    # to 011 had taken the rule off every clock net for the same loop.
    set ndr_kept 0
    set ndr_removed 0
    foreach net [[::tmu::block] getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {$name in {clk aclk clk_regs} || [string match clknet_*_clk_regs $name]
            || [string match clknet_*_aclk $name]} {
            incr ndr_kept
        } else {
            $net setNonDefaultRule NULL
            incr ndr_removed
        }
    }
    utl::report "Non-default rule kept on $ndr_kept nets of the ungated trees, taken off $ndr_removed nets of the gated subtrees"
} else {
    # The flow's last timing repair comes before its last incremental
    # routes: those of the repaired nets themselves, and the antenna rounds'
    # jumpers and diodes. The flow times none of them. In run 019 the worst
    # setup paths at sign-off crossed nets made by that repair and routed up
    # to six times their pins' spread (run record 019). One more repair
    # round on the routes as they stand (slew, capacitance and fanout, then
    # setup and hold), with its own incremental route, and the slack before
    # and after it in the log.
    proc ::tmu::report_route_timing {label} {
        estimate_parasitics -global_routing
        utl::report "tmu: global route $label:"
        report_worst_slack -max -digits 3
        report_tns -digits 1
        report_worst_slack -min -digits 3
    }
    ::tmu::report_route_timing "before the last repair"
    # The routes as the flow left them, for reading the antenna rounds'
    # effect on the worst paths
    write_db [file join $::env(RESULTS_DIR) 5_1_grt_before_last_repair.odb]

    # Every net is routed again from scratch, with the stage's own settings.
    # The flow's incremental routes after its repairs and antenna rounds
    # detour the nets they route: on run 029's revision B they took the
    # stage from -1.741 ns after its setup repair to -4.773 ns (TNS
    # -1,558.6 ns), and a fresh route of the same database read -1.480 ns
    # (TNS -403.3 ns) without overflow (run record 029, section 4).
    proc ::tmu::fresh_route {label} {
        global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
            -congestion_report_file [file join $::env(REPORTS_DIR) congestion_fresh_$label.rpt]
        ::tmu::report_route_timing "after a fresh route ($label)"
    }
    ::tmu::fresh_route before_last_repair
    # The same sequence as the flow's own repair on global routes: each
    # repair with no incremental route open (the estimator reroutes the
    # nets it changes), then the legalization inside an incremental route.
    # With an incremental route opened ahead of repair_design, run 021's
    # first attempt at this round repaired 2,000 of 88,564 nets in 18
    # minutes and was stopped.
    foreach step {repair_design_helper repair_timing_helper} {
        # A failed repair leaves the routes as they stand: the stage goes
        # on and says so.
        if {[catch {$step} message]} {
            utl::warn FLW 9001 "tmu: $step in the last repair on global routes stopped: $message"
        }
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental -allow_congestion \
            -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_last_$step.rpt]
        estimate_parasitics -global_routing
    }
    ::tmu::report_route_timing "after the last repair"

    # The antenna rounds once more, on the nets that the last repair made
    # or changed: the flow's rounds before it had left 5 nets in run 023's
    # global routes, the last repair 177 (A) and 201 (B), and sign-off read
    # 419 nets in B's routed database, mostly met3 side-area ratios on such
    # nets. The same rounds as the flow's (jumpers, then this flow's diodes
    # and buffers, each round rerouted incrementally), then the slack again.
    # In run 014 a repair in this hook, on a route with overflow, had left
    # the database without global routes; here the routes are complete, and
    # detailed routing takes its guides from the database, not from the
    # guide file that the flow writes before this hook.
    check_antennas -report_file [file join $::env(REPORTS_DIR) grt_antennas_before_last.log]
    set placed [repair_antennas]
    utl::report "tmu: antenna rounds after the last repair: $placed cells"
    ::tmu::report_route_timing "after the last antenna rounds"

    # A closing repair_design on the routes as they stand (slew and
    # capacitance), its buffers routed incrementally. In run 024 the last
    # repair's own reroute took revision A from -0.833 ns (its estimate) to
    # -6.685 ns (TNS -1,778 ns): its worst path ran through an o211ai_1 and
    # a nand2_1 that drove 88 and 80 fF of rerouted wire at 2.9 and 1.6 ns
    # of slew. In run 025's global routes this step took revision A from
    # -5.300 to -3.027 ns and revision B from -3.382 to -2.859 ns. A setup
    # repair by sizing alone after it, legalized inside an incremental
    # route, gave A back 0.7 ns (-3.770 ns) and took B to -11.236 ns (TNS
    # -2,788 ns) after its reroute, and is not run (run record 024,
    # section 7).
    if {[catch {repair_design_helper} message]} {
        utl::warn FLW 9003 "tmu: repair_design in the closing repair stopped: $message"
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion \
        -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_closing_design.rpt]
    ::tmu::report_route_timing "after the closing repair_design"
    ::tmu::fresh_route closing
    check_antennas -report_file [file join $::env(REPORTS_DIR) grt_antennas.log]
}

global_connect
