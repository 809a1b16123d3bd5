# Power grid

source flow/settings.tcl

read_db $flow_dir/4_scan_swap.odb

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro grids
# Metal5 straps cross the macros' upright Metal4 supply pins and meet the
# TopMetal1 straps above. The macros' VDD! pins cover only the periphery by
# the pin edge and VDDARRAY! the array, so the pitch puts a VDD strap over
# both in either orientation. The grids take a token halo, because a halo of
# 0 means the instance's own of 10 um, and u_desc and u_headroom stand only
# 2 um apart.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 0.01 \
    -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -nets VDD -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $macro_strap_offset
add_pdn_stripe -grid macros -layer Metal5 -nets VSS -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_offset + $macro_strap_pitch / 2.0}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# Pad feeds
# Each core supply pad is joined to its bar of the core ring, and no other
# pad is, so the core draws its current from those twelve pads alone. The
# ring keeps VSS inside and VDD outside. A feed runs from the pad's supply
# pin nearest the core on TopMetal2, except a VSS feed on the north and south
# sides, where the bars lie on TopMetal2 and the feed passes under the VDD bar
# on TopMetal1. Where the core straps of that layer cross the ring, the feed
# follows a strap of its own net and stays clear of the other net's.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set inner_edge [expr {round($ring_core_offset * $dbu)}]
set outer_edge [expr {round(($ring_core_offset + $ring_width + $ring_spacing) * $dbu)}]
set margin [expr {round(10.0 * $dbu)}]
set half_feed [expr {round(10.0 * $dbu)}]
set feed_gap [expr {round(10.0 * $dbu)}]
set feeds {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch $master {
        sg13g2_IOPadVdd { set net_name VDD; set reach $outer_edge }
        sg13g2_IOPadVss { set net_name VSS; set reach $inner_edge }
        default { continue }
    }
    set net [$block findNet $net_name]
    set box [$inst getBBox]
    if {[$box yMax] <= [$core yMin]} {
        set side south
    } elseif {[$box yMin] >= [$core yMax]} {
        set side north
    } elseif {[$box xMax] <= [$core xMin]} {
        set side west
    } else {
        set side east
    }

    # Supply pin shape in the core half of the pad, on TopMetal2 where the
    # pad has one there (the bond edge carries the pin too)
    set pin {}
    set pad_centre [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2) \
        + abs(([$box yMin] + [$box yMax]) / 2 - ([$core yMin] + [$core yMax]) / 2)}]
    set transform [$inst getTransform]
    foreach layer_name {TopMetal2 TopMetal1} {
        foreach mpin [[[$inst getMaster] findMTerm [string tolower $net_name]] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne $layer_name} continue
                set rect [odb::Rect]
                $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $rect
                set distance [expr {abs(([$rect xMin] + [$rect xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2) \
                    + abs(([$rect yMin] + [$rect yMax]) / 2 - ([$core yMin] + [$core yMax]) / 2)}]
                if {$distance < $pad_centre && ($pin eq "" || $distance < [lindex $pin 0])} {
                    set pin [list $distance $layer_name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
        if {$pin ne ""} break
    }
    lassign $pin distance pin_layer left bottom right top
    set layer TopMetal2
    if {$side in {south north} && $net_name eq "VSS"} {
        set layer TopMetal1
    }

    # Span along the pad edge, narrowed onto a strap of the net where the
    # core straps of the feed's layer run through the ring there
    set across [expr {$side in {south north}}]
    set low [expr {$across ? max($left, [$box xMin] + $margin) : max($bottom, [$box yMin] + $margin)}]
    set high [expr {$across ? min($right, [$box xMax] - $margin) : min($top, [$box yMax] - $margin)}]
    if {($across && $layer eq "TopMetal1") || (!$across && $layer eq "TopMetal2")} {
        set centre ""
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE" || [[$sbox getTechLayer] getName] ne $layer} continue
                switch $side {
                    south { set through [expr {[$sbox yMin] < [$core yMin]}] }
                    north { set through [expr {[$sbox yMax] > [$core yMax]}] }
                    west { set through [expr {[$sbox xMin] < [$core xMin]}] }
                    east { set through [expr {[$sbox xMax] > [$core xMax]}] }
                }
                set middle [expr {$across ? ([$sbox xMin] + [$sbox xMax]) / 2 : ([$sbox yMin] + [$sbox yMax]) / 2}]
                if {$through && $middle >= $low && $middle <= $high} {
                    set centre $middle
                }
            }
        }
        if {$centre eq ""} {
            error "pdn: no $net_name strap on $layer crosses the ring next to [$inst getName]"
        }
        set low [expr {max($low, $centre - $half_feed)}]
        set high [expr {min($high, $centre + $half_feed)}]
    }

    # Split a wide feed into straps
    # Top metal wider than 30 um needs slots, so a feed across the whole pin
    # is drawn as straps of at most 20 um with 10 um between them.
    set count [expr {int(ceil(double($high - $low + $feed_gap) / (2 * $half_feed + $feed_gap)))}]
    set width [expr {(($high - $low - ($count - 1) * $feed_gap) / $count) / 10 * 10}]
    for {set strap 0} {$strap < $count} {incr strap} {
        set strap_low [expr {$low + $strap * ($width + $feed_gap)}]
        set strap_high [expr {$strap_low + $width}]

        # Feed from the pin across the ring to the core-side edge of its bar
        switch $side {
            south { set feed [list $strap_low $bottom $strap_high [expr {[$core yMin] - $reach}]] }
            north { set feed [list $strap_low [expr {[$core yMax] + $reach}] $strap_high $top] }
            west { set feed [list $left $strap_low [expr {[$core xMin] - $reach}] $strap_high] }
            east { set feed [list [expr {[$core xMax] + $reach}] $strap_low $right $strap_high] }
        }
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire [$tech findLayer $layer] {*}$feed STRIPE
        lappend feeds [list [$inst getName] $net_name [expr {$pin_layer ne $layer}] $feed]
    }
    puts "pdn: [$inst getName] feeds $net_name on $layer from its $pin_layer pin in $count straps"
}

# Vias where a feed meets its bar or a TopMetal1 pad pin
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pad_feeds -existing
add_pdn_connect -grid pad_feeds -layers {TopMetal1 TopMetal2}
pdngen

# Vias inside the pads and bond pads
# The second pass also joins the pads' own TopMetal1 and TopMetal2 pin
# shapes, at the bond edge and over the supply rails, and the two metals of
# each supply pad's bond pad. Those cells carry TopVia2 arrays of their own,
# and a generated array over them merges with their cuts into cuts of the
# wrong size (TV2.a) and spacing (TV2.b). Only the vias that take a feed down
# to a TopMetal1 rail are kept, so the kit's layout stays as drawn.
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set pad ""
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isPad] && ![[$inst getMaster] isCover]} continue
                set pad_box [$inst getBBox]
                if {[$sbox xMin] >= [$pad_box xMin] && [$sbox xMax] <= [$pad_box xMax] && [$sbox yMin] >= [$pad_box yMin] && [$sbox yMax] <= [$pad_box yMax]} {
                    set pad [$inst getName]
                    break
                }
            }
            if {$pad eq ""} continue
            set needed 0
            foreach feed $feeds {
                lassign $feed feed_pad feed_net down area
                lassign $area x0 y0 x1 y1
                if {$feed_pad eq $pad && $down && [$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1} {
                    set needed 1
                }
            }
            if {!$needed} {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }
}
puts "pdn: $removed vias removed inside pads"

# Supply check
# The chip has no supply ports, so the check takes the pads' supply pins as
# the main part of each net and fails on any grid piece cut off from them.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals -error_file $flow_dir/5_pdn_$net.rpt
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

write_db $flow_dir/5_pdn.odb
write_def $flow_dir/5_pdn.def
