# ============================================================================
# pin_table.tcl  Pin table of both revisions for the chip owner
# ============================================================================

foreach name {TMU_ODB_A TMU_ODB_B TMU_PIN_TABLE} {
    if {![info exists ::env($name)]} {
        puts "pin_table: $name is not set"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Pins of one database
# ----------------------------------------------------------------------------

# {name {side layer width depth x y}} of every signal pin in um, the centre
# counted from the lower left corner of the die, then the die size
proc read_pins {path} {
    if {![file exists $path]} {
        puts "pin_table: no database $path"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [string map {\\ ""} [$bterm getName]]
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
            puts "pin_table: $name is not placed as one pin in $path"
            exit 1
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set side ""
        if {[$box xMin] == [$die xMin]} { set side west }
        if {[$box xMax] == [$die xMax]} { set side east }
        if {[$box yMin] == [$die yMin]} { set side south }
        if {[$box yMax] == [$die yMax]} { set side north }
        if {$side eq ""} {
            puts "pin_table: $name lies on no die edge in $path"
            exit 1
        }
        set dx [expr {([$box xMax] - [$box xMin]) / $unit}]
        set dy [expr {([$box yMax] - [$box yMin]) / $unit}]
        if {$side in {west east}} {
            lassign [list $dy $dx] width depth
        } else {
            lassign [list $dx $dy] width depth
        }
        dict set pins $name [list $side [[$box getTechLayer] getName] $width $depth \
            [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $unit}] \
            [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $unit}]]
    }
    return [list $pins [expr {[$die dx] / $unit}] [expr {[$die dy] / $unit}]]
}

lassign [read_pins $::env(TMU_ODB_A)] pins_a die_width_a die_height_a
lassign [read_pins $::env(TMU_ODB_B)] pins_b die_width_b die_height_b

# ----------------------------------------------------------------------------
# Facts stated once in the introduction
# ----------------------------------------------------------------------------

# The introduction states the north offset and the unchanged pins once, so
# the script stops rather than write a table that contradicts them.
set offset [expr {$die_height_a - $die_height_b}]
set depths {}
set problems {}
dict for {name pin_a} $pins_a {
    if {![dict exists $pins_b $name]} {
        lappend problems "$name only in revision A"
        continue
    }
    lassign $pin_a side_a layer_a width_a depth_a x_a y_a
    lassign [dict get $pins_b $name] side_b layer_b width_b depth_b x_b y_b
    dict set depths [format %.3f $depth_a] 1
    dict set depths [format %.3f $depth_b] 1
    set y_shift [expr {$side_a eq "north" ? $offset : 0.0}]
    if {$side_a ne $side_b || $layer_a ne $layer_b || abs($width_a - $width_b) > 1e-6
        || abs($x_a - $x_b) > 1e-6 || abs($y_a - $y_b - $y_shift) > 1e-6} {
        lappend problems "$name differs beyond the north offset"
    }
}
if {[dict size $pins_b] != [dict size $pins_a]} {
    lappend problems "[dict size $pins_a] pins in revision A, [dict size $pins_b] in revision B"
}
if {[dict size $depths] != 1} {
    lappend problems "pin depths [dict keys $depths]"
}
if {abs($die_width_a - $die_width_b) > 1e-6} {
    lappend problems "die widths $die_width_a and $die_width_b"
}
if {[llength $problems]} {
    puts "pin_table: [join [lrange $problems 0 4] {; }]"
    exit 1
}

# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

# A tilde binds a figure to its unit across the line break.
proc wrap {text} {
    set lines {}
    set line ""
    foreach word [split [string trim $text]] {
        if {$word eq ""} continue
        if {$line ne "" && [string length "$line $word"] > 76} {
            lappend lines $line
            set line $word
        } else {
            set line [expr {$line eq "" ? $word : "$line $word"}]
        }
    }
    lappend lines $line
    return "[string map {~ " "} [join $lines \n]]\n"
}

proc um {value} {
    set text [format %.2f $value]
    while {[regsub {^(\d+)(\d{3})} $text {\1,\2} text]} {}
    return $text
}

set edges {
    west  {"West edge"  1 "from south to north"}
    east  {"East edge"  1 "from south to north"}
    north {"North edge" 0 "from west to east"}
    south {"South edge" 0 "from west to east"}
}
set counts {}
dict for {name pin} $pins_a {
    dict incr counts [lindex $pin 0]
}

set channel [open $::env(TMU_PIN_TABLE) w]
puts $channel ".. [string repeat = 76]"
puts $channel ".. pins.rst  Pin table of both revisions, generated"
puts $channel ".. [string repeat = 76]"
puts $channel ""
puts $channel "=================="
puts $channel "Suva-TMU pin table"
puts $channel "=================="
puts $channel ""
puts $channel "1 Pins\n======\n"
puts $channel [wrap "Suva-TMU has [dict size $pins_a] signal pins, [dict get $counts west] on the west
    edge, [dict get $counts east] on the east edge, [dict get $counts north] on the north edge and
    [dict get $counts south] on the south edge. The die of revision A measures [um $die_width_a]~x~[um $die_height_a]~um and that of revision B [um $die_width_b]~x~[um $die_height_b]~um. Every pin
    is a rectangle [um [lindex [dict keys $depths] 0]]~um deep from the die edge. The tables give
    the centre of each pin shape in um from the lower left corner of the die, and
    the width of the shape along the edge."]
puts $channel [wrap "The west, east and south pins have the same coordinates in both revisions.
    Revision B cedes a strip along the north edge, so its north edge lies
    [um $offset]~um lower than that of revision A. Every north pin keeps its x and
    lies [um $offset]~um lower."]
# Pins are placed with the floorplan and never move, so any stage's databases
# give the same table; the document names the stage it was read from.
set stage [file rootname [file tail $::env(TMU_ODB_A)]]
set origin ""
if {[info exists ::env(TMU_PIN_RUN)] && $::env(TMU_PIN_RUN) ne ""} {
    set origin " of $::env(TMU_PIN_RUN)"
}
puts -nonewline $channel [wrap "This document is generated by ``scripts/pin_table.tcl`` from the
    ``$stage`` databases$origin of both revisions (``make pins-doc``) and must not be edited by hand."]

set section 2
dict for {side edge} $edges {
    lassign $edge title index order
    set rows {}
    dict for {name pin} $pins_a {
        if {[lindex $pin 0] eq $side} {
            lappend rows [list [lindex $pin [expr {4 + $index}]] $name]
        }
    }
    set heading "$section $title"
    puts $channel "\n$heading\n[string repeat = [string length $heading]]\n"
    puts $channel [wrap "The [llength $rows] pins of the [string tolower $title] are listed in the table below, $order."]
    puts $channel ".. list-table::"
    puts $channel "   :header-rows: 1"
    puts $channel "   :widths: 26 8 8 10 12 12 12 12"
    puts $channel ""
    puts $channel "   * - pin\n     - side\n     - layer\n     - width (um)\n     - tmu_a x\n     - tmu_a y\n     - tmu_b x\n     - tmu_b y"
    foreach row [lsort -real -index 0 $rows] {
        set name [lindex $row 1]
        lassign [dict get $pins_a $name] - layer width - x_a y_a
        lassign [dict get $pins_b $name] - - - - x_b y_b
        puts $channel [format "   * - ``%s``\n     - %s\n     - %s\n     - %.3f\n     - %.3f\n     - %.3f\n     - %.3f\n     - %.3f" \
            $name $side $layer $width $x_a $y_a $x_b $y_b]
    }
    incr section
}
close $channel
puts "pin_table: [dict size $pins_a] pins written to $::env(TMU_PIN_TABLE)"
