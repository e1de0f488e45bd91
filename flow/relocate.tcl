# ============================================================================
# relocate.tcl  Launch registers moved beside the logic they drive
# ============================================================================

# The walk loop's worst paths in run 021 began at registers at the end of
# the event control's delay lines (walk_last, walk_tag: line_last and
# line_tag at stage WALK_DELAY; Suva-TMU specification, section 4, "The
# window walk"), which the placer left beside the rest of their line at the
# west end, near the links, while what they drive lies in the three
# z-channels, over a millimetre east: sign-off read -1.94 ns (A) from
# walk_last at x 32 um. The logic ahead of such a register has time to
# spare, so the register can stand beside its loads and let that slack
# carry the distance. The placer's wire length is nearly the same either
# way, and the paths into the register carry no timing weight, so it does
# not move it by itself.
#
# A register is moved when its outputs have less than SLACK_NS of slack,
# the slack at its data input is over INPUT_SLACK_NS, and the centre
# of the pins that its outputs drive lies more than MIN_MOVE_UM away. It
# goes to that centre; only the moved registers are legalized, every other
# placed cell is locked meanwhile. Returns the number moved.

source [file join [file dirname [info script]] setup.tcl]

# Sink pins behind an instance's outputs, through plain buffers, and the
# names of those buffers
proc ::tmu::driven_leaves {inst} {
    set leaves {}
    set buffers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
            if {[$sink getInst] eq $inst || [$sink isOutputSignal]} continue
            set load [$sink getInst]
            if {[regexp {^sky130_fd_sc_hd__buf_[0-9]+$} [[$load getMaster] getName]]
                && ![$load isDoNotTouch] && [$load getPlacementStatus] eq "PLACED"} {
                lassign [::tmu::driven_leaves $load] more inner
                lappend leaves {*}$more
                lappend buffers [$load getName] {*}$inner
            } else {
                lappend leaves $sink
            }
        }
    }
    return [list $leaves $buffers]
}

proc ::tmu::relocate_launch_registers {slack_ns input_slack_ns min_move_um} {
    set block [::tmu::block]
    estimate_parasitics -placement
    # Each register's worst slack at its outputs
    set starts [dict create]
    foreach cell [all_registers -cells] {
        set worst ""
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack eq "" || ![string is double -strict $slack]} continue
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst ne "" && $worst < $slack_ns} {
            # The cell itself is kept: findInst misses names with bus
            # indices (walk_tag[0]), whose database names are escaped.
            dict set starts [get_full_name $cell] $worst
            dict set cells [get_full_name $cell] $cell
        }
    }
    set moves {}
    dict for {name slack} $starts {
        set inst [sta::sta_to_db_inst [dict get $cells $name]]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        # Registers only: flip-flops of the cell library
        if {![string match sky130_fd_sc_hd__*df* $master]} continue
        if {[$inst getPlacementStatus] ni {PLACED}} continue
        set d_pin [get_pins -quiet $name/D]
        if {$d_pin eq ""} continue
        set d_slack [get_property $d_pin slack_max]
        if {$d_slack eq "" || ![string is double -strict $d_slack] || $d_slack <= $input_slack_ns} continue
        # The pins driven, through the repair's buffers: those buffers were
        # placed for the register's old place and are taken out, so that
        # repair_design buffers the nets again from the new one.
        lassign [::tmu::driven_leaves $inst] leaves buffers
        set sum_x 0
        set sum_y 0
        set count 0
        foreach sink $leaves {
            lassign [$sink getAvgXY] found x y
            if {!$found} continue
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count == 0} continue
        set cx [expr {$sum_x / $count}]
        set cy [expr {$sum_y / $count}]
        set box [$inst getBBox]
        set ox [expr {([$box xMin] + [$box xMax]) / 2}]
        set oy [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [::tmu::microns [expr {abs($cx - $ox) + abs($cy - $oy)}]]
        if {$distance <= $min_move_um} continue
        lappend moves [list $inst $cx $cy $distance $slack $d_slack $buffers]
    }
    if {![llength $moves]} {
        utl::report "tmu: relocate: no launch register to move ([dict size $starts] start points under $slack_ns ns)"
        return 0
    }
    set moved {}
    set removed {}
    foreach move $moves {
        lassign $move inst cx cy distance slack d_slack buffers
        lappend removed {*}$buffers
        set box [$inst getBBox]
        $inst setLocation [expr {$cx - ([$box xMax] - [$box xMin]) / 2}] [expr {$cy - ([$box yMax] - [$box yMin]) / 2}]
        dict set moved [$inst getName] 1
        utl::report [format "tmu: relocate %s: %.0f um towards its loads (path slack %.3f ns, data input slack %.3f ns, %d buffers taken out)" \
                         [$inst getName] $distance $slack $d_slack [llength $buffers]]
    }
    # remove_buffers with no argument would strip every buffer, the clock
    # tree's too: only named ones, and only when there are some.
    set removed [lsort -unique $removed]
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {600 600}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    estimate_parasitics -placement
    # The tree stage's hook runs before the flow bars its cells
    # (set_dont_use comes after PRE_CTS_TCL in the flow's cts.tcl): without
    # this, repair_design picked the platform's probe cells, whose met5
    # shapes shorted revision B's straps in run 023 (routing, lvs, grid).
    if {![info exists ::env(DONT_USE_CELLS)] || $::env(DONT_USE_CELLS) eq ""} {
        error "relocate: DONT_USE_CELLS is not set"
    }
    set_dont_use $::env(DONT_USE_CELLS)
    repair_design
    detailed_placement -max_displacement {600 600}
    estimate_parasitics -placement
    utl::report "tmu: relocate: [llength $moves] launch registers moved ([dict size $starts] start points under $slack_ns ns)"
    return [llength $moves]
}
