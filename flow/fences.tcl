# ============================================================================
# fences.tcl  Z-channel queues placed as blocks by detector layer
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

namespace eval ::tmu {
    # Density of a queue block, equal to the placer's target
    variable fence_density 0.50
}

# ----------------------------------------------------------------------------
# Queue blocks
# ----------------------------------------------------------------------------

# The queues of one detector layer in all three z-channels take the same
# tracklets from the crossbar and hand their heads to the same layer of the
# match unit. Left free, the placer spreads every queue over the whole band
# (run record 008). Each layer's queues are therefore placed as one block in
# the half of the band beside that layer's buffer, and held there while the
# rest of the logic is placed around them. The placer's own fences are not
# used: with the macros in the core, it computed a negative target density
# for every fence and its wire length grew fifteenfold (run record 010).
proc ::tmu::queue_cells {k} {
    set members {}
    foreach inst [[block] getInsts] {
        set name [plain_name [$inst getName]]
        if {[regexp {^u_tracklet_path\.g_channel\[\d\]\.u_zchannel\.g_layer\[(\d)\]\.u_queue\.} $name -> index]
            && $index == $k} {
            lappend members $inst
        }
    }
    return $members
}

proc ::tmu::queue_box {layer area} {
    variable fence_density
    set site [[lindex [[block] getRows] 0] getSite]
    set site_width [microns [$site getWidth]]
    set row_height [microns [$site getHeight]]

    set column [expr {$layer % 3}]
    set band_low  [lindex [halo_box [sram u_buffer\[$column\]]] 3]
    set band_high [lindex [halo_box [sram u_buffer\[[expr {$column + 3}]\]]] 1]
    set middle    [expr {($band_low + $band_high) / 2.0}]
    if {$layer < 3} {
        set y_low  [snap_up $band_low $row_height]
        set y_high [snap_down $middle $row_height]
    } else {
        set y_low  [snap_up $middle $row_height]
        set y_high [snap_down $band_high $row_height]
    }

    set width  [expr {$area / $fence_density / ($y_high - $y_low)}]
    set box    [[sram u_buffer\[$layer\]] getBBox]
    set center [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
    set x_low  [snap_down [expr {$center - $width / 2.0}] $site_width]
    set x_high [snap_up [expr {$center + $width / 2.0}] $site_width]
    return [list $x_low $y_low $x_high $y_high]
}

# Pack cells into the rows of a box at an even spacing, in the order of
# their present y and x, so that neighbours in the first rough placement stay
# neighbours. The cells must not overlap, or the placer diverges.
proc ::tmu::spread_into_box {insts box} {
    lassign $box x_low y_low x_high y_high
    set site [[lindex [[block] getRows] 0] getSite]
    set site_width [microns [$site getWidth]]
    set row_height [microns [$site getHeight]]
    set rows [expr {int(round(($y_high - $y_low) / $row_height))}]

    set total 0.0
    set by_y {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend by_y [list $y $x $inst]
        set total [expr {$total + [microns [[$inst getMaster] getWidth]]}]
    }
    set row_share [expr {$total / $rows}]

    # Rows filled in order of y
    set row 0
    set filled 0.0
    set members($row) {}
    foreach entry [lsort -integer -index 0 $by_y] {
        lassign $entry y x inst
        set width [microns [[$inst getMaster] getWidth]]
        if {$filled + $width / 2.0 > $row_share * ($row + 1) && $row < $rows - 1} {
            incr row
            set members($row) {}
        }
        lappend members($row) [list $x $inst $width]
        set filled [expr {$filled + $width}]
    }

    # Cells of a row in order of x, with equal gaps
    for {set row 0} {$row < $rows} {incr row} {
        if {![info exists members($row)] || [llength $members($row)] == 0} continue
        set cells [lsort -integer -index 0 $members($row)]
        set used 0.0
        foreach cell $cells {
            set used [expr {$used + [lindex $cell 2]}]
        }
        set gap [expr {max(0.0, ($x_high - $x_low - $used) / [llength $cells])}]
        set y [expr {$y_low + $row * $row_height}]
        set cursor $x_low
        set ideal [expr {$x_low + $gap / 2.0}]
        foreach cell $cells {
            lassign $cell - inst width
            set x [expr {max($cursor, [snap_down $ideal $site_width])}]
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus FIRM
            set cursor [expr {$x + $width}]
            set ideal [expr {$ideal + $width + $gap}]
        }
        if {$cursor > $x_high + 1e-6} {
            error "queue block row at y $y overflows its box by [expr {$cursor - $x_high}] um"
        }
    }
}

proc ::tmu::place_queue_blocks {} {
    for {set k 0} {$k < 5} {incr k} {
        set layer [expr {$k < 2 ? $k : $k + 1}]
        set members [queue_cells $k]
        if {[llength $members] == 0} {
            error "no queue cells of layer $layer"
        }
        set area 0.0
        foreach inst $members {
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        set box [queue_box $layer $area]
        spread_into_box $members $box
        utl::report [format "Queue block of layer %d: %d cells, %.0f um2, box %.2f %.2f %.2f %.2f" \
                         $layer [llength $members] $area {*}$box]
    }
}

# The blocks bind global placement only. Released before legalization, they
# leave repair buffers, clock buffers and later cells free to go where the
# nets need them.
proc ::tmu::release_queue_blocks {} {
    set released 0
    for {set k 0} {$k < 5} {incr k} {
        foreach inst [queue_cells $k] {
            if {[$inst getPlacementStatus] eq "FIRM"} {
                $inst setPlacementStatus PLACED
                incr released
            }
        }
    }
    utl::report "Queue blocks released: $released cells"
    return $released
}

# ----------------------------------------------------------------------------
# Before global placement: tie cell padding, supplies and queue blocks.
# After it: blocks released, scan chains stitched.
# ----------------------------------------------------------------------------

if {![info exists ::tmu::queue_blocks_placed]} {
    source [file join [file dirname [info script]] place.tcl]
    ::tmu::place_queue_blocks
    set ::tmu::queue_blocks_placed 1
} else {
    ::tmu::release_queue_blocks
    unset ::tmu::queue_blocks_placed
    source [file join [file dirname [info script]] scan.tcl]
}
