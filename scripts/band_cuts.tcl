# ============================================================================
# band_cuts.tcl  Nets across vertical cuts of the band, by unit
# ============================================================================
#
# Usage: ODB=DATABASE OUT=REPORT [CUTS="x1 x2 ..."] \
#            openroad -exit -no_init scripts/band_cuts.tcl
# Cuts are every 100 um across the die unless CUTS lists them in um.

set halo       20.0
set spacing    100.0
set shown      8
set flow_limit 0.05
set depth      16

proc fail {message} {
    puts stderr "band_cuts: FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

foreach name {ODB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file readable $::env(ODB)]} {
    fail "cannot read $::env(ODB)"
}
if {[catch {read_db $::env(ODB)} message]} {
    fail "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(ODB) holds no block"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Placed cells
set placed 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *WELLTAP [$master getType]] || [string match *SPACER [$master getType]]} continue
    if {[$inst isPlaced]} {
        incr placed
    } else {
        incr unplaced
    }
}
if {!$placed} {
    fail "$::env(ODB) has no placed cells"
}
if {$unplaced} {
    fail "$unplaced of [expr {$placed + $unplaced}] cells in $::env(ODB) are not placed"
}

# ----------------------------------------------------------------------------
# Cuts and band
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_x1  [expr {[$die xMin] / double($dbu)}]
set die_x2  [expr {[$die xMax] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]

if {[info exists ::env(CUTS)] && [string trim $::env(CUTS)] ne ""} {
    set cuts $::env(CUTS)
    foreach x $cuts {
        if {![string is double -strict $x] || $x <= $die_x1 || $x >= $die_x2} {
            fail "cut $x is not a position inside the die ($die_x1 to $die_x2 um)"
        }
    }
} else {
    set cuts {}
    for {set x [expr {$die_x1 + $spacing}]} {$x < $die_x2} {set x [expr {$x + $spacing}]} {
        lappend cuts $x
    }
}

# SRAMs with their halos
set halo_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend halo_boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
                             [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# The band is the longest free stretch of the cut line in the core. Slivers
# between a halo and the core edge are left out, so revision A's free strip
# above the north row does not count.
proc band_at {x} {
    global halo_boxes core_y1 core_y2
    set blocked {}
    foreach box $halo_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2} {
            lappend blocked [list [expr {max($y1, $core_y1)}] [expr {min($y2, $core_y2)}]]
        }
    }
    set longest 0.0
    set free_from $core_y1
    foreach span [lsort -real -index 0 $blocked] {
        lassign $span y1 y2
        set longest [expr {max($longest, $y1 - $free_from)}]
        set free_from [expr {max($free_from, $y2)}]
    }
    return [expr {max($longest, $core_y2 - $free_from)}]
}

# ----------------------------------------------------------------------------
# Units by name
# ----------------------------------------------------------------------------

proc unit_of_name {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^u_tracklet_path\.g_channel\[([0-9]+)\]\.} $name -> channel]} {
        return zchannel$channel
    }
    if {[regexp {^u_tracklet_path\.g_(projection|link)\[[0-9]+\]\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^u_tracklet_path\.u_([a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^u_tracklet_path\.[a-z_]+(\[[0-9]+\])*$} $name]} {
        return tracklet_path
    }
    if {[string match u_tracklet_path.* $name]} {
        return ""
    }
    if {[regexp {^u_([a-z_]+)(\[[0-9]+\])?\.} $name -> unit]} {
        return $unit
    }
    return ""
}

set transparent_masters {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}

# Named, flow and synthesized cells
set named 0
set synthesized {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *WELLTAP [$master getType]]} continue
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} {
        set unit_of($inst) $unit
        incr named
        continue
    }
    if {[regexp $transparent_masters [$master getName]]} {
        set transparent($inst) 1
    }
    if {[regexp {^_[0-9]+_$} [$inst getName]]} {
        lappend synthesized $inst
    }
}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# A clock net reaches a clock pin (CLK or CLK_N of a cell, clk0 or clk1 of
# an SRAM) directly or through buffers and inverters, or is marked CLOCK by
# the tree. The GATE pin of a clock gate is its enable and stays a signal.
set clock_pins {CLK CLK_N clk0 clk1}
set work {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
        set clock($net) 1
        lappend work $net
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in $clock_pins && [$iterm isInputSignal]} {
            set clock($net) 1
            lappend work $net
            break
        }
    }
}
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp $transparent_masters [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL" && ![info exists clock($input)]} {
            set clock($input) 1
            lappend work $input
        }
    }
}

# ----------------------------------------------------------------------------
# Connectivity and pin positions
# ----------------------------------------------------------------------------

set spans {}
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [info exists clock($net)]} continue
    incr signal_nets
    set driver($net) ""
    set sinks($net) {}
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found x
        if {!$found} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {[$iterm isOutputSignal]} {
            set driver($net) $inst
            lappend pins [list $x driver $inst]
        } else {
            lappend sinks($net) $inst
            lappend inputs($inst) $net
            lappend pins [list $x sink $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        set bpins [$bterm getBPins]
        if {![llength $bpins]} continue
        set box [[lindex $bpins 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver($net) port
            lappend pins [list $x driver port]
        } else {
            lappend sinks($net) port
            lappend pins [list $x sink port]
        }
    }
    if {[llength $pins] < 2} continue
    set xs [lmap pin $pins {lindex $pin 0}]
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    if {$x2 > $x1} {
        set pins_of($net) $pins
        lappend spans [list $x1 $x2 $net]
    }
    if {$driver($net) ne "" && $driver($net) ne "port"} {
        lappend outputs($driver($net)) $net
    }
}

# ----------------------------------------------------------------------------
# Units of synthesized cells
# ----------------------------------------------------------------------------

# Synthesis renamed the combinational cells (_123456_), so each takes the
# unit of the nearest register or SRAM that it feeds, and failing that the
# unit of the nearest one that feeds it. Flow buffers pass the search on.
proc open_to_search {inst} {
    global unit_of cone transparent
    return [expr {$inst ne "" && $inst ne "port" && ![info exists unit_of($inst)] && ![info exists cone($inst)]
                  && ([info exists transparent($inst)] || [regexp {^_[0-9]+_$} [$inst getName]])}]
}

# Each step takes the unit that most of the cells one level nearer vote for,
# the first in alphabetical order on a tie, so the result does not depend on
# the order of the database.
proc spread {frontier direction} {
    global cone inputs outputs driver sinks transparent
    set reached 0
    while {[llength $frontier]} {
        set votes {}
        foreach inst $frontier {
            set neighbours {}
            if {$direction eq "back" && [info exists inputs($inst)]} {
                set neighbours [lmap net $inputs($inst) {set driver($net)}]
            } elseif {$direction eq "forward" && [info exists outputs($inst)]} {
                foreach net $outputs($inst) {
                    lappend neighbours {*}$sinks($net)
                }
            }
            foreach neighbour $neighbours {
                if {[open_to_search $neighbour]} {
                    dict lappend votes $neighbour $cone($inst)
                }
            }
        }
        set frontier {}
        dict for {inst units} $votes {
            set tally {}
            foreach unit [lsort $units] {
                dict incr tally $unit
            }
            set cone($inst) [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
            lappend frontier $inst
            if {![info exists transparent($inst)]} {
                incr reached
            }
        }
    }
    return $reached
}

foreach inst [array names unit_of] {
    set cone($inst) $unit_of($inst)
}
set by_fanout [spread [array names unit_of] back]
set by_fanin  [spread [array names cone] forward]

set without 0
foreach inst $synthesized {
    if {[info exists transparent($inst)]} continue
    if {[info exists cone($inst)]} {
        set unit_of($inst) $cone($inst)
    } else {
        incr without
    }
}

# ----------------------------------------------------------------------------
# Tracing through buffers and inverters
# ----------------------------------------------------------------------------

proc unit {inst} {
    global unit_of
    if {$inst eq "port"} { return port }
    if {[info exists unit_of($inst)]} { return $unit_of($inst) }
    return flow
}

proc source_unit {net} {
    global driver transparent depth
    for {set step 0} {$step < $depth} {incr step} {
        set inst $driver($net)
        if {$inst eq ""} { return flow }
        if {$inst eq "port" || ![info exists transparent($inst)]} { return [unit $inst] }
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || ![info exists driver($input)]} { return flow }
        set net $input
    }
    return flow
}

proc sink_units {inst {level 0}} {
    global transparent outputs sinks traced depth
    if {$inst eq "port" || ![info exists transparent($inst)]} { return [list [unit $inst]] }
    if {[info exists traced($inst)]} { return $traced($inst) }
    if {$level >= $depth || ![info exists outputs($inst)]} { return flow }
    set units {}
    foreach net $outputs($inst) {
        foreach sink $sinks($net) {
            lappend units {*}[sink_units $sink [expr {$level + 1}]]
        }
    }
    set traced($inst) [lsort -unique $units]
    return $traced($inst)
}

# ----------------------------------------------------------------------------
# Nets across each cut
# ----------------------------------------------------------------------------

# Only the sinks on the far side of the cut from the driver name the pair,
# and a net with such sinks in two units counts under both pairs.
set results {}
foreach x $cuts {
    set cut [expr {$x * $dbu}]
    set across 0
    set unclassified 0
    set pairs {}
    foreach span $spans {
        lassign $span x1 x2 net
        if {$x1 >= $cut || $x2 <= $cut} continue
        incr across
        set driver_x ""
        foreach pin $pins_of($net) {
            if {[lindex $pin 1] eq "driver"} { set driver_x [lindex $pin 0] }
        }
        set driver_west [expr {$driver_x ne "" && $driver_x < $cut}]
        set far {}
        foreach pin $pins_of($net) {
            lassign $pin pin_x role inst
            if {$role ne "sink"} continue
            if {($driver_x eq "" || $driver_west) ? $pin_x > $cut : $pin_x < $cut} {
                lappend far {*}[sink_units $inst]
            }
        }
        if {![info exists source_of($net)]} {
            set source_of($net) [source_unit $net]
        }
        set far [lsort -unique $far]
        if {$source_of($net) eq "flow" || "flow" in $far} {
            incr unclassified
        }
        foreach sink $far {
            dict incr pairs "$source_of($net) -> $sink"
        }
    }
    lappend results [list $x [band_at $x] $across $unclassified $pairs]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $::env(OUT)]
set report [open $::env(OUT) w]
proc say {{line ""}} {
    global report
    puts $report $line
    puts $line
}

proc ranked {pairs} {
    return [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $pairs]]
}

say "Nets across vertical cuts of the band"
say [format "%-10s %s" database $::env(ODB)]
say [format "%-10s x %.2f to %.2f um, core y %.2f to %.2f um, SRAM halo %.0f um" die $die_x1 $die_x2 $core_y1 $core_y2 $halo]
say [format "%-10s %d signal nets, %d clock nets (to %s) left out" nets $signal_nets [array size clock] [join $clock_pins ", "]]
say [format "%-10s %d cells by name, %d synthesized cells by the register they feed, %d by the register that feeds them, %d without" \
    units $named $by_fanout $by_fanin $without]
say

say "Each cut with its band (free height between the halos), the nets across it"
say "and those whose driver or a far sink has no unit after tracing:"
say
say [format "%8s  %9s  %11s  %11s  %12s" "x (um)" "band (um)" "nets across" "nets per um" "without unit"]
# Worst cut by nets per um of band
set worst ""
set worst_density -1.0
foreach result $results {
    lassign $result x band across unclassified
    set density [expr {$band > 0 ? $across / $band : 0.0}]
    say [format "%8.0f  %9.1f  %11d  %11.2f  %12d" $x $band $across $density $unclassified]
    if {$density > $worst_density} {
        set worst_density $density
        set worst $result
    }
}
say

say "The $shown largest pairs (driver unit -> sink unit) at each cut:"
foreach result $results {
    lassign $result x band across unclassified pairs
    say
    say [format "x = %.0f um, band %.1f um, %d nets across" $x $band $across]
    foreach {pair count} [lrange [ranked $pairs] 0 [expr {2 * $shown - 1}]] {
        say [format "    %-36s %6d" $pair $count]
    }
}
say

lassign $worst x band across unclassified pairs
say [format "Every pair at the worst cut, the most nets per um of band (x = %.0f um, %d nets across %.1f um):" $x $across $band]
say
say [format "    %-36s %6s" pair nets]
foreach {pair count} [ranked $pairs] {
    say [format "    %-36s %6d" $pair $count]
}
close $report

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set total 0
foreach result $results {
    lassign $result x band across unclassified
    incr total $across
    if {$across && $unclassified > $flow_limit * $across} {
        fail [format "%d of %d nets across x = %.0f um have no unit after tracing (limit %.0f%%)" \
            $unclassified $across $x [expr {100 * $flow_limit}]]
    }
}
if {!$total} {
    fail "no net crosses any cut"
}
