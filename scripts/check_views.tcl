# ============================================================================
# check_views.tcl  Read-back of one level's hand-off views
# ============================================================================

set failures 0

proc result {item passed detail} {
    global failures
    puts [format "%s  %-10s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} { incr failures }
}

proc finish {} {
    global failures view_dir corner
    set scope [expr {$corner eq "" ? "abstract and netlist" : $corner}]
    if {$failures} {
        puts "VIEW CHECK FAILED: $view_dir, $scope, $failures items"
        exit 1
    }
    puts "VIEW CHECK PASSED: $view_dir, $scope"
    exit 0
}

proc first_names {names} {
    set shown [join [lrange $names 0 4] ", "]
    if {[llength $names] > 5} { append shown " and [expr {[llength $names] - 5}] more" }
    return $shown
}

foreach name {VIEWS_DIR VIEWS_OTHER VIEWS_WORK VIEWS_CORNERS VIEWS_MODES TECH_LEF CELL_LEF} {
    if {![info exists ::env($name)]} {
        puts "FAIL  setup      $name is not set"
        exit 1
    }
}
set view_dir $::env(VIEWS_DIR)
set corner   [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set lef_file $view_dir/suva_tmu.lef
set netlist  $view_dir/suva_tmu.v
file mkdir $::env(VIEWS_WORK)

# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------

# {name direction msb lsb} from the port declarations of suva_tmu.v, which
# precede its wires and instances
proc netlist_ports {path} {
    set ports {}
    set channel [open $path]
    set in_module 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+suva_tmu\M} $line]} {
            set in_module 1
            continue
        }
        if {!$in_module} continue
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction msb lsb name]} {
            lappend ports [list $name $direction $msb $lsb]
        } elseif {[llength $ports] && [regexp {^\s*(wire|reg|assign|[A-Za-z_\\])} $line]} {
            break
        }
    }
    close $channel
    return $ports
}

proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port name direction msb lsb
        if {$msb eq ""} {
            dict set bits $name $direction
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set bits "$name\[$bit\]" $direction
        }
    }
    return $bits
}

# ----------------------------------------------------------------------------
# Abstract pins
# ----------------------------------------------------------------------------

# {name {signal_type {{layer x1 y1 x2 y2} ...}}} of every pin of suva_tmu in
# um, then the macro's width and height
proc lef_pins {} {
    set master ""
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findMaster suva_tmu]
        if {$found ne "NULL" && $found ne ""} { set master $found }
    }
    if {$master eq ""} { return {} }
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set pins {}
    foreach mterm [$master getMTerms] {
        set shape {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || $layer eq ""} continue
                lappend shape [list [$layer getName] \
                    [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
                    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
            }
        }
        dict set pins [string map {\\ ""} [$mterm getName]] [list [$mterm getSigType] $shape]
    }
    return [list $pins [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]]
}

# ----------------------------------------------------------------------------
# File set
# ----------------------------------------------------------------------------

set corners [split $::env(VIEWS_CORNERS)]
set modes   [split $::env(VIEWS_MODES)]
if {$corner eq ""} {
    set expected {suva_tmu.gds suva_tmu.lef suva_tmu.v synthesis.sha256}
    foreach name $modes {
        lappend expected suva_tmu_$name.sdc
    }
    foreach name $corners {
        lappend expected suva_tmu_$name.lib suva_tmu_$name.spef
    }
    set missing {}
    foreach name $expected {
        set path [file join $view_dir $name]
        if {![file exists $path] || [file size $path] == 0} { lappend missing $name }
    }
    result files [expr {![llength $missing]}] \
        [expr {[llength $missing] ? "missing or empty in $view_dir: [first_names $missing]" : "[llength $expected] files of [llength $corners] corners in $view_dir"}]

    # ------------------------------------------------------------------------
    # Constraints of each mode
    # ------------------------------------------------------------------------

    # The view's SDC must hold the constraints as signed off, with every
    # clock propagated and every port delay counted from a register of mean
    # clock arrival. A file written without the built tree lacks both and
    # still reads without an error, so the commands are counted in its text.
    # It is not timed, because its reference pins name registers inside the
    # block, which the timing model hides.
    foreach mode $modes {
        set path [file join $view_dir suva_tmu_$mode.sdc]
        if {![file readable $path]} {
            result view_sdc 0 "$mode: no file $path"
            continue
        }
        set channel [open $path]
        set text [string map [list "\\\n" " "] [read $channel]]
        close $channel
        set clocks {}
        set propagated {}
        set delays 0
        set unreferenced {}
        set references {}
        foreach line [split $text "\n"] {
            if {[regexp {^\s*create_clock\s.*-name\s+\{?([^\s\}]+)} $line -> name]} {
                lappend clocks $name
            } elseif {[regexp {^\s*set_propagated_clock\s} $line]} {
                if {[regexp {\[all_clocks\]} $line]} {
                    lappend propagated *
                }
                foreach {-> braced bare} [regexp -all -inline {\[get_clocks\s+(?:\{([^\}]*)\}|([^\]\{]+))\]} $line] {
                    lappend propagated {*}$braced {*}$bare
                }
            } elseif {[regexp {^\s*set_(input|output)_delay\s} $line]} {
                incr delays
                if {[regexp {\-reference_pin\s+\[get_pins\s+(?:\{([^\}]*)\}|([^\]\{]+))\]} $line -> braced bare]} {
                    if {"$braced$bare" ni $references} { lappend references "$braced$bare" }
                } elseif {[regexp {\[get_ports\s+(?:\{([^\}]*)\}|([^\]\{]+))\]\s*$} $line -> braced bare]} {
                    lappend unreferenced "$braced$bare"
                } else {
                    lappend unreferenced $line
                }
            }
        }
        set ideal [lmap clock $clocks {expr {$clock in $propagated || "*" in $propagated ? [continue] : $clock}}]
        set unreferenced [lsort -unique $unreferenced]
        set problems {}
        if {![llength $clocks]} {
            lappend problems "no create_clock"
        }
        if {[llength $ideal]} {
            lappend problems "no set_propagated_clock on [join $ideal {, }]"
        }
        if {!$delays} {
            lappend problems "no port delay"
        } elseif {[llength $unreferenced]} {
            set count [llength $unreferenced]
            lappend problems "no -reference_pin on the delays of $count port[expr {$count == 1 ? "" : "s"}] ([first_names $unreferenced])"
        }
        result view_sdc [expr {![llength $problems]}] [expr {[llength $problems] \
            ? "$mode: [file tail $path] has [join $problems {, and }]" \
            : "$mode: [join $clocks {, }] propagated, $delays port delays from [join $references {, }]"}]
    }
}

foreach path [list $::env(TECH_LEF) $::env(CELL_LEF) $lef_file $netlist] {
    if {![file readable $path]} {
        result setup 0 "no file $path"
        finish
    }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $lef_file

set ports [netlist_ports $netlist]
set bits  [port_bits $ports]
lassign [lef_pins] pins width height
if {![llength $ports] || ![dict size $pins]} {
    result setup 0 "[llength $ports] ports in $netlist, [dict size $pins] pins of suva_tmu in $lef_file"
    finish
}

if {$corner eq ""} {
    # ------------------------------------------------------------------------
    # Netlist ports in the abstract
    # ------------------------------------------------------------------------

    set absent [lmap name [dict keys $bits] {expr {[dict exists $pins $name] ? [continue] : $name}}]
    set extra {}
    dict for {name pin} $pins {
        if {![dict exists $bits $name] && [lindex $pin 0] ni {POWER GROUND}} { lappend extra $name }
    }
    set supplies [lmap name [dict keys $pins] {expr {[lindex [dict get $pins $name] 0] in {POWER GROUND} ? $name : [continue]}}]
    set detail "[dict size $bits] netlist ports, [dict size $pins] LEF pins ([join $supplies {, }] besides)"
    if {[llength $absent]} { set detail "not in the LEF: [first_names $absent]" }
    if {[llength $extra]} { append detail ", signal pins not in the netlist: [first_names $extra]" }
    result lef_ports [expr {![llength $absent] && ![llength $extra]}] $detail

    # ------------------------------------------------------------------------
    # Pin edges and layers
    # ------------------------------------------------------------------------

    # Edges and layers as the floorplan chapter places them
    set wrong {}
    set tally {}
    dict for {name direction} $bits {
        if {![dict exists $pins $name]} continue
        switch -glob $name {
            link*   { set edge west;  set layer met3 }
            trg_*   { set edge east;  set layer met3 }
            s_axi_* { set edge north; set layer met2 }
            clk - aclk - rst_n - aresetn - scan_* { set edge south; set layer met2 }
            default { lappend wrong "$name has no edge in the floorplan"; continue }
        }
        set shapes [lindex [dict get $pins $name] 1]
        if {![llength $shapes]} {
            lappend wrong "$name has no shape"
            continue
        }
        set found {}
        foreach shape $shapes {
            lassign $shape shape_layer x1 y1 x2 y2
            set edges {}
            if {abs($x1) < 1e-3}           { lappend edges west }
            if {abs($x2 - $width) < 1e-3}  { lappend edges east }
            if {abs($y1) < 1e-3}           { lappend edges south }
            if {abs($y2 - $height) < 1e-3} { lappend edges north }
            if {$shape_layer eq $layer && $edge in $edges} {
                set found $shape
                break
            }
        }
        if {$found eq ""} {
            lassign [lindex $shapes 0] shape_layer x1 y1 x2 y2
            lappend wrong [format "%s on %s at (%.2f %.2f %.2f %.2f), expected %s edge on %s" \
                $name $shape_layer $x1 $y1 $x2 $y2 $edge $layer]
        } else {
            dict incr tally $edge
        }
    }
    result pin_edges [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : [join [lmap {edge count} $tally {expr {"$count $edge"}}] ", "]}]

    # ------------------------------------------------------------------------
    # Synthesis record of both levels
    # ------------------------------------------------------------------------

    # The levels are placed and repaired separately, so their netlists differ
    # in buffers. Each view folder records the hash of the synthesized netlist
    # that its level was built from, and those records must agree.
    set hashes {}
    set problems {}
    foreach folder [list $view_dir $::env(VIEWS_OTHER)] {
        set record [file join $folder synthesis.sha256]
        if {![file readable $record]} {
            lappend problems "no record $record"
            continue
        }
        set channel [open $record]
        set hash [lindex [split [string trim [read $channel]]] 0]
        close $channel
        if {![regexp {^[0-9a-f]{64}$} $hash]} {
            lappend problems "no sha256 in $record"
            continue
        }
        lappend hashes $hash
    }
    if {![llength $problems] && [lindex $hashes 0] ne [lindex $hashes 1]} {
        lappend problems "[string range [lindex $hashes 0] 0 11] in $view_dir, [string range [lindex $hashes 1] 0 11] in $::env(VIEWS_OTHER)"
    }
    result synthesis [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems "; "] : "both levels from netlist sha256 [string range [lindex $hashes 0] 0 15]"}]

    finish
}

# ============================================================================
# One corner
# ============================================================================

# Each corner has a session of its own, because with several corners loaded
# the fast timing model can take the slow delays.

set library_name suva_tmu_$corner
set lib_file     $view_dir/$library_name.lib
if {![file readable $lib_file]} {
    result liberty 0 "$corner: no file $lib_file"
    result timing 0 "$corner: not run, no Liberty view"
    finish
}
if {![info exists ::env(CELL_LIB)] || ![file readable $::env(CELL_LIB)]} {
    result timing 0 "$corner: not run, no cell Liberty for the driving cells"
    finish
}

read_liberty $::env(CELL_LIB)
read_liberty $lib_file

# ----------------------------------------------------------------------------
# Liberty pins against the abstract
# ----------------------------------------------------------------------------

set cell [get_lib_cells -quiet $library_name/suva_tmu]
if {$cell eq ""} {
    result liberty 0 "$corner: no cell suva_tmu in library $library_name"
    result timing 0 "$corner: not run, no cell"
    finish
}
set lib_pins {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port has_members]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend lib_pins [get_name [$members next]]
        }
        $members finish
    } else {
        lappend lib_pins [get_name $port]
    }
}
$iterator finish
set lef_names [dict keys $pins]
set only_lib [lmap name $lib_pins {expr {$name in $lef_names ? [continue] : $name}}]
set only_lef [lmap name $lef_names {expr {$name in $lib_pins ? [continue] : $name}}]
set detail "$corner: [llength $lib_pins] pins, as in the LEF"
if {[llength $only_lib] || [llength $only_lef]} {
    set detail "$corner: only in the Liberty view: [first_names $only_lib]; only in the LEF: [first_names $only_lef]"
}
result liberty [expr {![llength $only_lib] && ![llength $only_lef]}] $detail

# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------

# One instance of the block with every port on a top-level port of the same
# name, so that the block's constraints apply unchanged at the top.
set top_file [file join $::env(VIEWS_WORK) top_$corner.v]
set channel [open $top_file w]
puts $channel "module suva_tmu_top ("
puts $channel "    [join [lmap port $ports {lindex $port 0}] ",\n    "]);"
foreach port $ports {
    lassign $port name direction msb lsb
    puts $channel "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
}
puts $channel "  suva_tmu u_tmu ("
puts $channel "    [join [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] ",\n    "]);"
puts $channel "endmodule"
close $channel

read_verilog $top_file
link_design suva_tmu_top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The model holds the block's clock latency in clock tree path arcs, which
# count only on propagated clocks. The flag makes the constraints propagate
# the clocks, as after the chip's clock tree. Without it every output would
# arrive 3.9 to 6.0 ns early at ss_100C_1v60.
set ::clock_tree_built 1

# The repository's functional constraints, not the view's own SDC. The SRAM
# derate in them matches no cell at the top and sets nothing.
set sdc_errors {}
if {[catch {source $::env(VIEWS_SDC)} message]} {
    lappend sdc_errors $message
}

set periods {}
foreach clock {core_clk axi_clk} {
    set found [sta::find_clock $clock]
    lappend periods [expr {$found eq "NULL" || $found eq "" ? "none" : [format %.2f [sta::time_sta_ui [$found period]]]}]
}
result sdc [expr {![llength $sdc_errors] && "none" ni $periods}] \
    "$corner: $::env(VIEWS_SDC), core_clk [lindex $periods 0] ns, axi_clk [lindex $periods 1] ns[expr {[llength $sdc_errors] ? ", [lindex $sdc_errors 0]" : ""}]"

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set report_file [file join $::env(VIEWS_WORK) timing_$corner.rpt]
set groups {
    links   {link*}
    results {trg_*}
    axi     {s_axi_*}
}

# The block ignores the protection inputs and address bits 1 and 0, and bit 0
# of each response is always 0 (Suva-TMU interface, sections 2.1 and 4.1).
# These ports have no arcs in the model, so they are counted apart.
set untimed {^s_axi_(a[rw]prot\[[0-9]+\]|a[rw]addr\[[01]\]|[br]resp\[0\])$}

proc worst {slacks} {
    if {![llength $slacks]} { return none }
    return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

set summary {}
sta::redirect_file_begin $report_file
dict for {group pattern} $groups {
    set names [lsort -dictionary [lmap name [dict keys $bits] {expr {[string match $pattern $name] ? $name : [continue]}}]]
    set objects [get_ports $names]
    set inputs  [lmap port $objects {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
    set outputs [lmap port $objects {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
    if {[llength $inputs]} {
        report_checks -from $inputs -path_delay min_max -format full_clock_expanded
    }
    if {[llength $outputs]} {
        report_checks -to $outputs -path_delay min_max -format full_clock_expanded
    }

    set unconstrained {}
    set skipped 0
    set slacks {max {} min {}}
    foreach port $objects {
        if {[regexp $untimed [get_full_name $port]]} {
            incr skipped
            continue
        }
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                lappend unconstrained "[get_full_name $port] ($side)"
                continue
            }
            dict lappend slacks $side $slack
        }
    }
    set detail [format "%s: %-8s %3d ports, worst setup slack %s ns, hold %s ns" \
        $corner $group [expr {[llength $objects] - $skipped}] [worst [dict get $slacks max]] [worst [dict get $slacks min]]]
    if {$skipped} {
        append detail ", $skipped ignored or constant ports apart"
    }
    if {[llength $unconstrained]} {
        append detail ", no slack at [first_names $unconstrained]"
    }
    # The ports meet the budgets only with no negative slack on either side.
    set negative 0
    foreach side {max min} {
        set value [worst [dict get $slacks $side]]
        if {$value ne "none" && $value < 0} {
            set negative 1
        }
    }
    if {$negative} {
        append detail ", a budget missed"
    }
    lappend summary [list [expr {[llength $objects] && ![llength $unconstrained] && !$negative}] $detail]
}
sta::redirect_file_end
foreach line $summary {
    result timing {*}$line
}

finish
