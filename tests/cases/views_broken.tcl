# ============================================================================
# views_broken.tcl  Hand-off views with a moved pin, lost corner, ideal clocks
# ============================================================================

set source $::env(VIEWS_SOURCE)
set broken $::env(VIEWS_BROKEN)
set pin    $::env(VIEWS_MOVED_PIN)
set corner $::env(VIEWS_DROPPED_CORNER)
set mode   $::env(VIEWS_IDEAL_MODE)
file mkdir $broken

# Unchanged files are linked, not copied, because the GDS and parasitics run
# to hundreds of megabytes.
foreach path [glob -directory $source *] {
    set name [file tail $path]
    if {$name in [list suva_tmu.lef suva_tmu_$corner.lib suva_tmu_$mode.sdc]} continue
    file link -symbolic [file join $broken $name] [file normalize $path]
}

# The pin's shape on the opposite edge of the abstract
set channel [open [file join $source suva_tmu.lef]]
set lines [split [read $channel] "\n"]
close $channel
set in_pin 0
set moved 0
set output {}
foreach line $lines {
    regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set in_pin [expr {$name eq $pin}]
    }
    if {$in_pin && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
        set depth [expr {$x2 - $x1}]
        if {$x1 == 0} {
            set line [format "%sRECT  %.3f %s %.3f %s ;" $indent [expr {$width - $depth}] $y1 $width $y2]
        } else {
            set line [format "%sRECT  0 %s %.3f %s ;" $indent $y1 $depth $y2]
        }
        incr moved
    }
    lappend output $line
}
if {!$moved} {
    puts "no shape of $pin in $source/suva_tmu.lef"
    exit 1
}
set channel [open [file join $broken suva_tmu.lef] w]
puts -nonewline $channel [join $output "\n"]
close $channel

# The mode's constraints as written without the built clock tree: no
# set_propagated_clock, and port delays that count from the clock edge
set sdc_file [file join $source suva_tmu_$mode.sdc]
set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel
set dropped 0
set stripped 0
set output [list "# $sdc_file without propagated clocks or reference pins, written by tests/cases/views_broken.tcl"]
foreach line $lines {
    if {[regexp {^\s*set_propagated_clock\s} $line]} {
        incr dropped
        continue
    }
    incr stripped [regsub {\s+-reference_pin\s+\[get_pins\s+(\{[^\}]*\}|[^\]\{]+)\]} $line "" line]
    lappend output $line
}
if {!$dropped || !$stripped} {
    puts "$sdc_file has $dropped set_propagated_clock and $stripped -reference_pin, so it is not as signed off"
    exit 1
}
set channel [open [file join $broken suva_tmu_$mode.sdc] w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "$pin moved across the abstract, suva_tmu_$corner.lib left out of $broken, suva_tmu_$mode.sdc with ideal clocks"
