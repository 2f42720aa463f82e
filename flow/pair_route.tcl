# ==============================================================================
# pair_route.tcl : trial route of two abutted copies
# ==============================================================================

set started  [clock milliseconds]
set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(BUILD_DIR)
set views    $::env(PAIR_VIEWS)
set offset   0
if {[info exists ::env(PAIR_OFFSET)] && $::env(PAIR_OFFSET) ne ""} {
    set offset $::env(PAIR_OFFSET)
}

set report_file $build/pair_route.rpt
set lines       {}
set failures    {}

# Every way out of the script writes the report first.
proc finish {} {
    set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
    set text $::lines
    lappend text [format "%-20s %.1f s" "run time" [expr {([clock milliseconds] - $::started) / 1000.0}]]
    foreach failure $::failures {
        lappend text "FAIL  $failure"
    }
    lappend text "pair route: $verdict"
    set report [open $::report_file w]
    puts $report [join $text "\n"]
    close $report
    puts [join $text "\n"]
    exit [expr {$verdict eq "FAIL"}]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set tech_lef     $platform/lef/asap7_tech_1x_201209.lef
set block_lef    $views/hbu.lef
set pair_netlist $views/log/hbu_pair.v
foreach file [list $tech_lef $block_lef $pair_netlist] {
    if {![file readable $file]} {
        lappend failures "input     $file is missing"
    }
}
if {![string is double -strict $offset]} {
    lappend failures "input     offset of the east copy '$offset' is not a number"
}
if {[llength $failures]} {
    finish
}

read_lef $tech_lef
read_lef $block_lef
read_verilog $pair_netlist
link_design hbu_pair

lappend lines [format "%-20s %s" abstract $block_lef]
lappend lines [format "%-20s %s" netlist $pair_netlist]

# ------------------------------------------------------------------------------
# Die and copies
# ------------------------------------------------------------------------------
# The copies stand on a strip of 8.64 um that takes the place of the channel
# below the row, where the top runs the clock, reset, strap and scan wires.
# The strip height is a whole number of every track pitch from M1 to M9, so
# the copies keep the top's tracks in y.
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster hbu]
set width  [$master getWidth]
set height [$master getHeight]
set strip  [expr {round(8.64 * $dbu)}]
set east_x [expr {$width + round($offset * $dbu)}]

$block setDieArea [odb::new_Rect 0 0 [expr {$east_x + $width}] [expr {$strip + $height}]]
source $platform/openRoad/make_tracks.tcl

foreach {name x} [list u_west 0 u_east $east_x] {
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation $x $strip
    $inst setPlacementStatus FIRM
}

if {$east_x < $width} {
    lappend failures [format "placement u_east overlaps u_west by %.3f um" [expr {double($width - $east_x) / $dbu}]]
}

lappend lines [format "%-20s %.3f x %.3f um" "block" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
lappend lines [format "%-20s x = %.3f um, %.3f abutment pitches of 0.432 um" "u_east" \
    [expr {double($east_x) / $dbu}] [expr {double($east_x) / $dbu / 0.432}]]

# ------------------------------------------------------------------------------
# Pins of the top
# ------------------------------------------------------------------------------
# Layer and corners of each pin shape of a net in the top. The copies are R0,
# so a block pin moves by the origin of its copy alone.
proc pin_boxes {net} {
    set boxes {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] \
                    [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        }
    }
    return $boxes
}

# A link port of the top takes the very shape of the block pin that it meets
# at the die edge, as the neighbour in the row would. A south port lies on the
# strip's south edge straight below its block pin, with the same M5 shape, and
# the router climbs to the pin from below. Clock, reset and scan enable reach
# both copies, so their ports stand below the pin of u_west and the strip
# carries them east to u_east.
foreach bterm [$block getBTerms] {
    lassign [lindex [lsort -integer -index 1 [pin_boxes [$bterm getNet]]] 0] layer left bottom right top
    if {$bottom == $strip} {
        set bottom 0
        set top    [expr {$top - $strip}]
    }
    place_pin -pin_name [$bterm getName] -layer $layer \
        -location [list [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]] \
        -pin_size [list [expr {double($right - $left) / $dbu}] [expr {double($top - $bottom) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Pin on pin joints
# ------------------------------------------------------------------------------
# A net whose pin shapes touch on one layer is joined without wire, and the
# open check of the router counts it so. The nets from u_west to u_east must
# all be joined this way, because the row leaves no room for a wire between
# the copies. Each top link port lies on its block pin in the same way.
proc pins_touch {net} {
    set boxes [pin_boxes $net]
    lassign [lindex $boxes 0] layer left bottom right top
    foreach box [lrange $boxes 1 end] {
        lassign $box other_layer other_left other_bottom other_right other_top
        if {$other_layer ne $layer || $other_left > $right || $other_right < $left ||
            $other_bottom > $top || $other_top < $bottom} {
            return 0
        }
    }
    return 1
}

set link_nets {}
set link_gaps {}
set port_joints 0
foreach net [$block getNets] {
    set touching [pins_touch $net]
    if {[llength [$net getBTerms]]} {
        incr port_joints $touching
        continue
    }
    lappend link_nets [$net getName]
    if {!$touching} {
        lassign [pin_boxes $net] pin other_pin
        lassign $pin layer left bottom right top
        lassign $other_pin other_layer other_left other_bottom other_right other_top
        set gap [expr {max(max($left, $other_left) - min($right, $other_right),
                           max($bottom, $other_bottom) - min($top, $other_top))}]
        lappend link_gaps [$net getName] [expr {double($gap) / $dbu}]
    }
}
set link_count  [llength $link_nets]
set link_joints [expr {$link_count - [dict size $link_gaps]}]
lappend lines [format "%-20s %d of %d nets from u_west to u_east" "pin on pin" $link_joints $link_count]
lappend lines [format "%-20s %d top ports on their block pins" "" $port_joints]
if {[dict size $link_gaps]} {
    set widest [tcl::mathfunc::max {*}[dict values $link_gaps]]
    lappend failures [format "abutment  %d of %d link nets are not pin on pin, gaps up to %.3f um, first %s" \
        [dict size $link_gaps] $link_count $widest [lindex [lsort -dictionary [dict keys $link_gaps]] 0]]
}

# ------------------------------------------------------------------------------
# Global and detailed route
# ------------------------------------------------------------------------------
set_routing_layers -signal M2-M7

if {[catch {global_route -verbose -guide_file $build/pair_route.guide} message]} {
    lappend failures "route     global route stopped: $message"
    finish
}

set drc_file $build/pair_route_drc.rpt
if {[catch {
    detailed_route -output_drc $drc_file -verbose 1
} message]} {
    lappend failures "route     detailed route stopped: $message"
    finish
}

write_def $build/pair_route.def

# ------------------------------------------------------------------------------
# Violations, routed and open nets
# ------------------------------------------------------------------------------
set violations 0
set drc [open $drc_file]
foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc
lappend lines [format "%-20s %d" "router violations" $violations]
if {$violations} {
    lappend failures "route     $violations violations of the detailed router in [file tail $drc_file]"
}

set signal_nets 0
set wired       0
set open_nets   {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr wired
    } elseif {![pins_touch $net]} {
        lappend open_nets [$net getName]
    }
}
lappend lines [format "%-20s %d of %d nets" "routed with wire" $wired $signal_nets]

# The open check of the router names every net whose wire misses a pin. A
# net whose pins touch is struck from its list, because some versions of the
# check count wire alone.
set joined [tee -variable open_text {design_is_routed -verbose}]
set named  0
foreach {match name} [regexp -all -inline -line {Net (\S+) is} $open_text] {
    incr named
    set net [$block findNet $name]
    if {$net ne "NULL" && ![pins_touch $net] && $name ni $open_nets} {
        lappend open_nets $name
    }
}
if {!$joined && !$named} {
    lappend failures "route     the open check fails on nets that it does not name"
}

set open_count [llength $open_nets]
lappend lines [format "%-20s %d" "open or unrouted" $open_count]
if {$open_count} {
    set open_nets [lsort -dictionary $open_nets]
    lappend failures [format "route     %d nets open or unrouted: %s%s" $open_count [join [lrange $open_nets 0 7] " "] \
        [expr {$open_count > 8 ? " and [expr {$open_count - 8}] more" : ""}]]
}

finish
