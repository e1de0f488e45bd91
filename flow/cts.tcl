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

proc ::tmu::center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Latency balance across the clock gates
# ----------------------------------------------------------------------------
# The tree builder balances the gated branches against the free one
# coarsely. On the netlist of run 020 (revision A, after the tree, placement
# parasitics, slow corner) the mean clock arrival of the registers behind
# each gate ran from 5.74 ns (a z-channel's queue gate, 716 registers) to
# 7.23 ns (slot gates of layer 4), the trigger's east gate at 5.79 ns and the
# ungated registers at about 6.8 ns. The walk loop launches on the ungated
# tree and is captured behind the queue gates, so it lost about 1.15 ns to
# skew (run record 019, worst path), and the trigger's port registers were
# the earliest of the port skew. Each gate whose registers arrive earlier
# than the ungated registers' mean gets a chain of clock buffers at its
# clock input, sized from the measured arrivals, in up to four rounds.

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

    estimate_parasitics -placement
    ::tmu::balance_gates clk 0.10 sky130_fd_sc_hd__clkbuf_2
    repair_timing_helper
    # Repair puts buffers along long wires, over the tables too, where the
    # nearest row can lie 480 um away (DPL-0036 in run 014).
    detailed_placement -max_displacement {600 600}
    check_placement -verbose
    global_connect
}
