# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Pad nets of the chains and the test strap
proc pad_net {pad_name pin_name} {
    set inst [[ord::get_db_block] findInst $pad_name]
    if {$inst eq "NULL"} {
        error "stitch: no pad $pad_name"
    }
    set iterm [$inst findITerm $pin_name]
    return [list $inst $iterm [$iterm getNet]]
}
lassign [pad_net {*}$test_mode_pad] test_pad test_iterm test_mode_net

# Scan flops by place
set flops {}
set scan_masters [dict values $scan_map]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "stitch: $flop_count scan flops for $scan_chains chains"
}

# Chains by height
# The flops are cut into equal bands from south to north, and chain k takes
# the k-th band, so that it runs from link_data[k] on the west side to
# tx_data[k] on the east side, whose pads rise in the same order.
set flops [lsort -integer -index 2 $flops]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [expr {($chain + 1) * $flop_count / $scan_chains}]
    lappend chains [lrange $flops $first [expr {$last - 1}]]
    set first $last
}

# Order within a band
# Each band is walked in lanes about 30 um high, west to east and back, with
# an odd number of lanes so that the chain ends at the east side.
set lane_height [expr {30.0 * $dbu}]
set ordered_chains {}
foreach band $chains {
    set low [lindex $band 0 2]
    set high [lindex $band end 2]
    set lanes [expr {max(1, round(($high - $low) / $lane_height))}]
    if {$lanes % 2 == 0} {
        incr lanes
    }
    set step [expr {max(1.0, double($high - $low + 1) / $lanes)}]
    set walk {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set members {}
        foreach flop $band {
            if {min($lanes - 1, int(([lindex $flop 2] - $low) / $step)) == $lane} {
                lappend members $flop
            }
        }
        set members [lsort -integer -index 1 $members]
        if {$lane % 2} {
            set members [lreverse $members]
        }
        lappend walk {*}$members
    }

    # No chain ends on the first stage of a synchronizer, whose capture
    # would then reach the scan output in the same shift.
    set end [expr {[llength $walk] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
        if {![string match $sync_first_stage [[lindex $walk $index 0] getName]]} break
    }
    if {$index < 0} {
        error "stitch: a chain holds nothing but synchronizer first stages"
    }
    if {$index != $end} {
        set last_flop [lindex $walk $end]
        lset walk $end [lindex $walk $index]
        lset walk $index $last_flop
    }
    lappend ordered_chains [lmap flop $walk {lindex $flop 0}]
}

# Output net of a flop, made where the flop drives nothing yet
proc flop_output {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain and put its test-mode mux in front of the output pad
set core [$block getCoreArea]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $ordered_chains $chain]
    lassign $scan_in_pads pad_pattern pin_name
    lassign [pad_net [format $pad_pattern $chain] $pin_name] in_pad in_iterm previous
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [flop_output $inst]
    }

    lassign $scan_out_pads pad_pattern pin_name
    lassign [pad_net [format $pad_pattern $chain] $pin_name] out_pad out_iterm functional
    set mux [odb::dbInst_create $block [$db findMaster $scan_out_mux] "u_scan_out_mux_$chain"]
    set output [odb::dbNet_create $block "scan_out_$chain"]
    $out_iterm disconnect
    $out_iterm connect $output
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $test_mode_net
    [$mux findITerm X] connect $output

    # Next to the pad, just inside the core
    set pin [$out_iterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$mux getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$mux getMaster] getHeight])}]
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED

    puts "stitch: chain $chain, [llength $members] flops from [$in_pad getName] to [$out_pad getName], last [[lindex $members end] getName]"
}
