# ============================================================================
# clock_leaves.tcl  Clock buffers beside register clock pins of slow slew
# ============================================================================

# The specification's clock-slew bound (150 ps at every register clock pin,
# typical corner) is far below the cells' own transition limit (1.5 ns at
# the slow corner), so neither the tree builder's repair nor repair_design
# sees a leaf net whose registers lie far apart. Run 021's routed levels
# had clock slews of 863 ps (A) and 332 ps (B) at the register pins of
# about 31 leaf nets behind the queue-slot clock gates, each a small tree
# buffer driving a few registers spread over hundreds of microns.
#
# For each clock net with a register clock pin over the bound at the slow
# corner, the pins over it are grouped in clusters of a reach of
# REACH_UM (Manhattan, from the cluster's first pin), and each cluster gets
# a clock buffer at its centre. The caller legalizes the new buffers.

source [file join [file dirname [info script]] setup.tcl]

proc ::tmu::split_clock_leaves {limit_ns buffer reach_um prefix} {
    set groups [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {$slew eq "" || ![string is double -strict $slew]} continue
        if {$slew <= $limit_ns} continue
        set net [get_nets -of_objects $pin]
        if {$net eq ""} continue
        lassign [sta::sta_to_db_pin $pin] iterm
        if {$iterm in {"" NULL}} {
            error "clock leaves: no database pin for [get_full_name $pin]"
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "clock leaves: no location for [get_full_name $pin]"
        }
        dict lappend groups [get_full_name $net] [list $pin $x $y $slew]
    }
    set inserted 0
    set worst 0.0
    dict for {net_name pins} $groups {
        set net [get_nets $net_name]
        set clusters {}
        foreach item [lsort -integer -index 1 $pins] {
            lassign $item pin x y slew
            set worst [expr {max($worst, $slew)}]
            set placed 0
            for {set i 0} {$i < [llength $clusters]} {incr i} {
                lassign [lindex $clusters $i 0] first_x first_y
                if {abs($x - $first_x) + abs($y - $first_y) <= [::tmu::dbu $reach_um]} {
                    lset clusters $i 1 [concat [lindex $clusters $i 1] [list $item]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend clusters [list [list $x $y] [list $item]]
            }
        }
        foreach cluster $clusters {
            set items [lindex $cluster 1]
            set sum_x 0
            set sum_y 0
            foreach item $items {
                incr sum_x [lindex $item 1]
                incr sum_y [lindex $item 2]
            }
            set count [llength $items]
            insert_buffer -buffer_cell $buffer -net $net \
                -load_pins [lmap item $items {lindex $item 0}] \
                -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
                -buffer_name $prefix -net_name ${prefix}_net
            incr inserted
        }
    }
    utl::report [format "tmu: clock leaves: %d clock nets with register clock pins over %.3f ns at the slow corner (worst %.3f ns), %d %s buffers" \
                     [dict size $groups] $limit_ns $worst $inserted $buffer]
    return $inserted
}
