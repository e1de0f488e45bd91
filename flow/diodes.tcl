# ============================================================================
# diodes.tcl  Antenna diodes placed by this flow (global and detailed route)
# ============================================================================

# Diodes of the antenna repair (after global routing, after detailed routing
# and in the ECO) stay within 50 um of the gate they protect: the branch to
# the diode then adds at most 50 um to its net, against the hundreds of um
# of upper-layer wire that break the rule. A pin whose diode would stand
# farther is left to the next round or stage, whose antenna check reports
# it again.
set ::tmu::diode_keep_um 50

# Diodes at the given places (net name, x, y in dbu), legalized with a reach
# of 600 um while every other placed cell is locked, so that only they move.
# The flow's own repair legalizes its diodes within 500 sites and 100 rows,
# and beside an SRAM pin on the die-edge side of the south row, or where the
# nearest free sites lie farther, that ends the stage without a database
# (DPL-0036 in runs 009, 014 and 015). Cells named in movable (new cells
# of the caller) are legalized with them. A diode that the legalizer put
# farther than keep_um (Manhattan) from its place is removed again, and its
# net is counted as left: in run 016 the repair after global routing
# legalized 760 diodes, the farthest 1,304 sites (600 um) away, and the
# incremental global route of their nets then stopped the stage on one
# routing edge at over forty times its capacity (GRT-0229). A diode that far
# from its gate adds a wire as long as the one it is meant to relieve.
proc ::tmu::place_diodes {places {movable {}} {keep_um 0}} {
    set block  [block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    if {$master eq "NULL"} {
        error "diode master sky130_fd_sc_hd__diode_2 is not loaded"
    }
    set diodes [dict create]
    set nets [dict create]
    set names {}
    foreach place $places {
        lassign $place net_name x y
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "diode for net $net_name, which is not in the database"
        }
        variable diode_index
        if {![info exists diode_index]} {
            set diode_index 0
            while {[$block findInst "tmu_diode_$diode_index"] ne "NULL"} {
                incr diode_index 1000
            }
        }
        set name "tmu_diode_$diode_index"
        incr diode_index
        set diode [odb::dbInst_create $block $master $name]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        dict set diodes $name 1
        dict set nets $net_name 1
        lappend names $name
    }
    # The nets that got a diode, for a caller that reroutes them
    variable diode_nets [dict keys $nets]
    foreach name $movable {
        dict set diodes $name 1
    }
    if {![dict size $diodes]} {
        return 0
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $diodes [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {600 600}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name [dict keys $diodes] {
        if {![[$block findInst $name] isPlaced]} {
            error "diode $name has no place"
        }
    }
    # Distances from each new diode's place to where it was legalized
    set bins [dict create "under 10 um" 0 "10 to 50 um" 0 "50 to 200 um" 0 "200 um and over" 0]
    set removed 0
    variable diodes_left {}
    foreach place $places name $names {
        lassign $place net_name x y
        set inst [$block findInst $name]
        set location [$inst getLocation]
        set distance [ord::dbu_to_microns [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]]
        if {$distance < 10} {
            dict incr bins "under 10 um"
        } elseif {$distance < 50} {
            dict incr bins "10 to 50 um"
        } elseif {$distance < 200} {
            dict incr bins "50 to 200 um"
        } else {
            dict incr bins "200 um and over"
        }
        if {$keep_um > 0 && $distance > $keep_um} {
            odb::dbInst_destroy $inst
            dict unset diodes $name
            lappend diodes_left $net_name
            incr removed
        }
    }
    utl::report "Diode distances from their places: [join [lmap {bin count} $bins {format "%s %d" $bin $count}] {, }]"
    if {$keep_um > 0} {
        utl::report "Diodes removed as farther than $keep_um um from their places: $removed"
    }
    global_connect
    return [expr {[dict size $diodes] - [llength $movable]}]
}

# Each SRAM input net gets one diode at the legal site nearest its pin before
# global routing. The SRAM views carry a gate area on every input (run-time
# copy of the LEF), so without a diode a net into an SRAM breaks the
# side-area ratio after about 14 um of wire on one layer; the nearest rows of
# the south row's die-edge pins lie in the gaps between the macros, up to
# 260 um away, where the routes from these pins enter the core.
proc ::tmu::macro_pin_diodes {} {
    set places {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set has_diode 0
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                    set has_diode 1
                }
            }
            if {$has_diode} continue
            set box [$iterm getBBox]
            lappend places [list [$net getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    utl::report "Macro pin diodes: [place_diodes $places] placed"
}

# Gate pins that a check_antennas report marks VIOLATED, as net, instance and
# pin names
proc ::tmu::violated_pins {report} {
    set pins {}
    set net ""
    set pin ""
    set ratio ""
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$net eq "" || $pin eq "" || $ratio eq ""
                || ![regexp {Required ratio:\s+([0-9.]+)} $line -> required]} {
                close $channel
                error "unparsed violation in $report: $line"
            }
            set split [string last / $pin]
            set entry [list $net [string range $pin 0 [expr {$split - 1}]] [string range $pin [expr {$split + 1}] end]]
            if {$entry ni $pins} {
                lappend pins $entry
            }
        } elseif {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} {
        }
    }
    close $channel
    return $pins
}

# Whether a net holds a diode already
proc ::tmu::net_has_diode {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            return 1
        }
    }
    return 0
}

# Repair of each gate pin that a check_antennas report marks violated, with
# this flow's cells. A net without a diode gets one beside the pin: the kit's
# rule then allows about seven times the ratio on the metal layers. A net
# that holds a diode and still breaks the rule gets a buffer beside the pin
# instead: each further diode raises the allowed ratio by only about 174
# (400 per um2 of diffusion), and on long met4 and met5 runs into small
# gates the ratio stood at 2.6 to 7.8 times the limit (run 015), which no
# number of diodes closes. A buf_8 takes the long wire on its input, whose
# gate area is 0.7425 um2 against the SRAM's 0.06, and the pin keeps a
# short net of its own with one diode, since an SRAM input breaks the rule
# after about 14 um without one. On run 015's global routes of revision A
# this took the 65 pins left after three rounds of diodes to none. Returns
# the cells inserted; ::tmu::diode_nets lists the nets to reroute.
proc ::tmu::repair_antenna_pins {report} {
    set block [block]
    set diode_places {}
    set buffer_pins {}
    foreach entry [violated_pins $report] {
        lassign $entry net_name inst_name pin_name
        set inst [$block findInst $inst_name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
        set net [$block findNet $net_name]
        if {$iterm eq "NULL" || $net eq "NULL"} {
            error "antenna report names $inst_name/$pin_name on $net_name, which is not in the database"
        }
        if {[net_has_diode $net]} {
            lappend buffer_pins [list $net_name $inst_name $pin_name $iterm]
        } else {
            set box [$iterm getBBox]
            lappend diode_places [list $net_name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }

    # Buffers first, on nets that hold a diode before this round
    set buffers {}
    set reroute {}
    foreach item $buffer_pins {
        lassign $item net_name inst_name pin_name iterm
        set pin [sta::find_pin "$inst_name/$pin_name"]
        set net [sta::find_net $net_name]
        if {$pin in {"" NULL} || $net in {"" NULL}} {
            error "timing graph has no pin $inst_name/$pin_name or net $net_name"
        }
        set box [$iterm getBBox]
        # A clock net gets a clock buffer, whose rise and fall are balanced:
        # run 017's repair put buf_8 cells into three clock nets, the
        # register tree's root among them.
        set cell sky130_fd_sc_hd__buf_8
        if {[[$block findNet $net_name] getSigType] eq "CLOCK"} {
            set cell sky130_fd_sc_hd__clkbuf_8
        }
        insert_buffer -buffer_cell $cell -net $net -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name tmu_antenna_buffer -net_name tmu_antenna_net
        set short [$iterm getNet]
        foreach other [$short getITerms] {
            if {[$other isOutputSignal]} {
                lappend buffers [[$other getInst] getName]
            }
        }
        lappend diode_places [list [$short getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend reroute $net_name
    }
    set diodes [place_diodes $diode_places $buffers $::tmu::diode_keep_um]
    variable diode_nets
    set diode_nets [lsort -unique [concat $diode_nets $reroute]]
    utl::report "Antenna repair: $diodes diodes, [llength $buffers] buffers"
    return [expr {$diodes + [llength $buffers]}]
}
