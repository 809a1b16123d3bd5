# Power of a sign-off run by class and unit

# Each instance of power/instances.tsv goes to one class by its cell and
# name: registers, clock gates, clock tree buffers (named by the tree
# builder), macros, pads, spares, and the rest as logic. Units are the levels below
# u_core, and cells outside them count as the core's.
set tsv_file [lindex $argv 0]
set file [open $tsv_file]
gets $file header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "power_by_unit: $tsv_file has an unknown header: $header"
}

proc class_of {name cell} {
    if {[string match spare_* $name]} {
        return spares
    }
    switch -glob -- $cell {
        sg13g2_sdf* - sg13g2_df* { return registers }
        sg13g2_slgcp* - sg13g2_lgcp* { return gates }
        RM_* { return macros }
        sg13g2_IOPad* { return pads }
    }
    if {[string match clkbuf* $name] || [string match clkload* $name]} {
        return tree
    }
    return logic
}

set classes {registers gates tree macros pads logic spares}
set by_class [dict create]
set by_unit [dict create]
set lines 0
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        error "power_by_unit: line [expr {$lines + 2}] has [llength $fields] fields"
    }
    lassign $fields name cell internal switching leakage total
    set class [class_of $name $cell]
    set parts [split $name /]
    set unit [expr {[lindex $parts 0] eq "u_core" && [llength $parts] > 2 ? [lindex $parts 1] : "core"}]
    if {![dict exists $by_class $class]} {
        dict set by_class $class 0.0
    }
    dict set by_class $class [expr {[dict get $by_class $class] + $total * 1e3}]
    if {$class in {registers gates}} {
        set key [list $unit $class]
        if {![dict exists $by_unit $key]} {
            dict set by_unit $key {0 0.0}
        }
        lassign [dict get $by_unit $key] count power
        dict set by_unit $key [list [incr count] [expr {$power + $total * 1e3}]]
    }
    incr lines
}
close $file
if {$lines == 0} {
    error "power_by_unit: $tsv_file holds no instance"
}

puts "power_by_unit: $lines instances of $tsv_file"
foreach class $classes {
    set power [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : 0.0}]
    puts [format "class %-10s %8.3f mW" $class $power]
}
foreach key [lsort [dict keys $by_unit]] {
    lassign $key unit class
    lassign [dict get $by_unit $key] count power
    puts [format "unit %-14s %-10s %5d %8.3f mW" $unit $class $count $power]
}
