# ============================================================================
# pins.tcl  Pin placement shared by both revisions
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Ports of one bus or scalar, lowest bit first
proc ::tmu::port_bits {base} {
    set bits {}
    foreach bterm [[::tmu::block] getBTerms] {
        set name [::tmu::plain_name [$bterm getName]]
        if {$name eq $base} {
            lappend bits [list -1 $name]
        } elseif {[string first "$base\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> bit]} {
            lappend bits [list $bit $name]
        }
    }
    if {![llength $bits]} {
        error "no port named $base"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spreads the named pins evenly along one edge, from one coordinate to another
proc ::tmu::place_edge {names edge from to} {
    variable pin_layer_x
    variable pin_layer_y
    set plan [plan]
    lassign [dict get $plan die] die_x1 die_y1 die_x2 die_y2
    set count [llength $names]
    set pitch [expr {($to - $from) / $count}]
    set position [expr {$from + $pitch / 2}]
    foreach name $names {
        switch $edge {
            west  { set location [list $die_x1 $position]; set layer $pin_layer_x; set size {2.0 0.3} }
            east  { set location [list $die_x2 $position]; set layer $pin_layer_x; set size {2.0 0.3} }
            south { set location [list $position $die_y1]; set layer $pin_layer_y; set size {0.28 2.0} }
            north { set location [list $position $die_y2]; set layer $pin_layer_y; set size {0.28 2.0} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

proc ::tmu::bus_list {bases} {
    set names {}
    foreach base $bases {
        lappend names {*}[port_bits $base]
    }
    return $names
}

set plan [::tmu::plan]
lassign [dict get $plan core] core_x1 core_y1 core_x2 -
set core_top_b [expr {$core_y1 + [dict get $plan height_b]}]
set middle [expr {($core_y1 + $core_top_b) / 2}]
set clearance 10.0

# ----------------------------------------------------------------------------
# West: links, 0 to 2 on the southern half and 3 to 5 on the northern half
# ----------------------------------------------------------------------------

set south_links {}
set north_links {}
foreach link {0 1 2} {
    lappend south_links link${link}_data link${link}_valid link${link}_eoe
}
foreach link {3 4 5} {
    lappend north_links link${link}_data link${link}_valid link${link}_eoe
}
::tmu::place_edge [::tmu::bus_list $south_links] west [expr {$core_y1 + $clearance}] [expr {$middle - $clearance}]
::tmu::place_edge [::tmu::bus_list $north_links] west [expr {$middle + $clearance}] [expr {$core_top_b - $clearance}]

# ----------------------------------------------------------------------------
# East: trigger word and records, in the band between the table rows
# ----------------------------------------------------------------------------

# The tables stand against the east core edge, so the pins take the band's
# height there. The north table sits at the same place in both revisions.
set band_y1 -Inf
set band_y2 Inf
dict for {slot site} [dict get $plan sites] {
    if {[string first u_buffer $slot] == 0} continue
    lassign $site - y orientation
    lassign [::tmu::macro_size $slot] - height
    if {$orientation eq "R0"} {
        set band_y1 [expr {max($band_y1, $y + $height + $::tmu::halo)}]
    } else {
        set band_y2 [expr {min($band_y2, $y - $::tmu::halo)}]
    }
}
set results [::tmu::bus_list {trg_valid trg_word trg_record_valid trg_record}]
::tmu::place_edge $results east [expr {$band_y1 + $clearance}] [expr {$band_y2 - $clearance}]

# ----------------------------------------------------------------------------
# North: AXI4-Lite, over the middle between the buffer and table columns
# ----------------------------------------------------------------------------

# The pins keep their x positions in both revisions and move with the edge.
set middle_x1 [expr {[dict get $plan buffers_east] + $::tmu::halo}]
set middle_x2 [expr {[dict get $plan tables_west] - $::tmu::halo}]
set axi [::tmu::bus_list {
    s_axi_awaddr s_axi_awprot s_axi_awvalid s_axi_awready
    s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
    s_axi_bresp s_axi_bvalid s_axi_bready
    s_axi_araddr s_axi_arprot s_axi_arvalid s_axi_arready
    s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
}]
::tmu::place_edge $axi north [expr {$middle_x1 + $clearance}] [expr {$middle_x2 - $clearance}]

# ----------------------------------------------------------------------------
# South: clocks and resets in the middle, scan at its east side and the west end
# ----------------------------------------------------------------------------

set gap_center [expr {($middle_x1 + $middle_x2) / 2}]
::tmu::place_edge {scan_mode rst_n clk aclk aresetn scan_en} south [expr {$gap_center - 15.0}] [expr {$gap_center + 15.0}]

set first_x [lindex [dict get [dict get $plan sites] {u_buffer[0]}] 0]
::tmu::place_edge [::tmu::port_bits scan_in] south [expr {$core_x1 + $clearance}] [expr {$first_x - $::tmu::halo - $clearance}]
::tmu::place_edge [::tmu::port_bits scan_out] south [expr {$gap_center + 15.0 + $clearance}] [expr {$middle_x2 - $clearance}]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [[::tmu::block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "ports without a place: [lrange $unplaced 0 9]"
}
