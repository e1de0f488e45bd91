# ============================================================================
# floorplan_faults.tcl  Placed database with one fault per floorplan target
# ============================================================================

read_db $::env(TMU_ODB)
set block [ord::get_db_block]

proc find_sram {slot} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string first "$slot." [string map {\\ ""} [$inst getName]]] == 0} {
            return $inst
        }
    }
    error "no SRAM for $slot"
}

# macro_rows: the coefficient table turned upside down
set table [find_sram u_coefficients]
$table setPlacementStatus PLACED
$table setOrient R180
$table setPlacementStatus LOCKED

# macro_rows: a buffer of the south row back on the core edge, so that its
# top edge stands 1.94 um into its routing cell
set buffer [find_sram {u_buffer[2]}]
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
$buffer setLocation $x [expr {round([[odb::dbDoubleProperty_find $block tmu_logic_core_y1] getValue] * [$block getDbUnitsPerMicron])}]
$buffer setPlacementStatus LOCKED

# pin_channels: the soft blockage over the south pin channel taken away
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box yMin] == [$core yMin] && [$box xMin] == [$core xMin]} {
        odb::dbBlockage_destroy $blockage
    }
}

# strip: the north row lifted into revision B's strip
foreach slot {u_buffer[3] u_buffer[4] u_buffer[5] u_pid_weights[1] u_pid_weights[2]} {
    set inst [find_sram $slot]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 40000}]
    $inst setPlacementStatus LOCKED
}

# halos: a cell dropped next to an SRAM
set box [[find_sram {u_buffer[1]}] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMax] + 2000}] [expr {[$box yMax] - 10000}]
        $inst setPlacementStatus $status
        break
    }
}

# density: 8,000 um2 of placed cells stacked in one bin of the band
set dbu [$block getDbUnitsPerMicron]
set stacked 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setLocation [expr {round(1471 * $dbu)}] [expr {round(610 * $dbu)}]
    set stacked [expr {$stacked + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {$stacked > 8000} break
}

# die_area: the die raised by a quarter of its height
set die [$block getDieArea]
set raised [odb::Rect]
$raised init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$die dy] / 4}]
$block setDieArea $raised

# pin_sides: a link pin on the north edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {link0_data[0]}] getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set layer [$pin_box getTechLayer]
odb::dbBox_destroy $pin_box
odb::dbBox_create $pin $layer 100000 [expr {[$die yMax] - 2000}] 100280 [$die yMax]

# east_pins: one pin in front of u_pid_weights[0], one a third of a track
# from its neighbour
proc move_pin {name y} {
    set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x1 [expr {$y - $height / 2}] $x2 [expr {$y + $height / 2}]
}
set table [[find_sram {u_pid_weights[0]}] getBBox]
move_pin {trg_record[100]} [expr {([$table yMin] + [$table yMax]) / 2}]
set neighbour [[lindex [[$block findBTerm {trg_record[199]}] getBPins] 0] getBBox]
move_pin {trg_record[200]} [expr {([$neighbour yMin] + [$neighbour yMax]) / 2 + 230}]

# scan_chains: chain 3 broken in its middle
set bterm [$block findBTerm {scan_out[3]}]
set net [$bterm getNet]
for {set step 0} {$step < 20} {incr step} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set input [expr {[$driver findITerm SCD] ne "NULL" ? [$driver findITerm SCD] : [$driver findITerm A]}]
    set net [$input getNet]
}
$input disconnect

write_db $::env(TMU_FAULTY)
