# ==============================================================================
# scan_swap.tcl : plain flops to scan flops
# ==============================================================================

# The scan twin of DFFHQNxN is SDFHxN, with the same QN output, so the
# stored value keeps its polarity. Each scan flop takes the name and nets of
# the flop it replaces. SI stays open until the chains are stitched.
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[LR])$} $master -> edge size suffix]} {
        continue
    }
    set twin [[ord::get_db] findMaster SDF${edge}x${size}_$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        error "scan_swap: $master [$inst getName] has no scan twin"
    }
}
puts "scan_swap: $swapped flops swapped"
