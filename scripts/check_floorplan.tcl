# ============================================================================
# check_floorplan.tcl  Floorplan, scan and constraint targets of a level
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization   0.42
set strip_share   0.10
set tolerance     0.005
set halo          20.0
set macro_gap     60.0
set gcell         6.9
set south_edge    0.8
set scan_chains   16
set routing       {met1 met5}
set density_limit 0.60
set density_bin   100.0
set south_row     {u_buffer[0] u_buffer[1] u_buffer[2] u_coefficients u_pid_weights[0]}
set north_row     {u_buffer[3] u_buffer[4] u_buffer[5] u_pid_weights[1] u_pid_weights[2]}
set south_tables  {u_coefficients u_pid_weights[0]}
set north_tables  {u_pid_weights[1] u_pid_weights[2]}
set sram_masters  {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set synchronizers {u_core_reset_sync u_axi_reset_sync}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set failures 0

# A miss that stands in the pending list under ITEM_LEVEL is printed as open
# and does not fail the check, so that work can land with it listed.
set level   [expr {[info exists ::env(TMU_REVISION)] && $::env(TMU_REVISION) eq "B" ? "tmu_b" : "tmu_a"}]
set pending {}
set pending_file [expr {[info exists ::env(TMU_PENDING)] ? $::env(TMU_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $channel
}

proc result {item passed detail} {
    global failures level pending
    if {$passed} {
        puts [format "PASS  %-22s %s" $item $detail]
    } elseif {"${item}_$level" in $pending} {
        puts [format "OPEN  %-22s %s (listed in the pending list)" $item $detail]
    } else {
        puts [format "FAIL  %-22s %s" $item $detail]
        incr failures
    }
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc area {box} {
    lassign $box x1 y1 x2 y2
    return [expr {max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}]
}

proc clip {box frame} {
    lassign $box x1 y1 x2 y2
    lassign $frame fx1 fy1 fx2 fy2
    return [list [expr {max($x1, $fx1)}] [expr {max($y1, $fy1)}] [expr {min($x2, $fx2)}] [expr {min($y2, $fy2)}]]
}

proc box_um {rect} {
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}]
}

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

foreach name {TMU_ODB TMU_STAGE TMU_REVISION TMU_SDC TMU_LIBS} {
    if {![info exists ::env($name)]} {
        puts "FAIL  setup                  $name is not set"
        exit 1
    }
}
if {![file exists $::env(TMU_ODB)]} {
    puts "FAIL  setup                  no database $::env(TMU_ODB)"
    exit 1
}
set revision $::env(TMU_REVISION)

foreach lib $::env(TMU_LIBS) {
    read_liberty $lib
}
read_db $::env(TMU_ODB)
set block [ord::get_db_block]

# Every object query of the SDC must find something.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::checked_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(TMU_SDC)
result sdc_queries [expr {![llength $empty_queries]}] \
    [expr {[llength $empty_queries] ? "match nothing: [lrange $empty_queries 0 4]" : "every query matches"}]

set timing_errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
set messages [lmap error $timing_errors {lindex $error 0}]
result constrained [expr {![llength $timing_errors]}] \
    [expr {[llength $messages] ? [join $messages "; "] : "no unconstrained endpoint, missing delay, unclocked register or loop"}]

# ----------------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------------

set die  [box_um [$block getDieArea]]
# The targets hold for the logic core, the plan's core that the floorplan
# keeps in the database; the floorplan's core area also takes in the pin
# channels in the south and north die margins (floorplan chapter, section 1.3).
set rows [box_um [$block getCoreArea]]
set core {}
foreach name {x1 y1 x2 y2} {
    set property [odb::dbDoubleProperty_find $block tmu_logic_core_$name]
    if {$property eq "NULL"} {
        set core {}
        break
    }
    lappend core [$property getValue]
}
if {![llength $core]} {
    result logic_core 0 "the database carries no logic core (tmu_logic_core_*)"
    set core $rows
} else {
    result logic_core 1 [format "logic core %.2f %.2f %.2f %.2f um, rows %.2f to %.2f um" {*}$core [lindex $rows 1] [lindex $rows 3]]
}
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2

# Pin channels: rows beyond the logic core towards the south and north die
# edges, each under a soft blockage across the core's width
set problems {}
foreach side {south north} y1 [list [lindex $rows 1] $core_y2] y2 [list $core_y1 [lindex $rows 3]] {
    if {$y2 - $y1 < 10.0} {
        lappend problems [format "%s channel %.2f um deep" $side [expr {$y2 - $y1}]]
        continue
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        lassign [box_um [$blockage getBBox]] bx1 by1 bx2 by2
        if {$bx1 <= $core_x1 + 1e-3 && $bx2 >= $core_x2 - 1e-3 && $by1 <= $y1 + 1e-3 && $by2 >= $y2 - 1e-3} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend problems "$side channel without its soft blockage"
    }
}
result pin_channels [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : [format "rows %.2f to %.2f um and %.2f to %.2f um, each under a soft blockage" [lindex $rows 1] $core_y1 $core_y2 [lindex $rows 3]]}]

# Die area against the outline goal of the level's limits
set limits_file "signoff/$level.limits.toml"
set die_limit ""
if {[file exists $limits_file]} {
    set channel [open $limits_file]
    set in_goal 0
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*\[} $line]} {
            set in_goal [regexp {^\s*\[\[goal\]\]} $line]
            set figure ""
            set maximum ""
            continue
        }
        if {!$in_goal} continue
        regexp {^\s*figure\s*=\s*"([^"]*)"} $line -> figure
        regexp {^\s*max\s*=\s*([0-9_.eE+]+)} $line -> maximum
        if {$figure eq "die_area_um2" && $maximum ne ""} {
            set die_limit [string map {_ ""} $maximum]
        }
    }
    close $channel
}
set die_area [area $die]
if {$die_limit eq ""} {
    result die_area 0 "no die_area_um2 goal in $limits_file"
} else {
    result die_area [expr {$die_area <= $die_limit}] \
        [format "die %.2f x %.2f um = %.0f um2, limit %.0f um2" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $die_area $die_limit]
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        lappend srams $inst
    }
}
proc slot_sram {slot} {
    global srams
    set found {}
    foreach inst $srams {
        if {[string first "$slot." [plain [$inst getName]]] == 0} { lappend found $inst }
    }
    return $found
}

set blocked 0.0
set halo_boxes {}
foreach inst $srams {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set halo_box [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    lappend halo_boxes $halo_box
    set blocked [expr {$blocked + [area [clip $halo_box $core]]}]
}

# Starting utilization: synthesized cells over core minus macros and halos
set property [odb::dbDoubleProperty_find $block tmu_synth_cell_area]
set free [expr {[area $core] - $blocked}]
if {$property eq "NULL"} {
    result utilization 0 "the database carries no synthesized cell area"
} else {
    set synth_area [$property getValue]
    set target [expr {$revision eq "B" ? $utilization / (1.0 - $strip_share) : $utilization}]
    set start [expr {$synth_area / $free}]
    result utilization [expr {abs($start - $target) <= $tolerance}] \
        [format "starting %.1f%%, target %.1f%% (%.0f um2 of cells, %.0f um2 free)" [expr {100 * $start}] [expr {100 * $target}] $synth_area $free]
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO  %-22s %.1f%% of the free area after this stage's cells (%.0f um2)" placed_utilization [expr {100 * $cell_area / $free}] $cell_area]

# Macro rows
set problems {}
foreach row [list $south_row $north_row] orientation {R0 MX} side {south north} {
    set previous ""
    foreach slot $row {
        set found [slot_sram $slot]
        if {[llength $found] != 1} {
            lappend problems "$slot matches [llength $found] SRAMs"
            continue
        }
        set inst [lindex $found 0]
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        if {[$inst getOrient] ne $orientation} {
            lappend problems "$slot is [$inst getOrient], not $orientation"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$slot is [$inst getPlacementStatus]"
        }
        # The south row stands at most one routing cell (6.9 um from the die
        # origin) above the core edge, with its top edge 0.8 um beyond a
        # routing cell edge.
        if {$side eq "south"} {
            set lift [expr {$y1 - $core_y1}]
            set edge [expr {$y2 - floor($y2 / $gcell + 1e-9) * $gcell}]
            if {$lift < -1e-3 || $lift > $gcell - 1e-3} {
                lappend problems [format "%s is %.2f um off the south core edge" $slot $lift]
            } elseif {abs($edge - $south_edge) > $tolerance} {
                lappend problems [format "%s has its top edge %.2f um into its routing cell, not %.2f" $slot $edge $south_edge]
            }
        }
        if {$previous ne ""} {
            if {$x1 - $previous < $macro_gap - 1e-3} {
                lappend problems [format "%s stands %.2f um from its west neighbour" $slot [expr {$x1 - $previous}]]
            }
        }
        set previous $x2
        lassign [$inst getLocation] lx ly
        if {$lx % 5 || $ly % 5} {
            lappend problems "$slot is off the manufacturing grid"
        }
        if {$x1 < $core_x1 || $x2 > $core_x2 || $y1 < $core_y1 || $y2 > $core_y2} {
            lappend problems "$slot leaves the core"
        }
    }
}
for {set i 0} {$i < [llength $srams]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $srams]} {incr j} {
        if {[overlaps [box_um [[lindex $srams $i] getBBox]] [box_um [[lindex $srams $j] getBBox]]]} {
            lappend problems "[plain [[lindex $srams $i] getName]] overlaps [plain [[lindex $srams $j] getName]]"
        }
    }
}
set north_y1 [tcl::mathfunc::min {*}[lmap slot $north_row {lindex [box_um [[lindex [slot_sram $slot] 0] getBBox]] 1}]]
set south_y2 [tcl::mathfunc::max {*}[lmap slot $south_row {lindex [box_um [[lindex [slot_sram $slot] 0] getBBox]] 3}]]
if {$north_y1 <= $south_y2} {
    lappend problems "the rows overlap"
}
result macro_rows [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $srams] SRAMs, south row R0 lifted to its routing cell edge, north row MX"}]

# Revision B strip: its north core edge, found from revision A's free area
if {$revision eq "B"} {
    set edge_b $core_y2
} else {
    set strip [expr {$strip_share * $free / ($core_x2 - $core_x1)}]
    set edge_b [expr {$core_y2 - $strip}]
}
set intruders {}
foreach inst $srams {
    lassign [box_um [$inst getBBox]] - - - y2
    if {$y2 + $halo > $edge_b + 0.01} {
        lappend intruders [plain [$inst getName]]
    }
}
result strip [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "reach into the strip: $intruders" : [format "macros and halos below y = %.2f um" $edge_b]}]

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Before legalization only cells with a fixed place are held to the halos,
# and every halo must carry its placement blockage.
set legalized [expr {$::env(TMU_STAGE) ne "3_3_place_gp"}]
set inside {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {!$legalized && [$inst getPlacementStatus] eq "PLACED"} continue
    set box [box_um [$inst getBBox]]
    foreach halo_box $halo_boxes {
        if {[overlaps $box $halo_box]} {
            lappend inside [plain [$inst getName]]
            break
        }
    }
}
set open {}
foreach inst $srams halo_box $halo_boxes {
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        lassign [box_um [$blockage getBBox]] x1 y1 x2 y2
        lassign $halo_box hx1 hy1 hx2 hy2
        if {$x1 <= $hx1 + 1e-3 && $y1 <= $hy1 + 1e-3 && $x2 >= $hx2 - 1e-3 && $y2 >= $hy2 - 1e-3} {
            set covered 1
        }
    }
    if {!$covered} { lappend open [plain [$inst getName]] }
}
set scope [expr {$legalized ? "no cell" : "no fixed cell"}]
result halos [expr {![llength $inside] && ![llength $open]}] \
    [expr {[llength $inside] || [llength $open] ? "[llength $inside] cells in halos [lrange $inside 0 2], halos without blockage: [lrange $open 0 2]" : "$scope within $halo um of an SRAM, every halo blocked"}]

# ----------------------------------------------------------------------------
# Cell density
# ----------------------------------------------------------------------------

# Cell area over free area in square bins, where at least a quarter of the
# bin is free; the limit binds the first placement. The bins cover the logic
# core only, so cells in the pin channels (their tap cells) are left out:
# binned by their centres they would land in the core's top or bottom bin,
# whose free area stops at the core edge.
set bins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set center_x [expr {($x1 + $x2) / 2}]
    set center_y [expr {($y1 + $y2) / 2}]
    if {$center_x < $core_x1 || $center_x > $core_x2 || $center_y < $core_y1 || $center_y > $core_y2} continue
    set key [list [expr {int(($center_x - $core_x1) / $density_bin)}] [expr {int(($center_y - $core_y1) / $density_bin)}]]
    set cells [expr {[dict exists $bins $key] ? [dict get $bins $key] : 0.0}]
    dict set bins $key [expr {$cells + ($x2 - $x1) * ($y2 - $y1)}]
}
set worst 0.0
set worst_at {}
dict for {key cells} $bins {
    lassign $key column row
    set bin [list [expr {$core_x1 + $column * $density_bin}] [expr {$core_y1 + $row * $density_bin}] \
                  [expr {$core_x1 + ($column + 1) * $density_bin}] [expr {$core_y1 + ($row + 1) * $density_bin}]]
    set bin [clip $bin $core]
    set free_bin [area $bin]
    foreach halo_box $halo_boxes {
        set free_bin [expr {$free_bin - [area [clip $halo_box $bin]]}]
    }
    if {$free_bin < 0.25 * $density_bin * $density_bin} continue
    set density [expr {$cells / $free_bin}]
    if {$density > $worst} {
        set worst $density
        set worst_at [lrange $bin 0 1]
    }
}
set first_placement [expr {!$legalized}]
set detail [format "highest %.1f%% in the %.0f um bin at (%.0f, %.0f)" [expr {100 * $worst}] $density_bin {*}[expr {[llength $worst_at] ? $worst_at : {0 0}}]]
if {$first_placement} {
    result density [expr {$worst <= $density_limit}] "$detail, limit [expr {round(100 * $density_limit)}]%"
} else {
    puts [format "INFO  %-22s %s" density $detail]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_box {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} { return {} }
    return [box_um [[lindex $pins 0] getBBox]]
}

set wrong {}
set unplaced {}
set link_y {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [plain [$bterm getName]]
    set box [pin_box $bterm]
    if {$box eq "" || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced $name
        continue
    }
    lassign $box x1 y1 x2 y2
    set edges {}
    if {abs($x1 - $die_x1) < 1e-3} { lappend edges west }
    if {abs($x2 - $die_x2) < 1e-3} { lappend edges east }
    if {abs($y1 - $die_y1) < 1e-3} { lappend edges south }
    if {abs($y2 - $die_y2) < 1e-3} { lappend edges north }
    switch -glob $name {
        link*   { set edge west }
        trg_*   { set edge east }
        s_axi_* { set edge north }
        default { set edge south }
    }
    if {$edge ni $edges} {
        lappend wrong "$name not on the $edge edge"
    }
    if {[regexp {^link([0-9])_} $name -> link]} {
        dict lappend link_y [expr {$link < 3 ? "south" : "north"}] [expr {($y1 + $y2) / 2}]
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {met2 met3}} {
        lappend wrong "$name on $layer"
    }
}
if {[dict size $link_y] == 2 && [tcl::mathfunc::max {*}[dict get $link_y south]] >= [tcl::mathfunc::min {*}[dict get $link_y north]]} {
    lappend wrong "links 0 to 2 do not all lie south of links 3 to 5"
}
set buffer [lindex [slot_sram {u_buffer[2]}] 0]
set table  [lindex [slot_sram u_coefficients] 0]
if {$buffer ne "" && $table ne ""} {
    set gap_x1 [lindex [box_um [$buffer getBBox]] 2]
    set gap_x2 [lindex [box_um [$table getBBox]] 0]
    foreach clock {clk aclk} {
        set box [pin_box [$block findBTerm $clock]]
        set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
        if {$x < $gap_x1 || $x > $gap_x2} {
            lappend wrong "$clock is not below the gap east of u_buffer\[2\]"
        }
    }
}
set buffers_x2 [tcl::mathfunc::max {*}[lmap slot {{u_buffer[3]} {u_buffer[4]} {u_buffer[5]}} {lindex [box_um [[lindex [slot_sram $slot] 0] getBBox]] 2}]]
set tables_x1 [tcl::mathfunc::min {*}[lmap slot {{u_pid_weights[1]} {u_pid_weights[2]}} {lindex [box_um [[lindex [slot_sram $slot] 0] getBBox]] 0}]]
foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    set box [pin_box $bterm]
    if {[string match s_axi_* $name] && ([lindex $box 0] < $buffers_x2 + $halo || [lindex $box 2] > $tables_x1 - $halo)} {
        lappend wrong "$name is not between the north buffer and table columns"
    }
}
if {[llength $unplaced]} {
    lappend wrong "unplaced: [lrange $unplaced 0 4]"
}
result pin_sides [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "every port on its edge, on met2 or met3"}]

# East pins in the band between the table rows, one met3 track apart at
# least. When the band is too short for them, place_pin puts the rest on
# free tracks outside it without an error.
set band_y1 [tcl::mathfunc::max {*}[lmap slot $south_tables {expr {[lindex [box_um [[lindex [slot_sram $slot] 0] getBBox]] 3] + $halo}}]]
set band_y2 [tcl::mathfunc::min {*}[lmap slot $north_tables {expr {[lindex [box_um [[lindex [slot_sram $slot] 0] getBBox]] 1] - $halo}}]]
set pitch [um [[[ord::get_db_tech] findLayer met3] getPitch]]
set east {}
foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    set box [pin_box $bterm]
    if {![string match trg_* $name] || $box eq ""} continue
    lassign $box - y1 - y2
    lappend east [list [expr {($y1 + $y2) / 2}] $name $y1 $y2]
}
set east [lsort -real -index 0 $east]
set crowded {}
if {![llength $east]} {
    lappend crowded "no placed east pins"
}
foreach pin $east {
    lassign $pin y name y1 y2
    if {$y1 < $band_y1 - 1e-3 || $y2 > $band_y2 + 1e-3} {
        lappend crowded [format "%s at y = %.2f um outside the band" $name $y]
    }
}
foreach lower [lrange $east 0 end-1] upper [lrange $east 1 end] {
    set distance [expr {[lindex $upper 0] - [lindex $lower 0]}]
    if {$distance < $pitch - 1e-3} {
        lappend crowded [format "%s %.2f um from %s" [lindex $upper 1] $distance [lindex $lower 1]]
    }
}
result east_pins [expr {![llength $crowded]}] \
    [expr {[llength $crowded] ? [join [lrange $crowded 0 4] "; "] : [format "%d pins within y = %.2f to %.2f um, none closer than %.2f um" [llength $east] $band_y1 $band_y2 $pitch]}]

# ----------------------------------------------------------------------------
# Routing layers and supplies
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set layers {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    lappend layers [expr {[info exists ::env($name)] ? $::env($name) : "unset"}]
}
set above {}
set top_level [[$tech findLayer [lindex $routing 1]] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} { lappend above [$net getName] }
        }
    }
}
result routing_layers [expr {$layers eq $routing && ![llength $above]}] \
    "flow routes on [join $layers { to }], target [join $routing { to }][expr {[llength $above] ? ", shapes above on [lsort -unique $above]" : ""}]"

set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {[[$iterm getMTerm] getSigType] eq "POWER" ? "VPWR" : "VGND"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend loose "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
        }
    }
}
# Cells that are not legalized yet sit off the rails, so the grid check
# leaves them out before detailed placement.
if {!$legalized} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus UNPLACED
        }
    }
}
set grids {}
foreach net {VPWR VGND} {
    if {[$block findNet $net] eq "NULL" || [catch {check_power_grid -net $net} message]} {
        lappend grids $net
    }
}
result supplies [expr {![llength $loose] && ![llength $grids]}] \
    [expr {[llength $loose] || [llength $grids] ? "unconnected: [lrange $loose 0 3] [expr {[llength $grids] ? "grid fails on $grids" : ""}]" : "every supply pin on VPWR or VGND, both grids connected"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set input NULL
        foreach pin {CLK A} {
            set input [[$driver getInst] findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc is_flop {inst} {
    return [string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]
}

set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    if {[$inst findITerm SCD] eq "NULL"} {
        lappend plain_flops [plain [$inst getName]]
    } else {
        dict set flops $inst 0
    }
}

set chain_problems {}
if {[llength $plain_flops]} {
    lappend chain_problems "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]"
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set out [$block findBTerm "scan_out\[$chain\]"]
    set in  [$block findBTerm "scan_in\[$chain\]"]
    if {$out eq "NULL" || $in eq "NULL"} {
        lappend chain_problems "no scan ports for chain $chain"
        continue
    }
    set net [$out getNet]
    set members {}
    set reached 0
    for {set step 0} {$step < 100000} {incr step} {
        if {$net eq "NULL"} break
        if {[lsearch -exact [$net getBTerms] $in] >= 0} {
            set reached 1
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            lappend members $inst
            set next [$inst findITerm SCD]
            if {$next eq "NULL"} break
        } else {
            set next [$inst findITerm A]
            if {$next eq "NULL"} break
        }
        set net [$next getNet]
    }
    if {!$reached} {
        lappend chain_problems "chain $chain does not lead from scan_in\[$chain\] to scan_out\[$chain\]"
        continue
    }
    set clocks [lsort -unique [lmap inst $members {
        clock_root [[expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm CLK_N]}] getNet]
    }]]
    if {[llength $clocks] != 1} {
        lappend chain_problems "chain $chain spans clocks {$clocks}"
    }
    foreach inst $members {
        if {![dict exists $flops $inst]} continue
        if {[dict get $flops $inst]} {
            lappend chain_problems "[plain [$inst getName]] is on two chains"
        }
        dict set flops $inst 1
    }

    # The flop that drives scan_out is the chain's last
    set last [lindex $members 0]
    set last_name [plain [$last getName]]
    foreach sync $synchronizers {
        if {![regexp "(^|\\.)$sync\\." $last_name]} continue
        foreach load [[[$last findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [is_flop [$load getInst]] && [$load getInst] ne $last} {
                lappend chain_problems "chain $chain ends on the first stage of $sync"
            }
        }
    }
    lappend lengths "$chain:[llength $members]:[join $clocks]"
}
set missed 0
dict for {inst seen} $flops {
    if {!$seen} { incr missed }
}
if {$missed} {
    lappend chain_problems "$missed scan flops on no chain"
}
result scan_chains [expr {![llength $chain_problems]}] \
    [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 4] "; "] : "$scan_chains chains, one clock each ([join $lengths { }])"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures items"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
