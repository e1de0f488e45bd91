# ============================================================================
# eco.tcl  ECO on the routed database, at the start of the finish stage
# ============================================================================

# Sourced after the density-fill step (POST_DENSITY_FILL_TCL), which has
# loaded 5_route.odb and copied it to 6_1_fill.odb unchanged. This script
# mends what detailed routing left, on the routed database, and writes the
# result over 6_1_fill.odb, from which the final report and the GDS are made:
#
# 1. Antennas on the detailed routes: a diode of this flow, or on a net
#    that holds one already a buffer, beside each pin that check_antennas
#    marks violated (diodes.tcl).
# 2. Timing and electrical repair, only where the extracted routes show a
#    miss: repair_design and the flow's repair_timing on parasitics
#    extracted with the kit's maximum rules.
# 3. New and resized cells placed with every other cell locked, the nets
#    whose pins changed or moved rerouted, once for both repairs.
# 4. A second antenna round on the new routes, rerouted likewise.
#
# Each round of rerouting is a new global route of the whole database, which
# gives the changed nets their guides, and a detailed route of the whole
# database, which routes the nets that lost their wires. The router's
# incremental route in a session that read its routes from the database
# stopped run 017's repair after detailed routing in revision A
# (GRT-0183, heap underflow during 3D maze routing, after 368 diodes and 66
# buffers had gone in); the full route is the flow's ordinary path and
# takes about 11 minutes.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] diodes.tcl]

::tmu::pad_tie_cells
set block [ord::get_db_block]

# The global route stage's options, read from route.mk: the finish stage's
# environment does not hold GLOBAL_ROUTE_ARGS (the flow erases the other
# stages' variables), which stopped run 017's first ECO of revision A.
set ::tmu::flow_dir [file dirname [file normalize [info script]]]
proc ::tmu::global_route_args {} {
    set channel [open [file join $::tmu::flow_dir route.mk]]
    set text [read $channel]
    close $channel
    if {![regexp -line {^export GLOBAL_ROUTE_ARGS\s*=\s*(.+)$} $text -> args]} {
        error "route.mk holds no GLOBAL_ROUTE_ARGS"
    }
    return [string trim $args]
}

# The layer reserves of the global route stage (route.tcl), set again so
# that the guides of this stage's routes keep the same room on met1 and met2
proc ::tmu::eco_global_route {tag} {
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.0
    set_global_routing_layer_adjustment met4 0.0
    set_global_routing_layer_adjustment met5 0.0
    set args [concat [list -congestion_report_file [file join $::env(REPORTS_DIR) eco_$tag.congestion.rpt]] \
        [::tmu::global_route_args]]
    if {"-allow_congestion" ni $args} {
        lappend args -allow_congestion
    }
    log_cmd global_route {*}$args
}

proc ::tmu::eco_detailed_route {tag} {
    set args [list -output_drc [file join $::env(REPORTS_DIR) eco_$tag.drc.rpt] -verbose 1]
    append_env_var args OR_SEED -or_seed 1
    append_env_var args OR_K -or_k 1
    append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    log_cmd detailed_route {*}$args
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

# The fill cells of the route stage, named from the database: the finish
# stage's environment does not hold FILL_CELLS (the flow gives it to the
# route stage only), which stopped run 018's ECO of revision A at its last
# step, after both rounds of rerouting.
set ::tmu::fill_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $::tmu::fill_masters} {
        lappend ::tmu::fill_masters [$master getName]
    }
}
if {[llength $::tmu::fill_masters] == 0} {
    error "ECO: the routed database holds no fill cells"
}
utl::report "ECO fill cells: [lsort $::tmu::fill_masters]"

remove_fillers
set_propagated_clock [all_clocks]

# Instances (master, place) and net pins before the repairs
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# Nets whose pins changed or moved since the snapshot, or whose cells took
# another master (their pin shapes change with it), lose their wires;
# returns their count
proc ::tmu::eco_unroute_changed {before nets_before} {
    set rerouted 0
    foreach net [[::tmu::block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
        set moved [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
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
        if {$moved && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    return $rerouted
}

# ----------------------------------------------------------------------------
# 1 Antennas on the detailed routes
# ----------------------------------------------------------------------------

set report [file join $::env(REPORTS_DIR) eco_antennas_round1.log]
check_antennas -report_file $report
set antenna_cells [::tmu::repair_antenna_pins $report]
utl::report "ECO antenna round 1: $antenna_cells cells"

# ----------------------------------------------------------------------------
# 2 Timing and electrical repair
# ----------------------------------------------------------------------------

::tmu::eco_extract before
set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
utl::report [format "ECO before repair: setup WNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance misses" \
    $setup_wns $hold_wns $slew_misses $cap_misses]

set repaired 0
if {$setup_wns < 0 || $hold_wns < 0 || $slew_misses > 0 || $cap_misses > 0} {
    if {$slew_misses > 0 || $cap_misses > 0} {
        repair_design
    }
    # Run 015's ECO stayed on one endpoint from its 120th move to its
    # 3,000th; the bound keeps the stage's time.
    repair_timing_helper -max_iterations 3000
    set repaired 1
} else {
    utl::report "ECO timing repair: nothing to repair"
}

# ----------------------------------------------------------------------------
# 3 Placement and one reroute for both repairs
# ----------------------------------------------------------------------------

if {$repaired || $antenna_cells > 0} {
    # Only new and resized cells move: the others are locked while placing.
    set unchanged {}
    foreach inst [$block getInsts] {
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
    set rerouted [::tmu::eco_unroute_changed $before $nets_before]
    utl::report "ECO repairs: rerouting $rerouted nets"
    ::tmu::eco_global_route repair
    ::tmu::eco_detailed_route repair

    ::tmu::eco_extract after
    utl::report [format "ECO after repair: setup WNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance misses" \
        [sta::worst_slack -max] [sta::worst_slack -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The database after the repairs, kept so that a fault in the second
# antenna round does not lose it
orfs_write_db [file join $::env(RESULTS_DIR) 6_1_eco_repair.odb]

# ----------------------------------------------------------------------------
# 4 Second antenna round
# ----------------------------------------------------------------------------

set report [file join $::env(REPORTS_DIR) eco_antennas_round2.log]
check_antennas -report_file $report
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
set placed [::tmu::repair_antenna_pins $report]
utl::report "ECO antenna round 2: $placed cells"
if {$placed > 0} {
    set rerouted [::tmu::eco_unroute_changed $before $nets_before]
    utl::report "ECO antenna round 2: rerouting $rerouted nets"
    ::tmu::eco_global_route antennas2
    ::tmu::eco_detailed_route antennas2
    # Kept so that a fault in the fill does not lose the second reroute
    orfs_write_db [file join $::env(RESULTS_DIR) 6_1_eco_antennas.odb]
}
check_antennas -report_file [file join $::env(REPORTS_DIR) eco_antennas.log]

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------

filler_placement $::tmu::fill_masters
global_connect
if {![design_is_routed]} {
    error "ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
