# ==============================================================================
# spares.tcl : spare cell groups for metal-only ECOs
# ==============================================================================

# A group is one row piece of spare gates, a spare flop and the tie cell that
# holds all their inputs low. Outputs stay open. The groups stand on an even
# grid over the standard-cell rows and are fixed before global placement, so
# the placer packs the logic around them.
set block       [ord::get_db_block]
set spare_tie   TIELOx1_ASAP7_75t_L
set spare_cells {
    INVx2_ASAP7_75t_L    INVx2_ASAP7_75t_L
    NAND2x1_ASAP7_75t_L  NOR2x1_ASAP7_75t_L
    AOI21x1_ASAP7_75t_L  OAI21x1_ASAP7_75t_L
    AO22x1_ASAP7_75t_L   DFFHQNx1_ASAP7_75t_L
}
set spare_share 0.01

# ------------------------------------------------------------------------------
# Group size and grid pitch
# ------------------------------------------------------------------------------
set group_masters [concat [list $spare_tie] $spare_cells]
set group_width 0
foreach name $group_masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    incr group_width [$master getWidth]
}

set logic_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "NONE"} {
        incr logic_cells
    }
}
set groups [expr {int(round($spare_share * $logic_cells / [llength $group_masters]))}]

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set pitch [expr {int(sqrt($row_area / $groups))}]

# ------------------------------------------------------------------------------
# Free row pieces
# ------------------------------------------------------------------------------
# Only macros, taps and end caps are placed at this stage. Each row piece is
# cut at every placed instance that overlaps it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set blocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set free {}
foreach row [$block getRows] {
    set box    [$row getBBox]
    set bottom [$box yMin]
    set upper  [$box yMax]
    set cuts {}
    foreach other $blocked {
        lassign $other left low right high
        if {$low < $upper && $high > $bottom && $right > [$box xMin] && $left < [$box xMax]} {
            lappend cuts [list $left $right]
        }
    }
    set start [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut left right
        if {$left > $start} {
            lappend free [list $row $start $left]
        }
        set start [expr {max($start, $right)}]
    }
    if {$start < [$box xMax]} {
        lappend free [list $row $start [$box xMax]]
    }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# Each grid point takes the nearest free piece that holds a whole group, and
# the group is centred on the point as far as the piece allows. A point whose
# nearest place is more than half a pitch away lies over a macro and is left.
set core [$block getCoreArea]
set placed_groups 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set best {}
        set best_distance [expr {$pitch / 2}]
        set index 0
        foreach piece $free {
            lassign $piece row left right
            set row_y [[$row getBBox] yMin]
            set dy [expr {abs($row_y - $y)}]
            if {$right - $left >= $group_width && $dy <= $best_distance} {
                set origin [[$row getBBox] xMin]
                set want [expr {min(max($x - $group_width / 2, $left), $right - $group_width)}]
                set want [expr {$origin + (($want - $origin + $site_width - 1) / $site_width) * $site_width}]
                if {$want + $group_width <= $right} {
                    set distance [expr {abs($want + $group_width / 2 - $x) + $dy}]
                    if {$distance <= $best_distance} {
                        set best [list $index $want]
                        set best_distance $distance
                    }
                }
            }
            incr index
        }
        if {![llength $best]} {
            continue
        }

        lassign $best index start
        lassign [lindex $free $index] row left right
        set free [lreplace $free $index $index \
            [list $row $left $start] [list $row [expr {$start + $group_width}] $right]]

        set group spare_$placed_groups
        set tie_net [odb::dbNet_create $block ${group}_tie]
        set position $start
        set member 0
        foreach name $group_masters {
            set master [[ord::get_db] findMaster $name]
            set inst [odb::dbInst_create $block $master ${group}_$member]
            $inst setOrient    [$row getOrient]
            $inst setLocation  $position [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                set terminal [$iterm getMTerm]
                if {[$terminal getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$terminal getIoType] eq "INPUT" || ($name eq $spare_tie && [$terminal getIoType] eq "OUTPUT")} {
                    $iterm connect $tie_net
                }
            }
            # The flop is left free of dont-touch, since the tree builder stops
            # on a dont-touch register.
            if {![string match DFF* $name]} {
                $inst setDoNotTouch 1
            }
            set position [expr {$position + [$master getWidth]}]
            incr member
        }
        $tie_net setDoNotTouch 1
        incr placed_groups
    }
}

global_connect
puts "spares: $placed_groups groups of [llength $group_masters] cells on a [ord::dbu_to_microns $pitch] um grid, $groups asked for"
if {$placed_groups < $groups * 0.8} {
    error "spares: only $placed_groups of $groups groups found room"
}
