# ============================================================================
# setup.tcl  Floorplan parameters and shared procedures
# ============================================================================

namespace eval ::tmu {

    variable flow_dir [file dirname [file normalize [info script]]]

    # ------------------------------------------------------------------------
    # Floorplan parameters
    # ------------------------------------------------------------------------

    variable utilization  0.42
    variable aspect       2.5
    variable halo         20.0
    # Gaps of 60 um between neighbouring macros: each write bus drops to its
    # buffer's edge side through the gap beside it (design review R10).
    variable macro_gap    60.0
    # Core grid straps on met4 and met5, VPWR first in each pitch
    variable strap_width  1.60
    variable strap_pitch  54.40
    variable strap_offset 13.60
    variable west_end     100.0
    variable middle_min   200.0
    variable band_min     150.0
    # The south and north margins are the channels to the SRAM pins that face
    # the die edge; the tables' port 0 carries lookups as well as AXI access.
    # The read-port edge of each 32x256 macro should lie just beyond a
    # global-routing cell edge (6.9 um, grid origin at the die origin), so
    # that the routing cells along its pins keep most of their capacity. The
    # die margin, at least 16 rows, is chosen for it (floorplan chapter,
    # section 1.2).
    variable margin_rows_min 16
    variable gcell        6.9
    # The south row's read-port (top) edges then stand this far beyond a
    # routing cell edge: the south row is lifted off the core edge by up to
    # one routing cell to put them there. At 1.94 um (run 014) the cells
    # along the edge kept 0 to 2 of their vertical tracks and held all of
    # the last global-route overflow of revision B; 0.8 um is an edge that
    # routed in this kit.
    variable south_edge_offset 0.8
    variable margin_sites 47
    # Rows of cells in the south and north die margins, from this many rows
    # off the die edge to the core (the pin channels). The SRAMs' port 0
    # pins face the die edge (south row R0, north row MX), and with no row
    # in the margin the repair could put each pin's first buffer only beside
    # the macro, 140 to 340 um along the edge: run 023's sign-off read the
    # dout0 outputs of u_coefficients and u_pid_weights at up to 287 fF
    # against their views' 27.56 fF (56 pins, revision B). The channel rows
    # lie under a soft blockage, so the global placer leaves them free and
    # only the legalizer puts cells there: the repair's buffers beside the
    # pins. The plan's core (the logic core) stays as it was and is kept in
    # the database; the core area of the floorplan takes in the channels.
    variable pin_channel_edge_rows 4
    variable pin_layer_x  met3
    variable pin_layer_y  met2
    variable strip_share  0.10
    variable revision     $::env(TMU_REVISION)

    # Buffers stand at the west end of each row and the tables at the east
    # end, so the z-channels, the grant and the match unit get the full core
    # height between them (floorplan chapter, section 2.2).
    variable south_row {u_buffer[0] u_buffer[1] u_buffer[2] u_coefficients u_pid_weights[0]}
    variable north_row {u_buffer[3] u_buffer[4] u_buffer[5] u_pid_weights[1] u_pid_weights[2]}
    variable buffer_columns 3
    variable sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}

    variable power_net  VPWR
    variable ground_net VGND
}

# ----------------------------------------------------------------------------
# Database access
# ----------------------------------------------------------------------------

proc ::tmu::block {} {
    return [ord::get_db_block]
}

proc ::tmu::microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc ::tmu::dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc ::tmu::plain_name {name} {
    return [string map {\\ ""} $name]
}

proc ::tmu::site {} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::env(PLACE_SITE)]
        if {$site ne "NULL"} {
            return [list [microns [$site getWidth]] [microns [$site getHeight]]]
        }
    }
    error "site $::env(PLACE_SITE) not found"
}

proc ::tmu::snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc ::tmu::snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Every SRAM instance, found by its master
proc ::tmu::srams {} {
    variable sram_masters
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] in $sram_masters} {
            lappend found $inst
        }
    }
    return $found
}

# The SRAM of one macro slot, such as u_buffer[3] or u_coefficients
proc ::tmu::sram {slot} {
    set found {}
    foreach inst [srams] {
        if {[string first "$slot." [plain_name [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "slot $slot matches [llength $found] SRAM instances"
    }
    return [lindex $found 0]
}

# Standard cell area, with each flop counted as the scan flop that replaces it
# at the floorplan, so that the outline is sized for the netlist that enters
# placement (floorplan chapter, section 1.2).
proc ::tmu::standard_cell_area {} {
    set area 0.0
    set master_area [dict create]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        set name [$master getName]
        if {![dict exists $master_area $name]} {
            if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9])$} $name -> base]} {
                set scan [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
                if {$scan eq "NULL"} {
                    error "flop $name has no scan version"
                }
                set master $scan
            }
            dict set master_area $name [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        set area [expr {$area + [dict get $master_area $name]}]
    }
    return $area
}

# Offset of a coordinate above the last global-routing cell edge below it
proc ::tmu::gcell_offset {value} {
    variable gcell
    return [expr {$value - floor($value / $gcell + 1e-9) * $gcell}]
}

# Lift of a south-row macro off the core edge that puts its top edge
# south_edge_offset beyond a routing cell edge, on the 5 nm grid
proc ::tmu::south_lift {core_y1 height} {
    variable gcell
    variable south_edge_offset
    set lift [expr {fmod($south_edge_offset - [gcell_offset [expr {$core_y1 + $height}]] + 2 * $gcell, $gcell)}]
    return [expr {round($lift / 0.005) * 0.005}]
}

# ----------------------------------------------------------------------------
# Floorplan plan
# ----------------------------------------------------------------------------

# The synthesized cell area is kept in the database, because every later stage
# changes the cells while the outline must stay derived from the netlist.
proc ::tmu::record_cell_area {} {
    set area [standard_cell_area]
    set property [odb::dbDoubleProperty_find [block] tmu_synth_cell_area]
    if {$property eq "NULL"} {
        odb::dbDoubleProperty_create [block] tmu_synth_cell_area $area
    } else {
        $property setValue $area
    }
    return $area
}

# The plan's core (the logic core, without the pin channels) is kept in the
# database, since the floorplan's core area takes in the channels.
proc ::tmu::record_logic_core {box} {
    foreach name {x1 y1 x2 y2} value $box {
        set property [odb::dbDoubleProperty_find [block] tmu_logic_core_$name]
        if {$property eq "NULL"} {
            odb::dbDoubleProperty_create [block] tmu_logic_core_$name $value
        } else {
            $property setValue $value
        }
    }
}

proc ::tmu::logic_core {} {
    set box {}
    foreach name {x1 y1 x2 y2} {
        set property [odb::dbDoubleProperty_find [block] tmu_logic_core_$name]
        if {$property eq "NULL"} {
            error "the database carries no logic core"
        }
        lappend box [$property getValue]
    }
    return $box
}

proc ::tmu::synth_cell_area {} {
    set property [odb::dbDoubleProperty_find [block] tmu_synth_cell_area]
    if {$property eq "NULL"} {
        error "the database carries no synthesized cell area"
    }
    return [$property getValue]
}

# Sizes are kept per slot, since each lookup walks every instance.
proc ::tmu::macro_size {slot} {
    variable macro_sizes
    if {![info exists macro_sizes] || ![dict exists $macro_sizes $slot]} {
        set master [[sram $slot] getMaster]
        dict set macro_sizes $slot [list [microns [$master getWidth]] [microns [$master getHeight]]]
    }
    return [dict get $macro_sizes $slot]
}

# Die area limits of both revisions, from the sign-off limits
proc ::tmu::die_limits {} {
    variable flow_dir
    set limits {}
    foreach revision {A B} level {tmu_a tmu_b} {
        set path [file join $flow_dir .. signoff $level.limits.toml]
        set file [open $path]
        set text [read $file]
        close $file
        if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $text -> maximum]} {
            error "no die_area_um2 goal in $path"
        }
        dict set limits $revision $maximum
    }
    return $limits
}

# Outline, macro sites and pin ranges of both revisions, in microns from the
# die origin. Both levels compute the same revision A outline first, so that
# every shared coordinate is equal.
proc ::tmu::plan {} {
    variable utilization
    variable aspect
    variable halo
    variable macro_gap
    variable strap_width
    variable strap_pitch
    variable strap_offset
    variable west_end
    variable middle_min
    variable band_min
    variable margin_rows_min
    variable gcell
    variable margin_sites
    variable pin_channel_edge_rows
    variable south_row
    variable north_row
    variable buffer_columns
    variable strip_share
    variable revision

    lassign [site] site_width row_height
    set cell_area [synth_cell_area]

    # Macro and halo area; the south halo lies in the die margin
    set blocked 0.0
    set south_width [expr {-$macro_gap}]
    foreach slot $south_row {
        lassign [macro_size $slot] width height
        set blocked [expr {$blocked + ($width + 2 * $halo) * ($height + $halo)}]
        set south_width [expr {$south_width + $width + $macro_gap}]
    }
    set north_width [expr {-$macro_gap}]
    foreach slot $north_row {
        lassign [macro_size $slot] width height
        set blocked [expr {$blocked + ($width + 2 * $halo) * ($height + 2 * $halo)}]
        set north_width [expr {$north_width + $width + $macro_gap}]
    }

    # Revision A core, widened where the macro rows and the east end need it
    set free_a      [expr {$cell_area / $utilization}]
    set core_area   [expr {$blocked + $free_a}]
    set row_length  [expr {$west_end + max($south_width, $north_width) + $middle_min + $halo}]
    set core_width  [snap_up [expr {max(sqrt($core_area * $aspect), $row_length)}] $site_width]
    set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
    set free_a      [expr {$core_width * $core_height - $blocked}]

    # Revision B strip
    set strip [expr {round($strip_share * $free_a / $core_width / $row_height) * $row_height}]
    set height_b [expr {$core_height - $strip}]

    # South and north margin: of the margins from the least number of rows
    # to six more, the one whose read-port edges of the 32x256 macros (the
    # top edge in the south row, the bottom edge in the north row) lie
    # nearest beyond a global-routing cell edge. The search stays within six
    # rows, because a deeper margin raises the die (run 013: 27 rows put
    # revision A over its outline limit). The north row stays against
    # revision B's north edge: lowered by two rows, it left a channel of
    # 7.4 um above its halos that the power grid could not strap
    # (PDN-0179 in run 013).
    # Margins that would put either die over its area limit are passed
    # over: on the netlist of run 027 the best margin, 22 rows, gave
    # 4,254,313 um2 in revision A against 4,254,000.
    set limits [die_limits]
    set die_width [expr {$core_width + 2 * $margin_sites * $site_width}]
    set best_rows 0
    set best_offset 0.0
    for {set rows $margin_rows_min} {$rows <= $margin_rows_min + 6} {incr rows} {
        set margin_height [expr {2 * $rows * $row_height}]
        if {$die_width * ($core_height + $margin_height) > [dict get $limits A]
            || $die_width * ($height_b + $margin_height) > [dict get $limits B]} {
            continue
        }
        set offset 0.0
        foreach slot [concat $south_row $north_row] {
            lassign [macro_size $slot] width height
            if {$height != [lindex [macro_size [lindex $south_row 0]] 1]} continue
            if {$slot in $south_row} {
                set edge_offset [gcell_offset [expr {$rows * $row_height + $height}]]
            } else {
                set top [expr {$rows * $row_height + $height_b - $halo}]
                set y [expr {$rows * $row_height + [snap_down [expr {$top - $height - $rows * $row_height}] $row_height]}]
                set edge_offset [expr {$gcell - [gcell_offset $y]}]
            }
            set offset [expr {max($offset, $edge_offset)}]
        }
        if {$best_rows == 0 || $offset < $best_offset - 1e-6} {
            set best_rows $rows
            set best_offset $offset
        }
    }
    if {$best_rows == 0} {
        error [format "no die margin of %d to %d rows keeps the dies within %.0f and %.0f um2" \
                   $margin_rows_min [expr {$margin_rows_min + 6}] [dict get $limits A] [dict get $limits B]]
    }
    set margin_rows $best_rows

    set margin_x [expr {$margin_sites * $site_width}]
    set margin_y [expr {$margin_rows * $row_height}]
    set core_x1  $margin_x
    set core_y1  $margin_y

    set core_x2 [expr {$core_x1 + $core_width}]

    # Macro sites: buffer columns from the west end, table columns back from
    # the east core edge with a halo of rows east of them
    set sites {}
    set north_top [expr {$core_y1 + $height_b - $halo}]
    foreach row [list $south_row $north_row] orientation {R0 MX} {
        set x [snap_up [expr {$core_x1 + $west_end}] $site_width]
        foreach slot [lrange $row 0 [expr {$buffer_columns - 1}]] {
            lassign [macro_size $slot] width height
            set y [expr {$orientation eq "R0" ? $core_y1 + [south_lift $core_y1 $height] : $core_y1 + [snap_down [expr {$north_top - $height - $core_y1}] $row_height]}]
            dict set sites $slot [list $x $y $orientation]
            set x [snap_up [expr {$x + $width + $macro_gap}] $site_width]
        }
        # The 20 um between the halos of the two table columns is too narrow
        # for a pair of straps, and its rows reach the grid only through the
        # VGND met4 strap that crosses it. The columns stand west of the east
        # halo by as much as puts that strap in the middle of the gap: with a
        # strap 0.7 um from a halo, the grid's repair left four tap rows of
        # the gap unconnected (run 013).
        set outer_width [lindex [macro_size [lindex $row end]] 0]
        set gap_center [expr {$core_x2 - $halo - $outer_width - $macro_gap / 2}]
        set strap_center [expr {$core_x1 + $strap_offset + $strap_width / 2}]
        set shift [expr {fmod($gap_center - $strap_center, $strap_pitch)}]
        set x [expr {$core_x2 - $halo + $macro_gap - $shift}]
        foreach slot [lreverse [lrange $row $buffer_columns end]] {
            lassign [macro_size $slot] width height
            set x [snap_down [expr {$x - $macro_gap - $width}] $site_width]
            set y [expr {$orientation eq "R0" ? $core_y1 + [south_lift $core_y1 $height] : $core_y1 + [snap_down [expr {$north_top - $height - $core_y1}] $row_height]}]
            dict set sites $slot [list $x $y $orientation]
        }
    }

    # Middle between the buffer and the table columns, at full core height
    set buffers_east -Inf
    set tables_west Inf
    foreach row [list $south_row $north_row] {
        foreach slot [lrange $row 0 [expr {$buffer_columns - 1}]] {
            set buffers_east [expr {max($buffers_east, [lindex [dict get $sites $slot] 0] + [lindex [macro_size $slot] 0])}]
        }
        foreach slot [lrange $row $buffer_columns end] {
            set tables_west [expr {min($tables_west, [lindex [dict get $sites $slot] 0])}]
        }
    }
    set middle [expr {$tables_west - $buffers_east - 2 * $halo}]
    if {$middle < $middle_min} {
        error [format "middle %.1f um is below %.1f um: the outline is too narrow for the macro rows" $middle $middle_min]
    }

    # Band between the rows, at every column
    set band {}
    foreach south $south_row north $north_row {
        lassign [dict get $sites $south] - south_y
        lassign [macro_size $south] - south_height
        lassign [dict get $sites $north] - north_y
        lappend band [expr {$north_y - $halo - ($south_y + $south_height + $halo)}]
    }
    if {[tcl::mathfunc::min {*}$band] < $band_min} {
        error [format "band %.1f um is below %.1f um" [tcl::mathfunc::min {*}$band] $band_min]
    }

    set core_height_level [expr {$revision eq "B" ? $height_b : $core_height}]
    set die_top [expr {$core_y1 + $core_height_level + $margin_y}]
    set channel_edge [expr {$pin_channel_edge_rows * $row_height}]
    if {$channel_edge >= $margin_y} {
        error [format "pin channel edge %.2f um is not inside the die margin of %.2f um" $channel_edge $margin_y]
    }
    return [dict create \
        cell_area     $cell_area \
        blocked       $blocked \
        free_a        $free_a \
        free_b        [expr {$free_a - $strip * $core_width}] \
        core_width    $core_width \
        height_a      $core_height \
        height_b      $height_b \
        strip         $strip \
        margin_x      $margin_x \
        margin_y      $margin_y \
        core          [list $core_x1 $core_y1 $core_x2 [expr {$core_y1 + $core_height_level}]] \
        die           [list 0.0 0.0 [expr {$core_x2 + $margin_x}] $die_top] \
        rows          [list $core_x1 $channel_edge $core_x2 [expr {$die_top - $channel_edge}]] \
        die_top_b     [expr {$core_y1 + $height_b + $margin_y}] \
        sites         $sites \
        buffers_east  $buffers_east \
        tables_west   $tables_west \
        middle        $middle \
        band          $band]
}

# Placed outline of one SRAM with its halo, in microns
proc ::tmu::halo_box {inst} {
    variable halo
    set box [$inst getBBox]
    return [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
                 [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

# Whether most standard cells have a place; tie cells get one before the rest.
proc ::tmu::cells_placed {} {
    set placed 0
    set total 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr total
        incr placed [$inst isPlaced]
    }
    return [expr {$placed > $total / 2}]
}

# The clock port behind a clock net, through buffers, inverters and gates
proc ::tmu::clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            error "clock path ends on an unconnected pin"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set input NULL
        foreach name {CLK A} {
            set input [$inst findITerm $name]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} {
            error "clock path through [$inst getName] ([[$inst getMaster] getName]) is not traced"
        }
        set net [$input getNet]
    }
    error "clock path deeper than 64 cells"
}

proc ::tmu::pad_tie_cells {} {
    # A conb_1 that abuts some cells (o21ai_0, and3_1) breaks npc.2 in the
    # GDS, so it keeps one site clear on each side at every legalization.
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

