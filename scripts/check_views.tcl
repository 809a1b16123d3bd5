# Timing models against the sign-off port figures

# Inputs
# VIEWS_LIB is the timing model of one corner, and VIEWS_STA the sign-off
# timing table of the functional mode at the same corner.
set model_lib $::env(VIEWS_LIB)
set signoff_table $::env(VIEWS_STA)
set work $::env(VIEWS_WORK)
set tolerance_ns 0.010
file mkdir $work
puts "check_views: $model_lib against $signoff_table"

# Read sign-off's worst slack at each signal port
# A port's input figure is the worst slack of the paths that start at it,
# and an output's the worst of the paths that end at it.
set kinds {setup recovery hold removal {output setup} {output hold}}
set signoff_slack [dict create]
set port_rows 0
set file [open $signoff_table r]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        port {
            incr port_rows
        }
        slack {
            lassign $fields - delay kind - slack endpoint startpoint
            if {$kind ni $kinds} {
                continue
            }
            if {[string match "output *" $kind]} {
                set key [list $endpoint $delay]
            } else {
                set key [list $startpoint $delay]
            }
            if {![dict exists $signoff_slack $key] || $slack < [dict get $signoff_slack $key]} {
                dict set signoff_slack $key $slack
            }
        }
    }
}
close $file
if {$port_rows == 0 || [dict size $signoff_slack] == 0} {
    puts "check_views: FAIL, no port or slack rows in $signoff_table"
    exit 1
}

# Wrap the model in a board-level netlist with the chip's ports
read_liberty $model_lib
set model_cell [get_lib_cells */sarmon_chip]
if {[llength $model_cell] != 1} {
    puts "check_views: FAIL, no cell sarmon_chip in $model_lib"
    exit 1
}
set buses [dict create]
set scalars {}
foreach pin [get_lib_pins -of_objects $model_cell] {
    set name [get_property $pin name]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
        continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name - bus bit]} {
        dict lappend buses $bus [list $bit $direction]
    } else {
        lappend scalars [list $name $direction]
    }
}
set scalars [lsearch -all -inline -not -regexp $scalars "^([join [dict keys $buses] |]) "]
set declarations {}
set connections {}
foreach item $scalars {
    lassign $item name direction
    lappend declarations "  $direction $name"
    lappend connections "    .$name\($name\)"
}
dict for {bus bits} $buses {
    set high [tcl::mathfunc::max {*}[lmap bit $bits {lindex $bit 0}]]
    lappend declarations "  [lindex $bits 0 1] \[$high:0\] $bus"
    for {set bit 0} {$bit <= $high} {incr bit} {
        lappend connections "    .$bus\[$bit\]\($bus\[$bit\]\)"
    }
}
set wrapper $work/board.v
set file [open $wrapper w]
puts $file "module board (\n[join [lmap item [concat $scalars [dict keys $buses]] {lindex $item 0}] ",\n"]\n);"
puts $file "[join $declarations ";\n"];"
puts $file "  sarmon_chip u_chip (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design board

# Time the model with the functional constraints
read_sdc constraints/func.sdc
set source_clocks {}
foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]] > 0} {
        lappend source_clocks $clock
    }
}
set_propagated_clock $source_clocks

# Compare port by port
proc model_slack {port delay} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# Ports with a known difference
# A one-cell model cannot credit the clock path that the forwarded tx_clk
# shares with the registers that launch the east link (clock reconvergence
# pessimism), so there it may read lower than the flat layout, never higher.
# The credit is at most the 10% derate spread of the clock path from the
# link_clk pad to the launching registers, about 1.6 ns at the slow corner. The set_max_delay bounds of the asynchronous
# inputs ignore clock latency, which arcs relative to link_clk cannot carry:
# their max figures are printed and not compared.
set forwarded_ports {tx_frame tx_data*}
set forwarded_credit_ns 0.160
set latency_free_ports {rst_n spi_cs_n}

proc matches {port patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $port]} {
            return 1
        }
    }
    return 0
}

set compared 0
set failed 0
set not_compared 0
foreach port [lsort [lmap port [get_ports *] {get_property $port name}]] {
    foreach delay {max min} {
        set key [list $port $delay]
        set model [model_slack [get_ports $port] $delay]
        set have_signoff [dict exists $signoff_slack $key]
        if {$model eq "" && !$have_signoff} {
            continue
        }
        if {$model eq "" || !$have_signoff} {
            puts [format "check_views: FAIL %-14s %s figure only in %s" $port $delay \
                [expr {$have_signoff ? "sign-off" : "the model"}]]
            incr failed
            continue
        }
        set reference [dict get $signoff_slack $key]
        set difference [expr {$model - $reference}]
        if {$delay eq "max" && [matches $port $latency_free_ports]} {
            puts [format "check_views: not compared %-14s %s  model %8.4f ns  sign-off %8.4f ns (bound without clock latency)" \
                $port $delay $model $reference]
            incr not_compared
            continue
        }
        set lowest [expr {[matches $port $forwarded_ports] ? -$forwarded_credit_ns : -$tolerance_ns}]
        set verdict [expr {$difference >= $lowest && $difference <= $tolerance_ns ? "ok" : "FAIL"}]
        puts [format "check_views: %-4s %-14s %s  model %8.4f ns  sign-off %8.4f ns  difference %7.4f ns" \
            $verdict $port $delay $model $reference $difference]
        incr compared
        if {$verdict ne "ok"} {
            incr failed
        }
    }
}
if {$compared == 0} {
    puts "check_views: FAIL, no port compared"
    exit 1
}
if {$failed > 0} {
    puts "check_views: FAIL, $failed of [expr {$compared}] port figures differ by more than $tolerance_ns ns or are missing"
    exit 1
}
puts "check_views: PASS, $compared port figures agree, $not_compared printed and not compared"
