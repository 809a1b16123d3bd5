# Clock gates and gated registers by unit

set netlist_file [lindex $argv 0]
set file [open $netlist_file]
set text [read $file]
close $file

# Gates and the clock nets that they drive
# Instances of the gate cell, written or inferred, are found by their cell
# name. Each instance statement is taken up to its closing parenthesis.
set gate_of_net [dict create]
set gates [dict create]
foreach {match name body} [regexp -all -inline {sg13g2_slgcp_1\s+(\S+)\s*\(([^;]*)\);} $text] {
    if {![regexp {\.GCLK\(([^)]*)\)} $body -> net]} {
        error "clock_gates: $name has no GCLK connection"
    }
    dict set gate_of_net [string trim $net] $name
    dict set gates $name 0
}

# Unit of an instance: the level below u_core, or the core itself
proc unit_of {name} {
    set parts [split [string trimleft $name \\] /]
    if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
        return [lindex $parts 1]
    }
    return core
}

# Registers on each gated clock
# A gate counts with the unit of the registers that it drives, since the
# written gate of the lanes stands in the core itself.
set gate_unit [dict create]
foreach {match name body} [regexp -all -inline {(?:\n)\s*sg13g2_\w+\s+(\S+)\s*\(([^;]*)\);} $text] {
    if {![regexp {\.CLK\(([^)]*)\)} $body -> net]} continue
    set net [string trim $net]
    if {[dict exists $gate_of_net $net]} {
        set gate [dict get $gate_of_net $net]
        dict incr gates $gate
        if {![dict exists $gate_unit $gate]} {
            dict set gate_unit $gate [unit_of $name]
        }
    }
}

set units [dict create]
dict for {name count} $gates {
    set unit [expr {[dict exists $gate_unit $name] ? [dict get $gate_unit $name] : [unit_of $name]}]
    dict update units $unit entry {
        if {![info exists entry]} {
            set entry {0 0 0}
        }
        lassign $entry gate_count register_count written
        incr gate_count
        incr register_count $count
        if {![string match *clockgate* $name]} {
            incr written
        }
        set entry [list $gate_count $register_count $written]
    }
}

puts [format "%-16s %6s %8s %10s" unit gates written registers]
set total_gates 0
set total_registers 0
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] gate_count register_count written
    puts [format "%-16s %6d %8d %10d" $unit $gate_count $written $register_count]
    incr total_gates $gate_count
    incr total_registers $register_count
}
puts [format "%-16s %6d %8s %10d" total $total_gates "" $total_registers]
