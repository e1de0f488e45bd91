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

if {![info exists ::tmu::sram_clocks]} {

    # ------------------------------------------------------------------------
    # Before the tree
    # ------------------------------------------------------------------------

    ::tmu::pad_tie_cells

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
    repair_timing_helper
    # Repair puts buffers along long wires, over the tables too, where the
    # nearest row can lie 480 um away (DPL-0036 in run 014).
    detailed_placement -max_displacement {600 600}
    check_placement -verbose
    global_connect
}
