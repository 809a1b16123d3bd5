# Floorplan and scan check

source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# Spoil the design first where CHECK_EDIT names a script, to test the check
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "check_floorplan: applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures 0

proc verdict {item passed text} {
    puts "check_floorplan: $item: [expr {$passed ? "ok" : "FAIL"}], $text"
    if {!$passed} {
        incr ::failures
    }
}

proc microns {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# Instance by its hierarchical name, which DEF keeps with escaped dividers
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {/ \\/} $name]]
    }
    return $inst
}

# Cells by kind
set macro_insts {}
set cell_insts {}
set pad_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_insts $inst
    } elseif {[$master isPad]} {
        lappend pad_insts $inst
    } elseif {[$master isCore]} {
        lappend cell_insts $inst
    }
}

# Utilization of the placed design
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst $cell_insts {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set macro_area 0.0
foreach inst $macro_insts {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= $utilization_max}] \
    [format "%.1f%% of the core (cells %.3f mm2, macros %.3f mm2, at most %.0f%%)" \
        [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu / 1e6}] \
        [expr {$macro_area / $dbu / $dbu / 1e6}] [expr {100 * $utilization_max}]]

# Macros: places, orientation and the edge that faces the logic
set halo [expr {round($macro_halo * $dbu)}]
set band [expr {round($macro_band * $dbu)}]
set boxes {}
foreach {name x anchor offset orient pin_edge} $macros {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        verdict "macro $name" 0 "not in the design"
        continue
    }
    set box [box_of [$inst getBBox]]
    dict set boxes $name $box
    lassign $box x0 y0 x1 y1

    # Pin edge from the signal pins' mean place
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set mean_x [expr {$sum_x / $count}]
    set mean_y [expr {$sum_y / $count}]
    set distances [list south [expr {$mean_y - $y0}] north [expr {$y1 - $mean_y}] \
        west [expr {$mean_x - $x0}] east [expr {$x1 - $mean_x}]]
    set facing [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    verdict "macro $name pins" [expr {$facing eq $pin_edge}] "pins face $facing ([$inst getOrient]), planned $pin_edge"

    # Room for logic beyond the pin edge
    set depth [expr {round(20.0 * $dbu)}]
    switch $facing {
        south { set front [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
        north { set front [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
        west { set front [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
        east { set front [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
    }
    lassign $front fx0 fy0 fx1 fy1
    set open [expr {$fx0 >= [$core xMin] && $fx1 <= [$core xMax] && $fy0 >= [$core yMin] && $fy1 <= [$core yMax]}]
    foreach other $macro_insts {
        if {$other ne $inst && [overlap $front [box_of [$other getBBox]]]} {
            set open 0
        }
    }
    verdict "macro $name front" $open "the 20 um beyond its pin edge lie in the core, clear of other macros"

    # Halo and the spare bands
    set own [$inst getHalo]
    set halo_ok [expr {$own ne "NULL" && min([$own xMin], [$own yMin], [$own xMax], [$own yMax]) >= $halo}]
    verdict "macro $name halo" $halo_ok "a halo of at least $macro_halo um"
    set clear [expr {min($y0 - [$core yMin], [$core yMax] - $y1)}]
    verdict "macro $name band" [expr {$clear >= $band}] "[microns $clear] um from the north or south core edge, at least $macro_band"
}

# Keep-outs: no cell in a macro's halo or in a spare band
set south_band [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $band}]]
set north_band [list [$core xMin] [expr {[$core yMax] - $band}] [$core xMax] [$core yMax]]
set keepouts [list south_band $south_band north_band $north_band]
dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend keepouts "halo of $name" [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set intruders [dict create]
foreach inst $cell_insts {
    set box [box_of [$inst getBBox]]
    foreach {area keepout} $keepouts {
        if {[overlap $box $keepout]} {
            dict lappend intruders $area [$inst getName]
        }
    }
}
foreach {area keepout} $keepouts {
    set found [expr {[dict exists $intruders $area] ? [dict get $intruders $area] : {}}]
    verdict "keep-out $area" [expr {[llength $found] == 0}] \
        "[llength $found] cells inside[expr {[llength $found] ? ", such as [lindex $found 0]" : ""}]"
}
foreach area {south_band north_band} {
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [box_of [$blockage getBBox]]
        lassign $box bx0 by0 bx1 by1
        lassign [dict get $keepouts $area] kx0 ky0 kx1 ky1
        if {![$blockage isSoft] && $bx0 <= $kx0 && $by0 <= $ky0 && $bx1 >= $kx1 && $by1 >= $ky1} {
            set covered 1
        }
    }
    verdict "keep-out $area blockage" $covered "a hard placement blockage covers the band"
}

# Channels between macros
dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    dict for {other other_box} $boxes {
        lassign $other_box ox0 oy0 ox1 oy1
        if {$other eq $name || $ox0 < $x1 || $oy0 >= $y1 || $oy1 <= $y0} continue
        set gap [expr {$ox0 - $x1}]
        if {$gap > round($macro_channel_max * $dbu)} continue
        set channel [list $x1 [expr {max($y0, $oy0)}] $ox0 [expr {min($y1, $oy1)}]]
        lassign $channel cx0 cy0 cx1 cy1
        set covered 0
        foreach blockage [$block getBlockages] {
            lassign [box_of [$blockage getBBox]] bx0 by0 bx1 by1
            if {$bx0 <= $cx0 && $by0 <= $cy0 && $bx1 >= $cx1 && $by1 >= $cy1} {
                set covered 1
            }
        }
        verdict "channel $name to $other" [expr {$gap >= round($macro_channel_min * $dbu) && $covered}] \
            "[microns $gap] um wide (at least $macro_channel_min), [expr {$covered ? "blocked" : "no blockage"}]"
    }
}

# Pads: sides, pins facing the core and supply pads kept apart
proc side_of {box} {
    lassign $box x0 y0 x1 y1
    set core $::core
    if {$y1 <= [$core yMin]} {
        return south
    } elseif {$y0 >= [$core yMax]} {
        return north
    } elseif {$x1 <= [$core xMin]} {
        return west
    }
    return east
}
set supply_count [dict create]
set listed {}
dict for {side names} $pad_sides {
    set wrong {}
    foreach name $names {
        lappend listed $name
        set inst [find_inst $name]
        if {$inst eq "NULL" || [$inst getPlacementStatus] eq "NONE"} {
            lappend wrong "$name unplaced"
            continue
        }
        set box [box_of [$inst getBBox]]
        if {[side_of $box] ne $side} {
            lappend wrong "$name on the [side_of $box] side"
        }
        set master [[$inst getMaster] getName]
        if {$master in $pad_supply_masters} {
            dict incr supply_count "$side $master"
        }

        # Signal pin on the pad's edge next to the core
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {$pin_name ni {p2c c2p}} continue
            lassign $box x0 y0 x1 y1
            lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
            switch $side {
                south { set gap [expr {$y1 - $py1}] }
                north { set gap [expr {$py0 - $y0}] }
                west { set gap [expr {$x1 - $px1}] }
                east { set gap [expr {$px0 - $x0}] }
            }
            if {$gap > $dbu} {
                lappend wrong "$name/$pin_name [microns $gap] um from the core-side edge"
            }
        }
    }
    verdict "pads $side" [expr {[llength $wrong] == 0}] \
        "[llength $names] pads[expr {[llength $wrong] ? ": [join [lrange $wrong 0 2] {, }]" : ""}]"
}
set stray {}
foreach inst $pad_insts {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master] && [$inst getName] ni $listed} {
        lappend stray [$inst getName]
    }
}
verdict "pads listed" [expr {[llength $stray] == 0 && [llength $listed] == 69}] \
    "[llength $listed] pads placed by side, [llength $stray] others"

# Supply pads: 1 VDD, 1 VSS, 2 IOVDD and 2 IOVSS on the west and east sides,
# 2 of each on the north and south sides
foreach side {west east north south} {
    set wanted [expr {$side in {west east} ? {1 1 2 2} : {2 2 2 2}}]
    set found [lmap master $pad_supply_masters {
        expr {[dict exists $supply_count "$side $master"] ? [dict get $supply_count "$side $master"] : 0}
    }]
    verdict "supply pads $side" [expr {$found eq $wanted}] "VDD, VSS, IOVDD, IOVSS: $found (planned $wanted)"
}
set touching {}
foreach inst $pad_insts {
    if {[[$inst getMaster] getName] ni $pad_supply_masters} continue
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    foreach other $pad_insts {
        set other_master [[$other getMaster] getName]
        if {$other eq $inst || [string match sg13g2_Filler* $other_master] || $other_master eq "sg13g2_Corner"} continue
        lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
        if {$ox0 <= $x1 && $x0 <= $ox1 && $oy0 <= $y1 && $y0 <= $oy1} {
            lappend touching "[$inst getName] and [$other getName]"
        }
    }
}
verdict "supply pads apart" [expr {[llength $touching] == 0}] \
    "[llength $touching] abutting pairs[expr {[llength $touching] ? ", such as [lindex $touching 0]" : ""}]"

# Scan chains from link_data to tx_data
set scan_masters [dict values $scan_map]
set scan_flops [dict create]
foreach inst $cell_insts {
    if {[[$inst getMaster] getName] in $scan_masters} {
        dict set scan_flops [$inst getName] 0
    }
}
proc pad_net {pattern chain pin} {
    set inst [find_inst [format $pattern $chain]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [[$inst findITerm $pin] getNet]
}

# Repair may put buffers or pairs of inverters on any net, and may size the
# scan output muxes, so the chains are traced through both and the muxes are
# known by their function.
proc repeater_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return [list [[$inst findITerm X] getNet] 0]
    }
    if {[string match sg13g2_inv_* $master]} {
        return [list [[$inst findITerm Y] getNet] 1]
    }
    return {}
}

proc is_scan_out_mux {inst} {
    string match [regsub {_[0-9]+$} $::scan_out_mux {}]_* [[$inst getMaster] getName]
}

# Nets that carry a net's value through repeaters, itself included
proc buffered {net} {
    set found [list $net]
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set next [repeater_output [$iterm getInst]]
            if {$next eq "" || [lindex $next 0] eq "NULL"} continue
            lassign $next out flip
            set out_inverted [expr {$inverted ^ $flip}]
            if {!$out_inverted} {
                lappend found $out
            }
            lappend pending [list $out $out_inverted]
        }
    }
    return $found
}

# Scan inputs and mux inputs that a net reaches through repeaters
proc scan_loads {net} {
    set found {}
    foreach carrier [buffered $net] {
        foreach iterm [$carrier getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {SCD A1}} {
                lappend found [list [$iterm getInst] $pin]
            }
        }
    }
    return $found
}

set test_mode_nets [buffered [[[find_inst [lindex $test_mode_pad 0]] findITerm [lindex $test_mode_pad 1]] getNet]]
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [pad_net {*}[lreplace $scan_in_pads 1 0 $chain]]
    set out_net [pad_net {*}[lreplace $scan_out_pads 1 0 $chain]]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
        set next {}
        set mux ""
        foreach load [scan_loads $net] {
            lassign $load inst pin
            if {$pin eq "SCD" && [dict exists $scan_flops [$inst getName]]} {
                lappend next $inst
            } elseif {$pin eq "A1" && [is_scan_out_mux $inst]} {
                set mux $inst
            }
        }
        if {[llength $next] > 1} {
            lappend chain_faults "chain $chain forks after $length flops"
            break
        }
        if {[llength $next] == 0} {
            if {$mux ne "" && $out_net in [buffered [[$mux findITerm X] getNet]] && [[$mux findITerm S] getNet] in $test_mode_nets} {
                set ended 1
            }
            break
        }
        set inst [lindex $next 0]
        dict incr scan_flops [$inst getName]
        incr length
        set last [$inst getName]
        set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length
    if {!$ended} {
        lappend chain_faults "chain $chain does not reach its tx_data mux"
    }
    if {[string match $sync_first_stage $last]} {
        lappend chain_faults "chain $chain ends on $last"
    }
}
set unchained [llength [lmap {name count} $scan_flops { if {$count == 1} continue; set name }]]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict "scan chains" [expr {[llength $chain_faults] == 0}] \
    "$scan_chains chains[expr {[llength $chain_faults] ? ": [join [lrange $chain_faults 0 2] {; }]" : " from link_data to tx_data"}]"
verdict "scan lengths" [expr {$spread <= 1}] "lengths [lsort -integer -unique $lengths], spread $spread (at most 1)"
verdict "scan flops" [expr {$unchained == 0}] "[dict size $scan_flops] scan flops, $unchained in no chain or in two"

# Scan enable tree
set scan_enable [[[find_inst [lindex $scan_enable_pad 0]] findITerm [lindex $scan_enable_pad 1]] getNet]
set pending [list $scan_enable]
set widest 0
set reached 0
set enabled [dict create]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] in {SCE}} {
            incr reached
            dict set enabled [$inst getName] 1
        } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
verdict "scan enable tree" [expr {$widest <= 8}] "reaches $reached scan enable pins, at most $widest loads a net (8 allowed)"

# Test enables of the clock gates
# Every gate, written or inferred by synthesis, must take scan_en, or its
# registers stop shifting whenever its enable is low.
set gate_count 0
set off_tree {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    incr gate_count
    if {![dict exists $enabled [$inst getName]]} {
        lappend off_tree [$inst getName]
    }
}
verdict "clock gates" [expr {[llength $off_tree] == 0}] \
    "$gate_count gates, [expr {$gate_count - [llength $off_tree]}] with the test enable on the scan_en tree[expr {[llength $off_tree] ? ", not [join [lrange $off_tree 0 2] {, }]" : ""}]"

# Lanes over the macro bits that feed them
# Where the settings name lanes, each lane's registers must stand in the band
# above the macro row that holds its coefficient bits, centred over the pins
# of those bits. The pins are found by tracing the lane's distribute
# registers back through logic to the read registers and on to the macro.
# The check reads no Liberty, so registers are known as the scan flops.
proc data_sources {registers} {
    set sources {}
    set pins {}
    set seen [dict create]
    set queue [lmap inst $registers { $inst findITerm D }]
    while {[llength $queue]} {
        set iterm [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend pins $driver
            } elseif {[dict exists $seen [$inst getName]]} {
                continue
            } elseif {[$master getName] in $::scan_masters} {
                dict set seen [$inst getName] 1
                lappend sources $inst
            } else {
                dict set seen [$inst getName] 1
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend queue $input
                    }
                }
            }
        }
    }
    return [list $sources $pins]
}

if {[info exists lane_module]} {
    set lane_centres {}
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        set registers {}
        set coef_registers {}
        foreach inst $cell_insts {
            set name [string map {\\ {}} [$inst getName]]
            foreach stage $lane_stages {
                if {[string match "$lane_module/$stage\\\[$lane\\\]*" $name]} {
                    lappend registers $inst
                    if {$stage eq [lindex $lane_stages 0]} {
                        lappend coef_registers $inst
                    }
                }
            }
        }
        set pins {}
        foreach source [lindex [data_sources $coef_registers] 0] {
            lappend pins {*}[lindex [data_sources [list $source]] 1]
        }
        if {![llength $registers] || ![llength $pins]} {
            verdict "lane $lane" 0 "[llength $registers] registers, [llength $pins] macro pins of its bits"
            continue
        }
        set xs [lsort -integer [lmap inst $registers { expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2} }]]
        set ys [lsort -integer [lmap inst $registers { expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2} }]]
        set centre_x [lindex $xs [expr {[llength $xs] / 2}]]
        set centre_y [lindex $ys [expr {[llength $ys] / 2}]]
        set pin_left [tcl::mathfunc::min {*}[lmap pin $pins { [$pin getBBox] xMin }]]
        set pin_right [tcl::mathfunc::max {*}[lmap pin $pins { [$pin getBBox] xMax }]]
        set macro_top [tcl::mathfunc::max {*}[lmap pin $pins { [[$pin getInst] getBBox] yMax }]]
        set band_top [$core yMax]
        foreach other $macro_insts {
            set box [$other getBBox]
            if {[$box yMin] > $macro_top && [$box xMin] < $pin_right && [$box xMax] > $pin_left} {
                set band_top [expr {min($band_top, [$box yMin])}]
            }
        }
        set over [expr {$centre_x >= $pin_left && $centre_x <= $pin_right && $centre_y > $macro_top && $centre_y < $band_top}]
        verdict "lane $lane" $over [format "%d registers centred at (%s, %s), over its %d macro pins from %s to %s and in the band from %s to %s" \
            [llength $registers] [microns $centre_x] [microns $centre_y] [llength $pins] [microns $pin_left] [microns $pin_right] \
            [microns $macro_top] [microns $band_top]]
    }
}

# Signal routing layers
set layer_names {Metal1 Metal2 Metal3 Metal4 Metal5}
lassign [split $signal_layers -] low high
verdict "routing layers" [expr {$low in $layer_names && $high in $layer_names && $top_signal_layer eq "Metal5" && $high eq $top_signal_layer}] \
    "signals on $signal_layers, top layer $top_signal_layer (Metal1 to Metal5)"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
