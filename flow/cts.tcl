# ============================================================================
# cts.tcl  Clock tree with the SRAM clock pins on the register tree
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Leaf nets of the tree, driven by a tree buffer and loaded by registers
proc ::tmu::leaf_nets {} {
    set leaves {}
    foreach net [[block] getNets] {
        set driver NULL
        set registers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getMTerm] getName] in {CLK CLK_N} && [string match sky130_fd_sc_hd__*df* [$master getName]]} {
                incr registers
            }
        }
        if {$driver ne "NULL" && $registers > 0
            && [string match sky130_fd_sc_hd__clkbuf* [[[$driver getInst] getMaster] getName]]} {
            lappend leaves [list $net [$driver getInst]]
        }
    }
    return $leaves
}

# Source of a clock net through the tree's buffers and inverters: the input
# port, or the output pin of the first other cell (a clock gate), with the
# number of inversions on the way. An SRAM must go back onto a leaf of the
# same source; the port alone would also match the leaves behind a gate.
proc ::tmu::clock_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            error "clock path ends on an unconnected pin"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] [expr {$inversions % 2}]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkdlybuf4s[0-9]+|dlygate[0-9a-z]+)_[0-9]+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sky130_fd_sc_hd__(clkinv|inv|clkinvlp)_[0-9]+$} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            return [list pin "[$inst getName]/[[$driver getMTerm] getName]" [expr {$inversions % 2}]]
        }
    }
    error "clock path deeper than 64 cells"
}

# ----------------------------------------------------------------------------
# Root buffers at the clock pins
# ----------------------------------------------------------------------------

# The SDC drives every input with a buf_2, and the tree builder puts its
# roots in the middle of the sinks, so in run 026 the clk port reached them
# over 0.56 pF and 4.2 ns of slew (revision B, sign-off). After the tree,
# each clock port gets a buffer in the nearest row, which drives the tree
# roots instead. It is added after the tree because the tree builder moves
# each clock gate to the middle of its registers only when the gate hangs
# on the clock net without a buffer between.
proc ::tmu::place_clock_root {port master} {
    set block [::tmu::block]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    set root_net [odb::dbNet_create $block ${port}_root]
    $root_net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root_net
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_root]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $root_net

    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc ::tmu::center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Latency balance across the clock gates
# ----------------------------------------------------------------------------
# The tree builder gives the clock gates a tree of their own and brings
# every branch up to the latest one with delay buffers, sized from its own
# estimates. On run 026's placement of revision B these put the queue gates'
# trees about 1 ns later than timing after the tree shows, so seven
# clkbuf_16 (1.7 ns) went ahead of the ungated registers, which then arrived
# 0.8 to 1.0 ns after the queue gates' registers. Without the delay buffers
# the queue gates' registers still arrived 1.7 ns after the ungated ones,
# over the four levels of the gate tree. The delay buffers are therefore
# taken out, every gate takes its clock from the ungated tree at a node of
# matching arrival, and the gates that stay early get a chain of clock
# buffers at their clock input, sized from the measured arrivals, in up to
# four rounds.

# Register and macro clock pins behind a net, through buffers and
# inverters; a clock gate met on the way is returned apart.
proc ::tmu::clock_loads {net} {
    set pins {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkdlybuf4s[0-9]+|dlygate[0-9a-z]+)_[0-9]+$} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lassign [::tmu::clock_loads [$out getNet]] p g
                    lappend pins {*}$p
                    lappend gates {*}$g
                }
            }
        } elseif {[string match sky130_fd_sc_hd__*dlclkp_* $master]} {
            lappend gates $inst
        } elseif {[[$iterm getMTerm] getName] in {CLK CLK_N clk0 clk1}} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return [list $pins $gates]
}

proc ::tmu::mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double -strict $arrival]} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} { return "" }
    return [expr {$sum / $count}]
}

# Takes out the tree builder's delay buffers, each one's loads back onto
# its input net.
proc ::tmu::remove_delay_buffers {prefix} {
    set block [::tmu::block]
    set buffers {}
    foreach inst [$block getInsts] {
        if {[string match ${prefix}* [$inst getName]]} {
            lappend buffers $inst
        }
    }
    foreach inst $buffers {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    puts "tmu: [llength $buffers] delay buffers of the tree builder taken out"
}

# Clock buffers below a net that lead to ungated register or macro clock
# pins, with the number of such pins behind each net
proc ::tmu::ungated_buffers {net} {
    set found {}
    set pins 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__clkbuf_[0-9]+$} $master] && ![string match clkfeed_* [$inst getName]]} {
            set out [$inst getFirstOutput]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
            lassign [::tmu::ungated_buffers [$out getNet]] below count
            if {$count} {
                lappend found $inst {*}$below
                incr pins $count
            }
        } elseif {[[$iterm getMTerm] getName] in {CLK CLK_N clk0 clk1} && ![string match *dlclkp* $master]} {
            incr pins
        }
    }
    return [list $found $pins]
}

# Takes out the buffers and dummy loads that drive nothing any more, back
# along the path that fed them.
proc ::tmu::remove_dead_clock_path {net} {
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            set inst [$iterm getInst]
            set out [$inst getFirstOutput]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} return
            if {![regexp {^sky130_fd_sc_hd__(clkbuf|buf|bufinv|clkinv|clkinvlp|inv)_[0-9]+$} [[$inst getMaster] getName]]} return
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sky130_fd_sc_hd__clkbuf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} return
        foreach iterm $loads {
            odb::dbInst_destroy [$iterm getInst]
        }
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Every clock gate leaves the gate tree and takes its clock, through a
# buffer of its own, from a node of the ungated tree. The node must arrive
# early enough for the gate's registers to come tolerance ahead of the
# ungated registers' mean, allowing feed_ns and feed_ns_per_mm for the new
# buffer and its wire. Of those nodes the one with the least time to spare
# in ns plus distance in mm is taken. Nodes that already feed per_net gates
# are taken only where no other node will do, because crowded nodes slow
# the ungated registers below them. The feed buffer is the first of
# masters, light on the node. A gate more than reach_um from its node gets
# the second of masters beside the feed buffer to drive the wire, since a
# clkbuf_4 over 1.4 mm gave a gate a clock slew of 1.47 ns. A gate still
# late after a round moves on to an earlier node. Early gates are left to
# the balance.
proc ::tmu::hang_gates {port tolerance masters feed_ns feed_ns_per_mm per_net reach_um} {
    set root [[[::tmu::block] findBTerm $port] getNet]
    set moved 0
    for {set round 1} {$round <= 5} {incr round} {
        estimate_parasitics -placement
        lassign [::tmu::clock_loads $root] free gates
        set free_mean [::tmu::mean_arrival $free]
        set taps {}
        foreach inst [lindex [::tmu::ungated_buffers $root] 0] {
            set out [$inst getFirstOutput]
            set arrival [get_property [get_pins "[$inst getName]/[[$out getMTerm] getName]"] arrival_max_rise]
            lappend taps [list [$out getNet] [::tmu::center [$inst getBBox]] $arrival]
        }
        set feeds {}
        foreach inst [[::tmu::block] getInsts] {
            if {[string match clkfeed_* [$inst getName]]} {
                dict incr feeds [[[$inst findITerm A] getNet] getName]
            }
        }
        set late 0
        foreach gate $gates {
            set name [$gate getName]
            lassign [::tmu::clock_loads [[$gate findITerm GCLK] getNet]] pins
            set offset [expr {[::tmu::mean_arrival $pins] - $free_mean}]
            set clk [$gate findITerm CLK]
            set feed [[[$clk getNet] getFirstOutput] getInst]
            set drive NULL
            if {[string match clkdrive_* [$feed getName]]} {
                set drive $feed
                set feed [[[[$drive findITerm A] getNet] getFirstOutput] getInst]
            }
            if {[string match clkfeed_* [$feed getName]]} {
                if {$offset <= $tolerance} continue
                incr late
            } else {
                set feed NULL
            }
            set budget [expr {[get_property [get_pins "$name/CLK"] arrival_max_rise] - $offset - $tolerance}]
            lassign [::tmu::center [$gate getBBox]] gate_x gate_y
            set best {}
            foreach limit [list $per_net Inf] {
                set best_cost Inf
                foreach tap $taps {
                    lassign $tap net location arrival
                    if {[dict exists $feeds [$net getName]] && [dict get $feeds [$net getName]] >= $limit} continue
                    lassign $location x y
                    set distance [expr {[::tmu::microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]] / 1000.0}]
                    set early [expr {$budget - $feed_ns - $feed_ns_per_mm * $distance - $arrival}]
                    if {$early < 0} continue
                    set cost [expr {$early + $distance}]
                    if {$cost < $best_cost} {
                        set best $tap
                        set best_cost $cost
                    }
                }
                if {[llength $best]} break
            }
            if {![llength $best]} {
                set best [lindex [lsort -real -index 2 $taps] 0]
            }
            lassign $best net location
            lassign $location x y
            if {$feed eq "NULL"} {
                set old [$clk getNet]
                set feed [odb::dbInst_create [::tmu::block] [[ord::get_db] findMaster [lindex $masters 0]] clkfeed_$moved]
                set feed_net [odb::dbNet_create [::tmu::block] clkfeed_net_$moved]
                $feed_net setSigType CLOCK
                [$feed findITerm X] connect $feed_net
                $clk disconnect
                set distance [::tmu::microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
                if {$distance > $reach_um} {
                    set drive [odb::dbInst_create [::tmu::block] [[ord::get_db] findMaster [lindex $masters 1]] clkdrive_$moved]
                    set drive_net [odb::dbNet_create [::tmu::block] clkdrive_net_$moved]
                    $drive_net setSigType CLOCK
                    [$drive findITerm A] connect $feed_net
                    [$drive findITerm X] connect $drive_net
                    $clk connect $drive_net
                } else {
                    $clk connect $feed_net
                }
                ::tmu::remove_dead_clock_path $old
                incr moved
            } else {
                dict incr feeds [[[$feed findITerm A] getNet] getName] -1
                [$feed findITerm A] disconnect
            }
            [$feed findITerm A] connect $net
            dict incr feeds [$net getName]
            foreach inst [list $feed $drive] {
                if {$inst ne "NULL"} {
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                }
            }
        }
        puts [format "tmu: gates on the ungated tree, round %d: %d feed buffers, %d gates later than the ungated mean %.3f ns + %.3f ns" \
                  $round $moved $late $free_mean $tolerance]
        if {$round > 1 && !$late} break
    }
}

proc ::tmu::balance_gates {port tolerance buffer} {
    set root [[[::tmu::block] findBTerm $port] getNet]
    lassign [::tmu::clock_loads $root] free gates
    set target [::tmu::mean_arrival $free]
    if {$target eq ""} {
        error "no timed register behind $port outside the clock gates"
    }
    puts [format "tmu: balance %s: %d ungated clock pins, mean arrival %.3f ns, %d gates" \
              $port [llength $free] $target [llength $gates]]
    set step 0.0
    set inserted 0
    for {set round 1} {$round <= 4} {incr round} {
        set moves {}
        set before {}
        foreach gate $gates {
            lassign [::tmu::clock_loads [[$gate findITerm GCLK] getNet]] pins inner
            if {[llength $inner]} {
                error "clock gate [$gate getName] drives another gate; the balance handles one level"
            }
            set mean [::tmu::mean_arrival $pins]
            if {$mean eq ""} continue
            set deficit [expr {$target - $mean}]
            if {$deficit > $tolerance} {
                lappend moves [list $gate $deficit]
            }
            dict set before [$gate getName] $mean
        }
        puts [format "tmu: balance round %d: %d of %d gates earlier than %.3f - %.3f ns" \
                  $round [llength $moves] [llength $gates] $target $tolerance]
        if {![llength $moves]} break
        # First round: one buffer each, to measure a buffer's delay.
        foreach move $moves {
            lassign $move gate deficit
            set count [expr {$round == 1 ? 1 : max(1, int(floor($deficit / $step)))}]
            for {set i 0} {$i < $count} {incr i} {
                set clk [$gate findITerm CLK]
                lassign [::tmu::center [$gate getBBox]] x y
                insert_buffer -buffer_cell $buffer -net [get_nets [[$clk getNet] getName]] \
                    -load_pins [get_pins "[$gate getName]/CLK"] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name clkbal_$inserted -net_name clkbal_net_$inserted
                incr inserted
            }
        }
        estimate_parasitics -placement
        if {$round == 1} {
            set gained 0.0
            foreach move $moves {
                lassign $move gate deficit
                lassign [::tmu::clock_loads [[$gate findITerm GCLK] getNet]] pins inner
                set gained [expr {$gained + [::tmu::mean_arrival $pins] - [dict get $before [$gate getName]]}]
            }
            set step [expr {$gained / [llength $moves]}]
            puts [format "tmu: balance: one %s adds %.3f ns on average" $buffer $step]
            if {$step < 0.02} {
                error "a $buffer adds only $step ns; the balance cannot size its chains"
            }
        }
    }
    set worst_early 0.0
    set worst_late 0.0
    foreach gate $gates {
        lassign [::tmu::clock_loads [[$gate findITerm GCLK] getNet]] pins inner
        set mean [::tmu::mean_arrival $pins]
        if {$mean eq ""} continue
        set worst_early [expr {max($worst_early, $target - $mean)}]
        set worst_late [expr {max($worst_late, $mean - $target)}]
    }
    puts [format "tmu: balance %s: %d buffers; gated means from %.3f ns before to %.3f ns after the ungated mean %.3f ns" \
              $port $inserted $worst_early $worst_late $target]
}

if {![info exists ::tmu::sram_clocks]} {

    # ------------------------------------------------------------------------
    # Before the tree
    # ------------------------------------------------------------------------

    ::tmu::pad_tie_cells

    # Launch registers of the walk loop that the placer left far from the
    # logic they drive stand beside it before the tree is built
    # (relocate.tcl): paths from them under 0 ns at placement, more than
    # 4 ns to spare at their data input, a move of over 150 um. On run
    # 021's placement of revision A this moved walk_last 1,976 um east,
    # and its worst path went from -2.336 to -0.820 ns (placement
    # parasitics, before the tree).
    source [file join [file dirname [info script]] relocate.tcl]
    ::tmu::relocate_launch_registers 0.0 4.0 150

    # The tree builder gives macros a tree of their own, which clocks them far
    # earlier than the registers. Their clock pins leave the clock net here
    # and join the nearest leaf of the register tree of the same source
    # afterwards: the same port, or the same clock gate.
    set ::tmu::sram_clocks {}
    foreach inst [::tmu::srams] {
        foreach name {clk0 clk1} {
            set iterm [$inst findITerm $name]
            lappend ::tmu::sram_clocks [list $iterm [::tmu::clock_source [$iterm getNet]]]
            $iterm disconnect
        }
    }

} else {

    # ------------------------------------------------------------------------
    # After the tree
    # ------------------------------------------------------------------------

    ::tmu::remove_delay_buffers delaybuf_

    # Root buffers, legalized alone
    set roots [dict create]
    foreach port {clk aclk} {
        dict set roots [[::tmu::place_clock_root $port sky130_fd_sc_hd__clkbuf_16] getName] 1
    }
    set locked {}
    foreach inst [[::tmu::block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $roots [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {600 600}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name [dict keys $roots] {
        [[::tmu::block] findInst $name] setPlacementStatus FIRM
    }

    set leaves {}
    foreach leaf [::tmu::leaf_nets] {
        lassign $leaf net buffer
        lappend leaves [list $net [::tmu::clock_source $net] [::tmu::center [$buffer getBBox]]]
    }

    foreach entry $::tmu::sram_clocks {
        lassign $entry iterm source
        lassign [::tmu::center [$iterm getBBox]] pin_x pin_y
        set best NULL
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf net root location
            if {$root ne $source} continue
            lassign $location x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            error "no leaf of $source for [[$iterm getInst] getName]"
        }
        $iterm connect $best
    }

    # Port budgets count from the built tree from here on.
    set ::clock_tree_built 1
    source $::env(TMU_SDC)

    # Gates onto the ungated tree, then the balance
    ::tmu::hang_gates clk 0.10 {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_16} 0.25 0.45 10 400
    estimate_parasitics -placement
    ::tmu::balance_gates clk 0.10 sky130_fd_sc_hd__clkbuf_2
    repair_timing_helper
    # Repair puts buffers along long wires, over the tables too, where the
    # nearest row can lie 480 um away (DPL-0036 in run 014).
    detailed_placement -max_displacement {600 600}
    check_placement -verbose
    global_connect
}
