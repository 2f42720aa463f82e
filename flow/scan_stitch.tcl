# ==============================================================================
# scan_stitch.tcl : scan chains by location
# ==============================================================================

# Flops are cut into 16 stripes of equal count from west to east, one chain
# each, matching the order of the scan pins on the south edge. A chain climbs
# the west half of its stripe and comes back down the east half, so it starts
# and ends near its pins. Falling-edge flops go last in a chain.
set chains      16
set block       [ord::get_db_block]
set and_master  [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $chains} {
    error "scan_stitch: $count scan flops for $chains chains"
}

proc chain_net {block inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set up   [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]

    set rising {}
    set falling {}
    foreach flop [concat $up $down] {
        set inst [lindex $flop 0]
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }

    # Shift path
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst [concat $rising $falling] {
        [$inst findITerm SI] connect $previous
        set previous [chain_net $block $inst]
    }

    # Scan output
    # The RTL ties scan_out low, and synthesis drives the port from a buffer of
    # that constant. An AND with scan_en takes the buffer's place, so the port
    # still reads 0 in functional mode, where the chain's last flop holds data
    # that no reset clears.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_stitch: scan_out\[$chain\] is not driven by a buffer"
    }
    lassign [$driver getLocation] x y
    odb::dbInst_destroy $driver
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $port_net
    lappend lengths [expr {$last - $first + 1}]
}

# ------------------------------------------------------------------------------
# Ties left without loads
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

puts "scan_stitch: $chains chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
