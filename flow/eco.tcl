# ============================================================================
# eco.tcl  ECO on the routed database, at the start of the finish stage
# ============================================================================

# Sourced after the density-fill step (POST_DENSITY_FILL_TCL), which has
# loaded 5_route.odb and copied it to 6_1_fill.odb unchanged. This script
# mends what detailed routing left, on the routed database, and writes the
# result over 6_1_fill.odb, from which the final report and the GDS are made.
#
# Each round (ECO_ROUNDS of them, drt.mk):
#
# 1. Parasitics extracted from the routes as they stand, with the kit's
#    rules of each corner's extreme, in a session of its own.
# 2. Repairs, only where the extracted routes show a miss: repair_design
#    (slew, capacitance, fanout), then setup and hold (the flow's
#    repair_timing_helper). In the first round also the antenna pins that
#    check_antennas marks (a diode of this flow beside the gate, or on a
#    net that holds one already a buffer; diodes.tcl), and the signal nets
#    that the route stage's violation report names. In every round, a clock
#    buffer beside the register clock pins whose slew is over the bound.
# 3. Only new and resized cells move: every other cell is LOCKED while
#    detailed_placement legalizes them.
# 4. Only the nets whose pins changed or moved, and the nets of step 2's
#    violation report, lose their wires: inside an incremental global
#    route, opened after the repairs, they are made anew, so that the
#    router gives them new guides while every other net keeps its guides
#    and its wires. The detailed route then routes the unrouted nets among
#    the kept wires.
#
# A last antenna round on the rerouted nets follows, then the fill.
#
# History: until run 021 this stage ran a full global route of the whole
# database for each reroute. That route treats the kept wires as
# obstacles, left 308 overflow on the rerouted nets and gave new guides to
# every net: run 018's ECO of revision A read setup -3.223 ns before its
# repair and -6.783 ns after the reroute, whose detailed route began at
# 33,111 violations (run record 018, section 4). The incremental route here
# follows 'signoff help closing' (ECOs). The incremental route had stopped
# run 017's repair on GRT-0183 (heap underflow) in a clock net; that fault
# follows the clock tree's non-default rules, so they are taken off while
# the incremental route is open and put back before the detailed route, so
# that the kept clock wires keep their double spacing against the new ones.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]

::tmu::pad_tie_cells
set block [ord::get_db_block]
if {![info exists ::env(ECO_ROUNDS)]} {
    error "ECO: ECO_ROUNDS is not set (drt.mk)"
}
set ::tmu::eco_rounds $::env(ECO_ROUNDS)
# The ECO's edits (drt.mk): antennas (both antenna rounds), clock_leaves,
# design (repair_design) and timing (setup and hold)
if {![info exists ::env(ECO_STEPS)]} {
    error "ECO: ECO_STEPS is not set (drt.mk)"
}
set ::tmu::eco_steps $::env(ECO_STEPS)
# The cells that the flow never uses (the platform's list: probe cells,
# whose metal shapes reach every layer, and the lpflow cells) are barred
# here too. The finish stage's environment does not hold DONT_USE_CELLS,
# and run 022's repair in revision A resized rebuffer30739 to
# sky130_fd_sc_hd__probec_p_8, which sign-off's lvs then read as a short
# and an open.
if {![info exists ::env(ECO_DONT_USE_CELLS)] || [llength $::env(ECO_DONT_USE_CELLS)] == 0} {
    error "ECO: ECO_DONT_USE_CELLS is not set (drt.mk)"
}
set_dont_use $::env(ECO_DONT_USE_CELLS)
foreach step $::tmu::eco_steps {
    if {$step ni {antennas clock_leaves design timing hold}} {
        error "ECO: unknown step '$step' in ECO_STEPS"
    }
}
if {"hold" in $::tmu::eco_steps && "timing" in $::tmu::eco_steps} {
    error "ECO: the steps hold and timing exclude each other (timing repairs hold too)"
}
if {"hold" in $::tmu::eco_steps} {
    foreach name {ECO_HOLD_MARGIN} {
        if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
            error "ECO: $name is not set to a number (eco.mk)"
        }
    }
}
if {![string is integer -strict $::tmu::eco_rounds] || $::tmu::eco_rounds < 1} {
    error "ECO_ROUNDS must be a positive integer, not '$::tmu::eco_rounds'"
}

# The layer reserves of the global route stage (route.tcl), set again so
# that the guides of the rerouted nets keep the same room on met1 and met2
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
set_global_routing_layer_adjustment met5 0.0

proc ::tmu::eco_detailed_route {tag} {
    set args [list -output_drc [file join $::env(REPORTS_DIR) eco_$tag.drc.rpt] -verbose 1]
    append_env_var args OR_SEED -or_seed 1
    append_env_var args OR_K -or_k 1
    append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    log_cmd detailed_route {*}$args
    set left [detailed_route_num_drvs]
    utl::report "ECO detailed route ($tag): $left violations left"
    return $left
}

# The repair estimates the nets it changes from the source that
# estimate_parasitics last set; without one it falls back to wire-load
# models (EST-0027 in run 015's ECO, whose timing repair then started from
# -4.49 ns on extracted and wire-load values mixed, after the extraction's
# -8.55 ns). Placement estimates are set first as that source, and the
# extracted parasitics are then read over them.
#
# The extraction runs in a session of its own on a written copy of the
# database. Extraction reorders every net's wire in the database it reads:
# in run 017's ECO of revision A, net _044862_ came out of extract_parasitics
# with its corner at (52.21, 882.13) dropped, and the ECO's detailed route
# then stopped on 36 such nets (DRT-1010, unsupported non-orthogonal wire).
# The wires of this session are left as the detailed router wrote them.
#
# Each analysis corner gets the kit's extraction rules of its own extreme
# (the slow corner the maximum rules, the fast corner the minimum) and the
# kit's resistance per cut. Run 017's ECO extracted with the platform's
# rcx_patterns.rules (the platform's RCX_RULES, which overrides the one in
# flow/config.mk at this stage) and read setup -2.011 ns where sign-off read
# -3.22 ns on the same routes.
set ::tmu::eco_rules [dict create \
    slow [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.max.calibre] \
    fast [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.min.calibre]]
set ::tmu::eco_cut_ohms [dict create mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38]
dict for {corner rules} $::tmu::eco_rules {
    if {![file readable $rules]} {
        error "ECO: no extraction rules for corner $corner at $rules"
    }
}

proc ::tmu::eco_extract {tag} {
    estimate_parasitics -placement
    set odb [file join $::env(RESULTS_DIR) eco_$tag.odb]
    write_db $odb
    set exe openroad
    if {[info exists ::env(OPENROAD_EXE)] && $::env(OPENROAD_EXE) ne ""} {
        set exe $::env(OPENROAD_EXE)
    }
    dict for {corner rules} $::tmu::eco_rules {
        set spef [file join $::env(RESULTS_DIR) eco_${tag}_$corner.spef]
        set tcl  [file join $::env(RESULTS_DIR) eco_${tag}_$corner.extract.tcl]
        set log  [file join $::env(LOG_DIR) eco_${tag}_$corner.extract.log]
        file delete -force $spef
        set channel [open $tcl w]
        puts $channel "# Written by flow/eco.tcl: extraction of the ECO's database ($tag) for corner $corner"
        puts $channel [list read_db $odb]
        puts $channel "set tech \[ord::get_db_tech\]"
        dict for {cut ohms} $::tmu::eco_cut_ohms {
            puts $channel "\[\$tech findLayer $cut\] setResistance $ohms"
        }
        puts $channel "define_process_corner -ext_model_index 0 X"
        puts $channel [list extract_parasitics -ext_model_file $rules]
        puts $channel [list write_spef $spef]
        close $channel
        if {[catch {exec $exe -exit -no_init -threads $::env(NUM_CORES) $tcl >& $log} result]} {
            error "ECO extraction ($tag, $corner) failed, see $log: $result"
        }
        if {![file exists $spef]} {
            error "ECO extraction ($tag, $corner) wrote no SPEF, see $log"
        }
        read_spef -corner $corner $spef
    }
    file delete -force $odb
}

proc ::tmu::eco_timing {label} {
    set figures [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    utl::report [format "ECO %s: setup WNS %.3f ns (TNS %.1f ns), hold WNS %.3f ns, %d slew and %d capacitance misses" \
        $label {*}$figures]
    return $figures
}

# The fill cells of the route stage, named from the database: the finish
# stage's environment does not hold FILL_CELLS (the flow gives it to the
# route stage only), which stopped run 018's ECO of revision A at its last
# step, after both rounds of rerouting.
# A run resumed from a round's checkpoint (flow/eco_resume.tcl) has set
# ::tmu::eco_resume_round, the first round still to do, and the fill cells.
if {![info exists ::tmu::eco_resume_round]} {
    set ::tmu::eco_resume_round 1
    set ::tmu::fill_masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $::tmu::fill_masters} {
            lappend ::tmu::fill_masters [$master getName]
        }
    }
    remove_fillers
}
if {[llength $::tmu::fill_masters] == 0} {
    error "ECO: the routed database holds no fill cells"
}
utl::report "ECO fill cells: [lsort $::tmu::fill_masters]; $::tmu::eco_rounds rounds from round $::tmu::eco_resume_round; steps: $::tmu::eco_steps"

set_propagated_clock [all_clocks]

# Instances (master, place) and net pins, before a round's edits
proc ::tmu::eco_snapshot {} {
    set insts [dict create]
    foreach inst [[::tmu::block] getInsts] {
        dict set insts [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    }
    set nets [dict create]
    foreach net [[::tmu::block] getNets] {
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    }
    return [list $insts $nets]
}

# Nets whose pins changed or moved since the snapshot, or whose cells took
# another master (their pin shapes change with it), and the named nets,
# lose their wires and are made anew with the same name, type and pins;
# returns their names. Called inside an incremental global route: the
# router routes the nets made while it is open. A net that the repairs
# made before the route was opened is otherwise unknown to it and gets no
# guide (a probe on run 021's routed database of revision B: a new
# buffer's output net got none, and after being made anew it got seven).
proc ::tmu::eco_unroute_changed {snapshot {named {}}} {
    lassign $snapshot before nets_before
    set block [::tmu::block]
    set changed {}
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
        set moved [expr {$name in $named || ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        if {!$moved} {
            foreach iterm [$net getITerms] {
                set inst_name [[$iterm getInst] getName]
                if {![dict exists $before $inst_name]
                    || [lindex [dict get $before $inst_name] 1] ne [[$iterm getInst] getLocation]
                    || [lindex [dict get $before $inst_name] 0] ne [[$iterm getInst] getMaster]} {
                    set moved 1
                    break
                }
            }
        }
        if {$moved && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend changed $net
        }
    }
    foreach net $changed {
        set name   [$net getName]
        set type   [$net getSigType]
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach iterm $iterms { $iterm disconnect }
        foreach bterm $bterms { $bterm disconnect }
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType $type
        foreach iterm $iterms { $iterm connect $net }
        foreach bterm $bterms { $bterm connect $net }
        lappend names $name
    }
    return $names
}

# Every net of the list holds a global-route guide after the incremental
# route; returns the count of those that hold none
proc ::tmu::eco_unguided {names} {
    set missing 0
    foreach name $names {
        set net [[::tmu::block] findNet $name]
        if {$net eq "NULL" || [llength [$net getGuides]] == 0} {
            incr missing
        }
    }
    return $missing
}

# Legalizes the new and resized cells with every other placed cell locked
proc ::tmu::eco_place {snapshot} {
    set before [lindex $snapshot 0]
    set unchanged {}
    foreach inst [[::tmu::block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement -max_displacement {600 600}
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
}

# Cells new, resized and moved since the snapshot
proc ::tmu::eco_changes {snapshot} {
    set before [lindex $snapshot 0]
    set new 0
    set resized 0
    set moved 0
    foreach inst [[::tmu::block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr new
            continue
        }
        lassign [dict get $before $name] master location
        if {$master ne [$inst getMaster]} { incr resized }
        if {$location ne [$inst getLocation]} { incr moved }
    }
    return [list $new $resized $moved]
}

# Every placed cell locked; returns them
proc ::tmu::eco_lock {} {
    set locked {}
    foreach inst [[::tmu::block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# A delay cell at each hold endpoint still under the margin, between the pin
# and its net, where the endpoint's setup slack exceeds setup_floor (ns);
# returns the count. Endpoints that it leaves are reported by name.
proc ::tmu::eco_mend_hold {margin cell setup_floor} {
    # Path ends are gone once another timing query runs: the endpoints are
    # gathered first.
    set items {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        lappend items [list [get_property $end endpoint] [get_property $end slack]]
    }
    set mended 0
    foreach item $items {
        lassign $item pin hold
        set name [get_full_name $pin]
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < $setup_floor} {
            utl::warn FLW 9002 [format "ECO: hold endpoint %s (%.3f ns) left: setup slack %s ns" $name $hold $setup]
            continue
        }
        set net [get_nets -of_objects $pin]
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        insert_buffer -buffer_cell $cell -net $net -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name tmu_hold_delay -net_name tmu_hold_net
        incr mended
    }
    return $mended
}

# The clock tree's non-default rules are off while an incremental global
# route is open (GRT-0183 in run 017) and on again before detailed routing
proc ::tmu::eco_ndr_off {} {
    variable eco_ndr [dict create]
    foreach net [[::tmu::block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            dict set eco_ndr [$net getName] $rule
            $net setNonDefaultRule NULL
        }
    }
    utl::report "ECO: non-default rule off [dict size $eco_ndr] nets during the incremental global route"
}
proc ::tmu::eco_ndr_on {} {
    variable eco_ndr
    dict for {name rule} $eco_ndr {
        set net [[::tmu::block] findNet $name]
        if {$net eq "NULL"} {
            error "ECO: net $name of a non-default rule has gone"
        }
        $net setNonDefaultRule $rule
    }
}

# Signal nets that the route stage's violation report names (revision A of
# run 021: two shorts of one net to the met5 straps)
proc ::tmu::route_violation_nets {} {
    set report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
    if {![file readable $report]} {
        error "ECO: no violation report of the route stage at $report"
    }
    set names {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
            # The report spells names as the database does, with the
            # brackets of flattened hierarchy escaped.
            set net [[::tmu::block] findNet $name]
            if {$net eq "NULL"} {
                error "ECO: the route stage's violation report names net $name, which is not in the database"
            }
            if {[$net getSigType] ni {POWER GROUND}} {
                lappend names $name
            }
        }
    }
    close $channel
    return [lsort -unique $names]
}

# Register clock pins whose slew at the slow corner is over the bound get a
# clock buffer of their own, beside them: sign-off's clocks check holds
# every register clock pin to 150 ps at the typical corner, and run 021
# read up to 863 ps (A, 188 pins on 31 nets) and 332 ps (B), mostly at the
# far registers of queue-slot gates, whose tree buffers drive up to 384 fF
# across a queue's spread. The worst of those pins read 1.252 ns at the
# slow corner (a ratio of 1.45), so 150 ps at the typical corner stands
# near 0.22 ns at the slow one; the bound is that of the global-route stage,
# 0.17 ns since run 025 (route.tcl, where its derivation stands). Each net's
# pins over the bound are gathered in groups no more than 100 um across
# (Manhattan from the group's first pin), and each group gets one
# clkbuf_8 at its pins' mean place. Returns the buffers inserted.
set ::tmu::eco_clock_slew_ns 0.17
proc ::tmu::eco_clock_leaves {} {
    return [::tmu::split_clock_leaves $::tmu::eco_clock_slew_ns sky130_fd_sc_hd__clkbuf_8 100 tmu_clock_leaf]
}

# ----------------------------------------------------------------------------
# Rounds of repair and reroute
# ----------------------------------------------------------------------------

set violation_nets [::tmu::route_violation_nets]
utl::report "ECO: [llength $violation_nets] signal nets named by the route stage's violation report: [join $violation_nets {, }]"

for {set round $::tmu::eco_resume_round} {$round <= $::tmu::eco_rounds} {incr round} {
    ::tmu::eco_extract round$round
    lassign [::tmu::eco_timing "round $round before repair"] setup_wns setup_tns hold_wns slew_misses cap_misses

    set snapshot [::tmu::eco_snapshot]
    set changed 0
    set named {}
    if {$round == 1} {
        set named $violation_nets
        incr changed [llength $named]
    }
    if {$round == 1 && "antennas" in $::tmu::eco_steps} {
        set report [file join $::env(REPORTS_DIR) eco_antennas_round1.log]
        check_antennas -report_file $report
        set antenna_cells [::tmu::repair_antenna_pins $report]
        utl::report "ECO antenna round 1: $antenna_cells cells"
        incr changed $antenna_cells
    }
    if {"clock_leaves" in $::tmu::eco_steps} {
        incr changed [::tmu::eco_clock_leaves]
    }
    if {"design" in $::tmu::eco_steps && ($slew_misses > 0 || $cap_misses > 0)} {
        repair_design
        incr changed
    }
    if {"timing" in $::tmu::eco_steps && ($setup_wns < 0 || $hold_wns < 0)} {
        # Run 015's ECO stayed on one endpoint from its 120th move to its
        # 3,000th; the bound keeps the stage's time.
        repair_timing_helper -max_iterations 3000
        incr changed
    }
    # Hold alone: a delay cell at each missing endpoint's pin, so that the
    # cell loads that pin only and the reroute takes one short net each
    # ('signoff help closing', ECOs). The resizer's hold repair, used here
    # until run 026, may buffer a driver's whole net instead: in revision
    # A of run 026 it put a dlygate4sd3_1 at the crossbar's stream[43],
    # which drove 321 fF after the reroute and set setup from -1.447 to
    # -3.288 ns. Every placed cell is locked meanwhile, since legalization
    # otherwise took every cell of the design (run 023's first trial
    # rerouted 831 nets for 6 hold buffers). A second and third pass take
    # the endpoints that one cell did not lift over the margin.
    if {"hold" in $::tmu::eco_steps && $hold_wns < $::env(ECO_HOLD_MARGIN)} {
        set locked [::tmu::eco_lock]
        set mended 0
        for {set pass 1} {$pass <= 3} {incr pass} {
            set count [::tmu::eco_mend_hold $::env(ECO_HOLD_MARGIN) sky130_fd_sc_hd__dlygate4sd3_1 2.0]
            utl::report "ECO round $round, hold pass $pass: $count endpoints mended with a delay cell"
            if {!$count} break
            incr mended $count
        }
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        if {$mended} {
            incr changed
        }
    }
    if {!$changed} {
        utl::report "ECO round $round: nothing to repair"
        break
    }
    ::tmu::eco_timing "round $round after repair (estimates on the changed nets)"
    ::tmu::eco_place $snapshot
    # The repairs run with no incremental global route open: with one open,
    # repair_timing stopped on GRT-0703 in the first version of this stage
    # (revision B, run 022).
    ::tmu::eco_ndr_off
    global_route -start_incremental
    lassign [::tmu::eco_changes $snapshot] new_cells resized_cells moved_cells
    utl::report "ECO round $round: $new_cells new cells, $resized_cells resized, $moved_cells moved"
    set rerouted [::tmu::eco_unroute_changed $snapshot $named]
    utl::report "ECO round $round: rerouting [llength $rerouted] nets"
    global_route -end_incremental -allow_congestion \
        -congestion_report_file [file join $::env(REPORTS_DIR) eco_round$round.congestion.rpt]
    utl::report "ECO round $round: [::tmu::eco_unguided $rerouted] rerouted nets without a guide"
    ::tmu::eco_ndr_on
    ::tmu::eco_detailed_route round$round
    # Kept so that a fault in a later step does not lose the round
    orfs_write_db [file join $::env(RESULTS_DIR) 6_1_eco_round$round.odb]
}

# ----------------------------------------------------------------------------
# Last antenna round on the rerouted nets
# ----------------------------------------------------------------------------

if {"antennas" in $::tmu::eco_steps} {
    set report [file join $::env(REPORTS_DIR) eco_antennas_last.log]
    check_antennas -report_file $report
    set snapshot [::tmu::eco_snapshot]
    set placed [::tmu::repair_antenna_pins $report]
    utl::report "ECO last antenna round: $placed cells"
    if {$placed > 0} {
        ::tmu::eco_ndr_off
        global_route -start_incremental
        set rerouted [::tmu::eco_unroute_changed $snapshot]
        utl::report "ECO last antenna round: rerouting [llength $rerouted] nets"
        global_route -end_incremental -allow_congestion \
            -congestion_report_file [file join $::env(REPORTS_DIR) eco_antennas.congestion.rpt]
        utl::report "ECO last antenna round: [::tmu::eco_unguided $rerouted] rerouted nets without a guide"
        ::tmu::eco_ndr_on
        ::tmu::eco_detailed_route antennas
        orfs_write_db [file join $::env(RESULTS_DIR) 6_1_eco_antennas.odb]
    }
}
check_antennas -report_file [file join $::env(REPORTS_DIR) eco_antennas.log]

# The timing that the ECO leaves, on its own extraction
::tmu::eco_extract final
::tmu::eco_timing "final"

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------

filler_placement $::tmu::fill_masters
global_connect
if {![design_is_routed]} {
    error "ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
