# Scan flop swap

source flow/settings.tcl

read_db $flow_dir/3_macros.odb
set db [ord::get_db]
set block [ord::get_db_block]

lassign $scan_enable_pad pad_name pin_name
set scan_enable [[[$block findInst $pad_name] findITerm $pin_name] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: $pad_name/$pin_name drives no net"
}

# Swap every flop for the scan flop of the same drive
# The scan flop keeps the flop's name and nets. Its scan enable joins the
# scan_en pad now, and its scan input is stitched after global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_map $master]} continue
    set name [$inst getName]
    set scan_master [$db findMaster [dict get $scan_map $master]]
    set scan_inst [odb::dbInst_create $block $scan_master scan_swap_new]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict incr swapped $master
}

set total 0
dict for {master count} $swapped {
    puts "scan_swap: $count $master to [dict get $scan_map $master]"
    incr total $count
}
puts "scan_swap: $total flops swapped"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master] || [string match sg13g2_dlh* $master] || [string match sg13g2_dll* $master]} {
        error "scan_swap: [$inst getName] ($master) has no scan flop"
    }
}

# Test enables of the clock gates
# Synthesis ties the test enable of each gate that it infers, and may buffer
# scan_en on its way to the written gates. Every tied test enable takes the
# scan_en pad's net, so that its registers shift in scan mode whatever the
# enable does. One that scan_en drives through buffers and inverter pairs
# stays as it is. Any other driver stops the step.
proc scan_enable_source {net} {
    set inversions 0
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [list $net $inversions]
        }
        set master [[$driver getInst] getMaster]
        set function [$master getName]
        if {[string match sg13g2_tielo* $function] || [string match sg13g2_tiehi* $function]} {
            return [list tie $inversions]
        }
        if {[string match sg13g2_buf_* $function]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $function]} {
            set net [[[$driver getInst] findITerm A] getNet]
            incr inversions
        } else {
            return [list $net $inversions]
        }
    }
}

set gate_master [$db findMaster sg13g2_slgcp_1]
set gates {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_master} {
        lappend gates $inst
    }
}
set tied 0
set buffered 0
set released_nets {}
foreach gate $gates {
    set test_enable [$gate findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    lassign [scan_enable_source $net] source inversions
    if {$source eq "tie"} {
        incr tied
    } elseif {$source eq $scan_enable && $inversions % 2 == 0} {
        incr buffered
        continue
    } else {
        error "scan_swap: the test enable of [$gate getName] is driven by [$source getName], not by scan_en or a tie cell"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {[lsearch -exact $released_nets $net] < 0} {
        lappend released_nets $net
    }
}

# Remove the tie cells, buffers and inverters that drove only test enables
while {[llength $released_nets]} {
    set net [lindex $released_nets 0]
    set released_nets [lrange $released_nets 1 end]
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(tielo|tiehi|buf_[0-9]+|inv_[0-9]+)$} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            $iterm disconnect
            if {$input ne "NULL" && $input ne $net && [$iterm isInputSignal]} {
                lappend released_nets $input
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}

foreach gate $gates {
    lassign [scan_enable_source [[$gate findITerm SCE] getNet]] source inversions
    if {$source ne $scan_enable || $inversions % 2} {
        error "scan_swap: the test enable of [$gate getName] does not follow scan_en"
    }
}
puts "scan_swap: [llength $gates] clock gates on scan_en, $tied of them tied by synthesis and $buffered behind buffers"

# Join the gates of each enable
# Synthesis gives a gate at most the cell's fanout in registers, so a wide
# enable comes out as several gates on the same clock and enable nets. They
# are joined into as few gates as keep each at or under the largest group,
# and the clock tree puts leaf buffers below each.
if {[info exists clock_gate_max_bits]} {
    set groups [dict create]
    foreach gate $gates {
        set key [list [[$gate findITerm CLK] getNet] [[$gate findITerm GATE] getNet]]
        dict lappend groups $key $gate
    }
    set joined 0
    dict for {key members} $groups {
        if {[llength $members] < 2} continue
        set sinks {}
        foreach gate $members {
            foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend sinks $iterm
                }
            }
        }
        set count [expr {int(ceil([llength $sinks] / double($clock_gate_max_bits)))}]
        set share [expr {int(ceil([llength $sinks] / double($count)))}]
        set kept [lrange [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] 0 [expr {$count - 1}]]
        set index 0
        foreach iterm $sinks {
            set target [[[lindex $kept [expr {$index / $share}]] findITerm GCLK] getNet]
            if {[$iterm getNet] ne $target} {
                $iterm disconnect
                $iterm connect $target
            }
            incr index
        }
        foreach gate $members {
            if {[lsearch -exact $kept $gate] >= 0} continue
            set net [[$gate findITerm GCLK] getNet]
            foreach iterm [$gate getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $gate
            odb::dbNet_destroy $net
            incr joined
        }
    }
    puts "scan_swap: $joined gates joined into others of the same enable"
}

# Gates and gated registers by unit
# A gate counts with the unit of the registers that it drives, since the
# written gate of the lanes stands in the core itself.
proc unit_of {name} {
    set parts [split [string map {\\ ""} $name] /]
    return [expr {[lindex $parts 0] eq "u_core" && [llength $parts] > 2 ? [lindex $parts 1] : "core"}]
}
set units [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master} continue
    set registers 0
    set unit [unit_of [$inst getName]]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            if {$registers == 0} {
                set unit [unit_of [[$iterm getInst] getName]]
            }
            incr registers
        }
    }
    dict update units $unit entry {
        if {![info exists entry]} {
            set entry {0 0}
        }
        set entry [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $registers}]]
    }
}
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] gate_count registers
    puts "scan_swap: clock gates of $unit: $gate_count gates, $registers registers"
}

write_db $flow_dir/4_scan_swap.odb
write_def $flow_dir/4_scan_swap.def
