# Late clock leaf for the capture test

if {$argc != 4} {
    puts stderr "usage: tclsh capture_late_leaf.tcl NETLIST SDF LATE_SDF FLOP_LIST"
    exit 1
}
lassign $argv netlist_path sdf_path late_sdf_path flop_list_path

# The leaf is made later than its shortest capture path, skew included, by
# this margin, so that the hold break does not hang on the flop's hold limit
set margin 1.0
set search_limit 3.0

# Names as the SDF writes them, without escapes
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc is_buffer {master} {
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc is_inverter {master} {
    return [string match sg13g2_inv_* $master]
}

proc is_flop {master} {
    return [string match sg13g2_sdf* $master]
}

# Read the netlist
set fd [open $netlist_path r]
set text [read $fd]
close $fd
set output_pins {X Y Q Q_N p2c GCLK L_HI L_LO}
set cells 0
foreach statement [split $text ";"] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> master name ports]} continue
    if {$master in {module input output inout wire assign}} continue
    if {[regexp {^sg13g2_(fill|decap|Filler|Corner|antenna)} $master]} continue
    set original $name
    set name [plain $name]
    set netlist_name($name) $original
    set cell_master($name) $master
    incr cells
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^(){},\s]+)\s*\)} $ports] {
        set net [plain $net]
        set pin_net($name/$pin) $net
        lappend cell_pins($name) $pin
        if {$pin in $output_pins} {
            set net_driver($net) $name/$pin
        } else {
            lappend net_loads($net) $name/$pin
        }
    }
}
unset text
puts "late leaf: read $cells cells of $netlist_path"

# Read the delays, taking the least value of each path and wire
set fd [open $sdf_path r]
set instance ""
set paths 0
while {[gets $fd line] >= 0} {
    if {[regexp {^\s*\(INSTANCE\s*(\S*)\)} $line -> instance]} {
        set instance [plain $instance]
        continue
    }
    if {[regexp {\(IOPATH (\S+) (\S+) (.*)$} $line -> from to values]} {
        set least {}
        foreach {-> first} [regexp -all -inline {\(([-0-9.]+):} $values] {
            if {$least eq "" || $first < $least} {
                set least $first
            }
        }
        if {$least eq ""} continue
        set key $instance/$from/$to
        if {![info exists arc_delay($key)] || $least < $arc_delay($key)} {
            set arc_delay($key) $least
        }
        incr paths
        continue
    }
    if {[regexp {\(INTERCONNECT (\S+) (\S+) \(([-0-9.]+):} $line -> from to first]} {
        set wire_delay([plain $from]>[plain $to]) $first
    }
}
close $fd
puts "late leaf: read $paths paths and [array size wire_delay] wires of $sdf_path"

proc wire {from to} {
    global wire_delay
    if {[info exists wire_delay($from>$to)]} {
        return $wire_delay($from>$to)
    }
    return 0.0
}

proc arc {instance from to} {
    global arc_delay
    if {[info exists arc_delay($instance/$from/$to)]} {
        return $arc_delay($instance/$from/$to)
    }
    return ""
}

proc output_of {instance} {
    global pin_net
    foreach pin {X Y GCLK} {
        if {[info exists pin_net($instance/$pin)]} {
            return $pin
        }
    }
    return ""
}

# Walk the clock tree from the link clock pad and note each sink's arrival
# and the buffer that drives it
set root u_pad_link_clk/p2c
set work [list [list $pin_net($root) $root [arc u_pad_link_clk pad p2c] 0]]
while {[llength $work] > 0} {
    set work [lassign $work item]
    lassign $item net driver arrival gated
    if {![info exists net_loads($net)]} continue
    foreach load $net_loads($net) {
        set instance [string range $load 0 [expr {[string last / $load] - 1}]]
        set pin [string range $load [expr {[string last / $load] + 1}] end]
        set master $cell_master($instance)
        set at [expr {$arrival + [wire $driver $load]}]
        set through [expr {[is_buffer $master] || [is_inverter $master] \
            || ([string match sg13g2_mux2* $master] && $pin in {A0 A1}) \
            || ([string match sg13g2_slgcp* $master] && $pin eq "CLK")}]
        if {$through} {
            set out [output_of $instance]
            set delay [arc $instance $pin $out]
            if {$delay eq ""} {
                set delay 0.0
            }
            set behind_gate [expr {$gated || [string match sg13g2_slgcp* $master]}]
            lappend work [list $pin_net($instance/$out) $instance/$out [expr {$at + $delay}] $behind_gate]
        } else {
            set clock_arrival($instance) $at
            set clock_gated($instance) $gated
            set driver_instance [string range $driver 0 [expr {[string last / $driver] - 1}]]
            lappend branch_sinks($driver_instance) $load
        }
    }
}

# A leaf is a clock buffer whose output reaches flop clock pins alone
set leaves {}
foreach buffer [lsort [array names branch_sinks]] {
    if {![is_buffer $cell_master($buffer)]} continue
    set flops {}
    foreach sink $branch_sinks($buffer) {
        set instance [string range $sink 0 [expr {[string last / $sink] - 1}]]
        if {![is_flop $cell_master($instance)] || ![string match */CLK $sink]} {
            set flops {}
            break
        }
        lappend flops $instance
    }
    if {[llength $flops] == 0} continue
    lappend leaves $buffer
    set leaf_flops($buffer) $flops
    foreach flop $flops {
        set leaf_of($flop) $buffer
    }
}
puts "late leaf: [llength $leaves] leaf buffers drive flops alone"

# Source of a scan input, through buffers, delay cells and inverters
proc scan_source {flop} {
    global pin_net net_driver cell_master
    set net $pin_net($flop/SCD)
    while {[info exists net_driver($net)]} {
        set driver $net_driver($net)
        set instance [string range $driver 0 [expr {[string last / $driver] - 1}]]
        set master $cell_master($instance)
        if {[is_buffer $master] || [is_inverter $master]} {
            set net $pin_net($instance/A)
            continue
        }
        return $instance
    }
    return ""
}

# Keep the leaves whose flops shift only from a link_data pad or from flops
# of the same leaf. Any other scan input would see the late clock in shift
# as well, and the test would fail on the shift instead of the capture. A
# flop behind a clock gate captures only where the pattern opens its gate,
# so leaves behind gates are left out too.
set candidates {}
foreach leaf $leaves {
    set clean 1
    foreach flop $leaf_flops($leaf) {
        if {$clock_gated($flop)} {
            set clean 0
            break
        }
        set source [scan_source $flop]
        if {[string match u_pad_link_data_* $source]} continue
        if {[info exists leaf_of($source)] && $leaf_of($source) eq $leaf} continue
        set clean 0
        break
    }
    if {$clean} {
        lappend candidates $leaf
    }
}
puts "late leaf: [llength $candidates] leaves shift only from a pad or from their own flops: $candidates"

# Shortest functional path into a flop's D pin from a flop on another leaf,
# as launch clock plus path less the capture clock. The search walks back
# through logic and stops at flops, pads, ties and macros.
proc shortest_capture_path {flop} {
    global pin_net net_driver cell_master cell_pins clock_arrival leaf_of search_limit output_pins
    set best ""
    set best_source ""
    set work [list [list $flop D 0.0]]
    array set reached {}
    while {[llength $work] > 0} {
        set work [lassign $work item]
        lassign $item instance pin delay
        if {![info exists pin_net($instance/$pin)]} continue
        set net $pin_net($instance/$pin)
        if {![info exists net_driver($net)]} continue
        set driver $net_driver($net)
        set source [string range $driver 0 [expr {[string last / $driver] - 1}]]
        set out [string range $driver [expr {[string last / $driver] + 1}] end]
        set delay [expr {$delay + [wire $driver $instance/$pin]}]
        set master $cell_master($source)
        if {[is_flop $master]} {
            if {![info exists leaf_of($source)] || $leaf_of($source) eq $leaf_of($flop)} continue
            set launch [arc $source CLK $out]
            if {$launch eq ""} continue
            set path [expr {$clock_arrival($source) + $launch + $delay - $clock_arrival($flop)}]
            if {$best eq "" || $path < $best} {
                set best $path
                set best_source $source
            }
            continue
        }
        if {![regexp {^sg13g2_} $master] || [regexp {^sg13g2_(IOPad|tie|slgcp)} $master]} continue
        if {$delay > $search_limit} continue
        if {[info exists reached($driver)] && $reached($driver) <= $delay} continue
        set reached($driver) $delay
        foreach input $cell_pins($source) {
            if {$input in $output_pins} continue
            set step [arc $source $input $out]
            if {$step eq ""} continue
            lappend work [list $source $input [expr {$delay + $step}]]
        }
    }
    return [list $best $best_source]
}

# Take the candidate with the shortest capture path
set chosen ""
foreach leaf $candidates {
    foreach flop $leaf_flops($leaf) {
        lassign [shortest_capture_path $flop] path source
        if {$path eq ""} continue
        puts [format "late leaf:   %s: %s from %s, %.3f ns" $leaf $flop $source $path]
        if {$chosen eq "" || $path < $chosen_path} {
            set chosen $leaf
            set chosen_path $path
            set chosen_flop $flop
            set chosen_source $source
        }
    }
}

# Without such a leaf, make the clock pins of the chains' first flops late
# Where the chains are stitched across leaves, every leaf holds a flop whose
# scan input comes from another leaf over a path as short as its capture
# paths, so no leaf can be late in capture alone. A first flop shifts from
# its pad, which changes at the falling edge. Its clock pin is made 10 ns
# late, past every change of its data input in the shift, which the cell's
# checks would flag whatever the scan enable is, and short of the falling
# edge, so that a capture takes the value launched by the same edge. The
# bench runs the memory self-test with the same delays before the patterns,
# so flops of the SPI port, the registers, the self-test controller and the
# memory wrappers are left out.
set late_pins {}
set late_branch_ns 10.0
set self_test_units {u_core/u_spi_port/* u_core/u_regs/* u_core/u_mbist/* u_core/u_bins/* u_core/u_coef_a/*
    u_core/u_coef_b/* u_core/u_delay/* u_core/u_desc/* u_core/u_headroom/* u_core/u_pred/* u_core/u_sums/*}
if {$chosen eq ""} {
    puts "late leaf: no leaf shifts from its own flops alone; making the first flops of the chains late"
    foreach flop [lsort [array names leaf_of]] {
        set in_self_test 0
        foreach pattern $self_test_units {
            if {[string match $pattern $flop]} {
                set in_self_test 1
            }
        }
        if {!$in_self_test && [string match u_pad_link_data_* [scan_source $flop]]} {
            lappend late_pins $flop/CLK
            lappend heads $flop
        }
    }
    if {[llength $late_pins] == 0} {
        puts "late leaf: ERROR: no candidate leaf has a capture path from another leaf, and no chain starts at a pad"
        exit 1
    }
    set chosen [lindex $heads 0]
    set leaf_flops($chosen) $heads
}
if {[llength $late_pins] == 0} {
    set added [format %.3f [expr {$chosen_path + $margin}]]
    puts [format "late leaf: chose %s (%d flops, clock at %.3f ns), whose flop %s captures from %s on %s in %.3f ns" \
        $chosen [llength $leaf_flops($chosen)] $clock_arrival($chosen_flop) $chosen_flop $chosen_source \
        $leaf_of($chosen_source) $chosen_path]
    puts "late leaf: adding $added ns to every IOPATH of $chosen"
} else {
    set added [format %.3f $late_branch_ns]
    puts "late leaf: adding $added ns to the clock wires into [llength $late_pins] first flops: $late_pins"
}

# Copy the SDF with the leaf's paths delayed
set in [open $sdf_path r]
set out [open $late_sdf_path w]
set instance ""
set changed 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*\(INSTANCE\s*(\S*)\)} $line -> instance]} {
        set instance [plain $instance]
    } elseif {([llength $late_pins] == 0 && $instance eq $chosen && [string match *(IOPATH* $line])
              || ([llength $late_pins] > 0 && [regexp {\(INTERCONNECT \S+ (\S+) } $line -> to] && [plain $to] in $late_pins)} {
        set edited ""
        set rest $line
        while {[regexp -indices {\(([-0-9.]+):([-0-9.]*):([-0-9.]+)\)} $rest whole]} {
            lassign $whole first last
            set values [split [string range $rest [expr {$first + 1}] [expr {$last - 1}]] :]
            set later {}
            foreach value $values {
                if {$value eq ""} {
                    lappend later ""
                } else {
                    lappend later [format %.3f [expr {$value + $added}]]
                }
            }
            append edited [string range $rest 0 [expr {$first - 1}]] ( [join $later :] )
            set rest [string range $rest [expr {$last + 1}] end]
        }
        set line $edited$rest
        incr changed
    }
    puts $out $line
}
close $in
close $out
if {$changed == 0} {
    puts "late leaf: ERROR: no delay of $chosen changed in $sdf_path"
    exit 1
}
puts "late leaf: $changed rows changed, written to $late_sdf_path"

# List the leaf's flops as the netlist names them
set fd [open $flop_list_path w]
foreach flop $leaf_flops($chosen) {
    puts $fd $netlist_name($flop)
}
close $fd
puts "late leaf: [llength $leaf_flops($chosen)] flops listed in $flop_list_path"
