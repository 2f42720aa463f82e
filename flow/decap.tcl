# ==============================================================================
# decap.tcl : decoupling cells beside the clock tree and force pipeline
# ==============================================================================

# Decaps go into the gaps of the placed rows next to clock tree cells first,
# then next to cells of the force pipeline, which switch most. Each gap gets
# decaps over half its width at most, so routing repair still finds room,
# and the total stays within a tenth of the free row area.
set block        [ord::get_db_block]
set decap_cells  {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
set decap_fill   0.5
set decap_share  0.10

# ------------------------------------------------------------------------------
# Clock tree cells
# ------------------------------------------------------------------------------
# The tree is traced from the clock port through buffers and inverters.
set tree_cells {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set net   [lindex $nets 0]
    set nets  [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} $master] && ![dict exists $tree_cells [$inst getName]]} {
            dict set tree_cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Gaps in the rows
# ------------------------------------------------------------------------------
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cells_by_row {}
foreach row [$block getRows] {
    dict set cells_by_row [[$row getBBox] yMin] {}
}
set row_ys [dict keys $cells_by_row]

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box  [$inst getBBox]
    set name [$inst getName]
    set kind other
    if {[dict exists $tree_cells $name]} {
        set kind tree
    } elseif {[string match u_force.* $name]} {
        set kind force
    }
    set cell [list [$box xMin] [$box xMax] $kind]
    if {[$box dy] <= $row_height} {
        if {[dict exists $cells_by_row [$box yMin]]} {
            dict lappend cells_by_row [$box yMin] $cell
        }
        continue
    }
    foreach row_y $row_ys {
        if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
            dict lappend cells_by_row $row_y $cell
        }
    }
}

set free_area 0
set gaps {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y   [$row_box yMin]
    set cells   [lsort -integer -index 0 [dict get $cells_by_row $row_y]]
    set start   [$row_box xMin]
    set before  edge
    foreach cell $cells {
        lassign $cell left right kind
        if {$right <= [$row_box xMin] || $left >= [$row_box xMax]} {
            continue
        }
        if {$left > $start} {
            set width [expr {$left - $start}]
            incr free_area $width
            set rank [expr {"tree" in [list $before $kind] ? 0 : ("force" in [list $before $kind] ? 1 : 2)}]
            if {$rank < 2} {
                lappend gaps [list $rank $row $start $width]
            }
        }
        if {$right > $start} {
            set start $right
            set before $kind
        }
    }
    if {$start < [$row_box xMax]} {
        incr free_area [expr {[$row_box xMax] - $start}]
    }
}

# ------------------------------------------------------------------------------
# Decaps
# ------------------------------------------------------------------------------
set masters {}
foreach name $decap_cells {
    lappend masters [[ord::get_db] findMaster $name]
}
set budget [expr {$decap_share * $free_area}]
set used 0
set count 0
foreach gap [lsort -integer -index 0 [lsort -integer -index 3 -decreasing $gaps]] {
    lassign $gap rank row start width
    set room [expr {int($width * $decap_fill)}]
    set position $start
    foreach master $masters {
        while {[$master getWidth] <= $room && $used + [$master getWidth] <= $budget} {
            set inst [odb::dbInst_create $block $master decap_$count]
            $inst setOrient   [$row getOrient]
            $inst setLocation $position [[$row getBBox] yMin]
            $inst setPlacementStatus PLACED
            set position [expr {$position + [$master getWidth]}]
            set room     [expr {$room - [$master getWidth]}]
            incr used [$master getWidth]
            incr count
        }
    }
}

global_connect
puts [format "decap: %d cells, %.1f um2, %.1f%% of the free row area" $count \
    [expr {[ord::dbu_to_microns $used] * [ord::dbu_to_microns $row_height]}] \
    [expr {100.0 * $used / $free_area}]]
