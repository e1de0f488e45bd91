# ============================================================================
# flat_ports.tcl  Worst port slacks of a final database in flat timing
# ============================================================================
#
# Usage: ODB=DATABASE SPEF=PARASITICS CORNER=ss_100C_1v60 \
#            openroad -exit -no_init scripts/flat_ports.tcl
# Reads the cell library of the corner and the SRAM views of the flow, the
# database and one corner's parasitics (a sign-off run's parasitics folder),
# applies the functional constraints with the clock tree built, and prints
# the worst setup and hold slack from the link and AXI inputs and to the
# result and AXI outputs. Used for the comparison of the hand-off timing
# models with flat timing (integration notes, section 1.1).

foreach name {ODB SPEF CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "flat_ports: FAIL $name is not set"
        exit 1
    }
}
set libs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(CORNER).lib]
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    lappend libs build/flow/platform/$sram.lib
}
foreach path [concat $libs [list $::env(ODB) $::env(SPEF)]] {
    if {![file readable $path]} {
        puts stderr "flat_ports: FAIL cannot read $path"
        exit 1
    }
}
foreach lib $libs { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source constraints/func.sdc

set failures 0
foreach {group from to} {links {link*} {} results {} {trg_*} axi {s_axi_*} {s_axi_*}} {
    foreach side {max min} {
        foreach {kind pattern} [list from $from to $to] {
            if {$pattern eq ""} continue
            set paths [find_timing_paths -$kind [get_ports $pattern] -path_delay $side]
            if {![llength $paths]} {
                puts "FAIL  $group $kind $side: no timed path"
                incr failures
                continue
            }
            puts [format "%-8s %-4s %-3s %8.3f ns" $group $kind $side [get_property [lindex $paths 0] slack]]
        }
    }
}
exit [expr {$failures ? 1 : 0}]
