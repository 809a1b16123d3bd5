# Scan hold ECO on release 1.1's delivered database

# Release 1.1's macros take their functional requests while the chains
# shift, so the first load stores unknown words that a later capture reads.
# This metal-only ECO holds each macro request pin (A_MEN, B_MEN) low while
# scan_en is high, as the derivative's RTL does: one free spare multiplexer
# for each pin passes the request while scan_en is low and its tied-low
# input while scan_en is high, which is the request and not scan_en. No
# cell is added, moved or resized.

source flow/settings.tcl

# Start and output databases
set start_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
set out_dir [expr {[info exists ::env(ECO_SCAN_DIR)] ? $::env(ECO_SCAN_DIR) : "build/eco_scan"}]
file mkdir $out_dir
set scan_en_pad u_pad_scan_en
set spare_master sg13g2_mux2_1
set fanout_limit 8

foreach lib [concat $lib_files $fast_lib_files] {
    read_liberty $lib
}
read_db $start_dir/final.odb
source $rc_script
follow_extraction_rules $rcx_rules
set_dont_use $place_dont_use
set ::clock_tree_built 1
source flow/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc loads_of {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Pins over their slew limit, as report_check_types lists them
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# Timing before the change, on extracted wires
# The output pads' board-facing pins are over the Liberty's slew limit
# before the change too; sign-off does not judge them. The change may add
# no pin to that list.
extract_for_timing $rcx_rules
report_scenes eco_scan_before $out_dir/eco_scan_before.rpt
set slew_before [slew_violators]
puts "eco_scan_hold: [llength $slew_before] pins over their slew limit before the change"

# The macros' request pins
set request_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_MEN B_MEN} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend request_pins $iterm
    }
}
if {[llength $request_pins] != 9} {
    error "eco_scan_hold: [llength $request_pins] macro request pins, 9 expected"
}

# Free spare multiplexers
# A spare's output drives nothing until an ECO uses it.
set free {}
foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]] || [[$inst getMaster] getName] ne $spare_master} continue
    set output [$inst findITerm X]
    if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} continue
    lappend free $inst
}
puts "eco_scan_hold: [llength $free] free $spare_master spares"

# The scan_en tree, followed from the pad through buffers and inverters
# alone, so that every net on it carries scan_en or its inverse; each net's
# polarity counts the inverters before it.
set pad [$block findInst $scan_en_pad]
set tree {}
set inverted [dict create]
set first [[$pad findITerm p2c] getNet]
set front [list $first]
dict set inverted [$first getName] 0
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    lappend tree $net
    foreach load [loads_of $net] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master - kind]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set next [$output getNet]
                if {[dict exists $inverted [$next getName]]} continue
                dict set inverted [$next getName] \
                    [expr {[dict get $inverted [$net getName]] ^ ($kind eq "inv")}]
                lappend front $next
            }
        }
    }
}
puts "eco_scan_hold: scan_en tree of [llength $tree] nets,\
    [llength [lsearch -all [dict values $inverted] 1]] of them inverted"
set room [dict create]
foreach net $tree {
    dict set room [$net getName] [expr {$fanout_limit - [llength [loads_of $net]]}]
}

# Where each pin's hold gate may go
# The gate may sit at the pin, or at the input of any buffer or inverter
# upstream whose output drives that chain alone, with an even number of
# inverters between it and the pin, so that the same tied-low input holds
# the pin low. A gate at a chain's buffer keeps that buffer's drive of the
# long wire to the macro; a weak spare there would miss the pin's slew limit.
proc hold_points {pin} {
    set points [list $pin]
    set parity 0
    set load $pin
    while 1 {
        set net [$load getNet]
        if {[llength [loads_of $net]] != 1} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] - kind]} break
        set parity [expr {$parity ^ ($kind eq "inv")}]
        set load [$inst findITerm A]
        if {$load eq "NULL" || [$load getNet] eq "NULL"} break
        if {!$parity} {
            lappend points $load
        }
    }
    return $points
}

# A bad input for the ECO's own checks may replace the procedures above
# (tests/cases/eco_scan_at_pin.tcl).
if {[info exists ::env(ECO_SCAN_EDIT)]} {
    source $::env(ECO_SCAN_EDIT)
}

# Choose a spare, a point and a scan_en net for each pin
# Each pin takes the point and free spare nearest to each other.
set plan {}
set taken {}
foreach iterm $request_pins {
    set best ""
    foreach point [hold_points $iterm] {
        set place [centre [[$point getInst] getBBox]]
        if {$point eq $iterm} {
            set place [centre [$iterm getBBox]]
        }
        foreach spare $free {
            if {$spare in $taken} continue
            set reach [distance [centre [$spare getBBox]] $place]
            if {$best eq "" || $reach < $best_reach} {
                set best $spare
                set best_point $point
                set best_reach $reach
            }
        }
    }
    if {$best eq ""} {
        error "eco_scan_hold: no free $spare_master spare for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend taken $best
    set spare_place [centre [$best getBBox]]
    set scan_net ""
    foreach net $tree {
        if {[dict get $room [$net getName]] <= 0} continue
        foreach other [$net getITerms] {
            set reach [distance [centre [[$other getInst] getBBox]] $spare_place]
            if {$scan_net eq "" || $reach < $scan_reach} {
                set scan_net $net
                set scan_reach $reach
            }
        }
    }
    if {$scan_net eq ""} {
        error "eco_scan_hold: no net of the scan_en tree has room for a load"
    }
    dict incr room [$scan_net getName] -1
    lappend plan [list $iterm $best_point $best $scan_net]
    set where [expr {$best_point eq $iterm ? "at the pin" :
        "at [[$best_point getInst] getName]/A ([[[$best_point getInst] getMaster] getName])"}]
    puts [format "eco_scan_hold: %s/%s, gate %s: %s, %.1f um away; %s from %s, %.1f um from the spare" \
        [string map {\\ {}} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] $where [$best getName] \
        [expr {double($best_reach) / $dbu}] [expr {[dict get $inverted [$scan_net getName]] ? "scan_en inverted" : "scan_en"}] \
        [$scan_net getName] [expr {double($scan_reach) / $dbu}]]
}

# Wire each spare as the hold gate of its pin
# The request goes to the input that the select passes while scan_en is low
# (A0 from a scan_en net, A1 from an inverted one), and the other input
# stays on the spare's tie-low net.
global_route -start_incremental
set touched {}
foreach item $plan {
    lassign $item iterm point spare scan_net
    set request [$point getNet]
    set data_pin [expr {[dict get $inverted [$scan_net getName]] ? "A1" : "A0"}]
    set kept_pin [expr {$data_pin eq "A0" ? "A1" : "A0"}]
    set tie_net [[$spare findITerm $kept_pin] getNet]
    set old_nets [list [[$spare findITerm $data_pin] getNet] [[$spare findITerm S] getNet]]
    foreach net [concat [list $tie_net] $old_nets] {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[[$other getInst] getMaster] getName]
            }
        }
        if {$driver ne $spare_tie_low} {
            error "eco_scan_hold: [$spare getName] has an input on [$net getName], not on a $spare_tie_low"
        }
    }
    set macro [string map {\\ {}} [[$iterm getInst] getName]]
    set held_name "[file dirname $macro]/[string tolower [[$iterm getMTerm] getName]]_held"
    set held [odb::dbNet_create $block $held_name]
    $spare setDoNotTouch 0
    foreach net $old_nets {
        $net setDoNotTouch 0
    }
    foreach net [concat [list $request $scan_net $held] $old_nets] {
        if {$net ni $touched} {
            lappend touched $net
        }
    }
    set old_output [[$spare findITerm X] getNet]
    if {$old_output ne "NULL"} {
        [$spare findITerm X] disconnect
        if {[llength [$old_output getITerms]] == 0} {
            odb::dbNet_destroy $old_output
        }
    }
    [$spare findITerm $data_pin] disconnect
    [$spare findITerm $data_pin] connect $request
    [$spare findITerm S] disconnect
    [$spare findITerm S] connect $scan_net
    [$spare findITerm X] connect $held
    $point disconnect
    $point connect $held
    $spare setDoNotTouch 1
    puts "eco_scan_hold: [$spare getName] $data_pin [$request getName], S [$scan_net getName],\
        tied [$tie_net getName], X $held_name"
}

# Route the touched nets again
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $out_dir/eco_scan_congestion.rpt
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer \
    -output_drc $out_dir/eco_scan_drc.rpt -verbose 1
finish_routes
set antennas [check_antennas -report_file $out_dir/eco_scan_antenna.rpt]
set faults [count_wiring_faults]
puts "eco_scan_hold: $antennas antenna violations, $faults wiring faults"
if {$antennas > 0 || $faults > 0} {
    error "eco_scan_hold: the rerouted nets are not clean"
}
puts "eco_scan_hold: [llength $touched] nets with new wires"

# Final views
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $bond_pad $out_dir/final.v

# Timing of every mode on extracted wires
# The request paths take one multiplexer more; every scene must still meet
# setup and hold.
extract_for_timing $rcx_rules
report_scenes eco_scan $out_dir/eco_scan_timing.rpt
# The macros' pins have tight slew limits, and a spare is a weak driver.
set slew_new {}
foreach pin [slew_violators] {
    if {$pin ni $slew_before} {
        lappend slew_new $pin
    }
}
puts "eco_scan_hold: [llength $slew_new] more pins over their slew limit after the change: $slew_new"
set missed {}
if {[llength $slew_new] > 0} {
    lappend missed "slew limits"
}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    puts [format "eco_scan_hold: %-12s setup %.3f ns, hold %.3f ns" $scene $setup $hold]
    if {$setup < 0.0 || $hold < 0.0} {
        lappend missed $scene
    }
}
if {[llength $missed]} {
    error "eco_scan_hold: [join $missed {, }] missed"
}
puts "eco_scan_hold: every scene meets timing"
