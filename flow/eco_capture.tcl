# Capture ECO on the release 1.0 database

source flow/settings.tcl

# Start and output databases
# The release database stays in the flow's folder, and the changed layout
# goes to a folder of its own, under the same file names.
set release_dir build/flow
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
file mkdir $eco_dir
set modes {func shift bist capture}
set enable_net u_core/u_mbist/enable
set test_mode_pad u_pad_test_mode
set spare_master sg13g2_mux2_1
set slack_tolerance 0.005
set fanout_limit 8

foreach lib [concat $lib_files $fast_lib_files] {
    read_liberty $lib
}
read_db $release_dir/final.odb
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

# Sinks behind a pin through buffers and inverters
proc sinks_behind {iterm} {
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
        return [list $iterm]
    }
    set sinks {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [loads_of [$output getNet]] {
            lappend sinks {*}[sinks_behind $load]
        }
    }
    return $sinks
}

# Macro self-test enables behind the enable register
# Every load of the register's output that leads through buffers and
# inverters to a macro's BIST_EN pin moves behind the hold gate. Such a load
# must lead to BIST_EN pins alone, so that the register's other loads, the
# controller and the scan chain, keep the register's own value.
set enable [$block findNet $enable_net]
if {$enable eq "NULL"} {
    error "eco_capture: no net $enable_net"
}
set enable_driver [driver_of $enable]
set port_enable_net [regsub {enable$} [$enable getName] port_enable]
set port_loads {}
set port_pins {}
foreach load [loads_of $enable] {
    set sinks [sinks_behind $load]
    set bist [lmap sink $sinks {
        if {![regexp {_BIST_EN$} [[$sink getMTerm] getName]]} continue
        set sink
    }]
    if {[llength $bist] == 0} continue
    if {[llength $bist] != [llength $sinks]} {
        error "eco_capture: [[$load getInst] getName] leads to BIST_EN pins and to other loads"
    }
    lappend port_loads $load
    lappend port_pins {*}$bist
}
set all_bist [list]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[regexp {_BIST_EN$} [[$iterm getMTerm] getName]]} {
            lappend all_bist $iterm
        }
    }
}
if {[llength $port_pins] != [llength $all_bist]} {
    error "eco_capture: [llength $port_pins] of [llength $all_bist] BIST_EN pins lie behind $enable_net"
}
puts "eco_capture: $enable_net reaches [llength $port_pins] BIST_EN pins through\
    [llength $port_loads] loads: [lmap load $port_loads {[$load getInst] getName}]"

# Nearest free spare multiplexer
# A spare's output is open until an ECO uses it.
set origin [centre [$enable_driver getInst]]
set spare ""
foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]] || [[$inst getMaster] getName] ne $spare_master} continue
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set open 0
        }
    }
    if {!$open} continue
    set reach [distance [centre $inst] $origin]
    if {$spare eq "" || $reach < $best} {
        set spare $inst
        set best $reach
    }
}
if {$spare eq ""} {
    error "eco_capture: no free $spare_master spare"
}
puts [format "eco_capture: spare %s, %.1f um from the enable register" [$spare getName] [expr {double($best) / $dbu}]]

# Nearest net of the test_mode tree with room for one more load
# The tree is followed from the pad through buffers alone, so every net on
# it carries test_mode itself.
set pad [$block findInst $test_mode_pad]
set tree {}
set front [list [[$pad findITerm p2c] getNet]]
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    lappend tree $net
    foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            }
        }
    }
}
set spare_place [centre $spare]
set test_mode_net ""
foreach net $tree {
    if {[llength [loads_of $net]] >= $fanout_limit} continue
    foreach iterm [$net getITerms] {
        set reach [distance [centre [$iterm getInst]] $spare_place]
        if {$test_mode_net eq "" || $reach < $test_mode_reach} {
            set test_mode_net $net
            set test_mode_reach $reach
        }
    }
}
if {$test_mode_net eq ""} {
    error "eco_capture: no net of the test_mode tree has room for a load"
}
puts [format "eco_capture: test_mode from net %s (%d loads), %.1f um from the spare" [$test_mode_net getName] \
    [llength [loads_of $test_mode_net]] [expr {double($test_mode_reach) / $dbu}]]

# Wire the spare as the hold gate
# The multiplexer passes the enable while test_mode is low and its tied-low
# input while test_mode is high, which is enable and not test_mode.
global_route -start_incremental
set tie_net [[$spare findITerm A0] getNet]
set touched [list $enable $test_mode_net $tie_net]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
set port_enable [odb::dbNet_create $block $port_enable_net]
lappend touched $port_enable
[$spare findITerm A0] disconnect
[$spare findITerm A0] connect $enable
[$spare findITerm S] disconnect
[$spare findITerm S] connect $test_mode_net
[$spare findITerm X] connect $port_enable
foreach load $port_loads {
    $load disconnect
    $load connect $port_enable
}
$spare setDoNotTouch 1
puts "eco_capture: [$spare getName] A0 [$enable getName], S [$test_mode_net getName], A1 [$tie_net getName], X [$port_enable getName]"

# Route the touched nets again
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $eco_dir/eco_capture_congestion.rpt
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer \
    -output_drc $eco_dir/eco_capture_drc.rpt -verbose 1
finish_routes
set antennas [check_antennas -report_file $eco_dir/eco_capture_antenna.rpt]
set faults [count_wiring_faults]
puts "eco_capture: $antennas antenna violations, $faults wiring faults"
if {$antennas > 0 || $faults > 0} {
    error "eco_capture: the rerouted nets are not clean"
}
puts "eco_capture: nets with new wires: [lmap net $touched {$net getName}]"

# Final views
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $bond_pad $eco_dir/final.v

# Timing of every mode on extracted wires
# No scene may lose slack against the release database's final report, and
# capture must be met.
extract_for_timing $rcx_rules
report_scenes eco_capture $eco_dir/eco_capture_timing.rpt
set before [dict create]
set channel [open $release_dir/final_timing.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp {^final: (\S+)\s+worst setup slack\s+(\S+) ns, worst hold slack\s+(\S+) ns} $line -> scene setup hold]} {
        dict set before $scene [list $setup $hold]
    }
}
close $channel
set lost {}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    if {$setup < 0.0 || $hold < 0.0} {
        lappend lost "$scene misses timing"
    }
    if {[dict exists $before $scene]} {
        lassign [dict get $before $scene] setup_before hold_before
        if {$setup < $setup_before - $slack_tolerance || $hold < $hold_before - $slack_tolerance} {
            lappend lost [format "%s lost slack: setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
                $scene $setup_before $setup $hold_before $hold]
        }
    }
}
if {[llength $lost]} {
    error "eco_capture: [join $lost {; }]"
}
puts "eco_capture: every scene keeps its slack"
