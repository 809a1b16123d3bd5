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

# Ports with a known difference
# A one-cell model cannot credit the clock path that the forwarded tx_clk
# shares with the registers that launch the east link (clock reconvergence
# pessimism), so there it may read lower than the flat layout, never higher.
# The credit is at most the 10% derate spread of the clock path from the
# link_clk pad to the launching registers, whose latest clock arrival the
# sign-off table gives at each corner (about 1.6 ns at the slow corner on
# the release, 1.9 ns on the low-power revision, whose gates deepen the
# tree).
# The set_max_delay bounds that ignore clock latency count no clock latency
# inside the chip, which the model's arcs relative to its clock pins always
# hold: the asynchronous inputs, and paths from a port of one clock to
# registers of the other across the clk/spi_clk boundary (such as a scan input
# whose chain continues into the SPI port, timed in operation too). Their max
# figures are printed and not compared.
set forwarded_ports {tx_frame tx_data*}
set forwarded_launch {u_core/u_link_tx/*}
set derate_spread 0.10
set latency_free_ports {rst_n spi_cs_n}

proc matches {port patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $port]} {
            return 1
        }
    }
    return 0
}

# Read sign-off's worst slack at each signal port, by capturing clock
# A port's input figure is the worst slack of the paths that start at it and
# end at registers of one clock, and an output's the worst of the paths that
# end at it. The capturing clock of a register comes from the table's clock
# sink rows; a set_max_delay bound from an asynchronous input to a pin without
# a clock counts as "unclocked". Any other port path without a capturing
# clock fails the check.
set kinds {setup recovery hold removal {output setup} {output hold}}
set signoff_slack [dict create]
set sink_clock [dict create]
set latency_free_pairs {}
set input_clock [dict create]
set slack_rows {}
set port_rows 0
set file [open $signoff_table r]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        port {
            incr port_rows
        }
        sink {
            lassign $fields - clock pin arrival
            dict set sink_clock [file dirname $pin] $clock
            if {[string match $forwarded_launch $pin] && [string is double -strict $arrival]} {
                set launch_latency [expr {[info exists launch_latency] ? max($launch_latency, $arrival) : $arrival}]
            }
        }
        sdc {
            # set_max_delay -ignore_clock_latency -from clocks:A -to clocks:B
            if {[lindex $fields 1] eq "set_max_delay" && "-ignore_clock_latency" in $fields
                && [regexp {\tclocks:(\S+)\t-to\tclocks:(\S+)\t} $line - from to]} {
                lappend latency_free_pairs [list $from $to]
            }
            # set_input_delay VALUE -clock clocks:C ... ports:P
            if {[lindex $fields 1] eq "set_input_delay"
                && [regexp {\t-clock\tclocks:(\S+)\t.*\tports:(\S+)$} $line - clock port]} {
                dict set input_clock $port $clock
            }
        }
        slack {
            lappend slack_rows $fields
        }
    }
}
close $file
if {![info exists launch_latency]} {
    puts "check_views: FAIL, no clock arrival of the east link's launching registers in $signoff_table"
    exit 1
}
set forwarded_credit_ns [expr {$derate_spread * $launch_latency}]
puts [format "check_views: east link credit %.3f ns, %.0f%% of the launching registers' clock arrival %.3f ns" \
    $forwarded_credit_ns [expr {100 * $derate_spread}] $launch_latency]
if {$port_rows == 0 || [llength $slack_rows] == 0 || [dict size $sink_clock] == 0} {
    puts "check_views: FAIL, no port, slack or clock sink rows in $signoff_table"
    exit 1
}
set unmapped 0
foreach fields $slack_rows {
    lassign $fields - delay kind - slack endpoint startpoint
    if {$kind ni $kinds} {
        continue
    }
    if {[string match "output *" $kind]} {
        set key [list $endpoint $delay output]
    } elseif {[string first / $startpoint] < 0} {
        set instance [file dirname $endpoint]
        if {[dict exists $sink_clock $instance]} {
            set key [list $startpoint $delay [dict get $sink_clock $instance]]
        } elseif {$delay eq "max" && $kind eq "setup" && [matches $startpoint $latency_free_ports]} {
            set key [list $startpoint $delay unclocked]
        } else {
            puts "check_views: FAIL, no clock sink row for the endpoint $endpoint of $startpoint"
            incr unmapped
            continue
        }
    } else {
        continue
    }
    if {![dict exists $signoff_slack $key] || $slack < [dict get $signoff_slack $key]} {
        dict set signoff_slack $key $slack
    }
}
# Endpoints at which the table holds another startpoint's path
# The table gives each endpoint's worst path alone. Where a port reaches an
# endpoint whose worst path starts elsewhere (on the low-power revision,
# spi_mosi reaches u_spi_port's held_addr[0] and held_wdata[0], whose worst
# hold paths start at their own outputs), the port's own figure there is not
# in the table: it lies at or above that endpoint's worst slack. A port's
# figure then lies between the lowest such slack and the table's figure,
# and the model is compared with that interval. A port reaches an endpoint
# if some row of either delay runs from it to the endpoint; an endpoint that
# the port reaches and whose rows all start elsewhere is not seen, so the
# interval may sit too high, which fails the check and never passes it.
set endpoint_worst [dict create]
set reached [dict create]
foreach fields $slack_rows {
    lassign $fields - delay kind - slack endpoint startpoint
    if {$kind ni {setup recovery hold removal}} {
        continue
    }
    set key [list $endpoint $delay]
    if {![dict exists $endpoint_worst $key] || $slack < [lindex [dict get $endpoint_worst $key] 0]} {
        dict set endpoint_worst $key [list $slack $startpoint]
    }
    if {[string first / $startpoint] < 0} {
        dict set reached $startpoint $endpoint 1
    }
}
set signoff_floor [dict create]
set floor_count [dict create]
dict for {port endpoints} $reached {
    foreach endpoint [dict keys $endpoints] {
        set instance [file dirname $endpoint]
        if {![dict exists $sink_clock $instance]} {
            continue
        }
        set clock [dict get $sink_clock $instance]
        foreach delay {max min} {
            if {![dict exists $endpoint_worst [list $endpoint $delay]]} {
                continue
            }
            lassign [dict get $endpoint_worst [list $endpoint $delay]] slack startpoint
            if {$startpoint eq $port} {
                continue
            }
            set key [list $port $delay $clock]
            if {![dict exists $signoff_floor $key] || $slack < [dict get $signoff_floor $key]} {
                dict set signoff_floor $key $slack
            }
            dict incr floor_count $key
        }
    }
}

if {$unmapped > 0 || [dict size $signoff_slack] == 0} {
    puts "check_views: FAIL, $unmapped port paths without a capturing clock, [dict size $signoff_slack] port figures read"
    exit 1
}
puts "check_views: [dict size $signoff_slack] sign-off port figures read; clock pairs bounded without latency: $latency_free_pairs"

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


# Compare port by port, and an input's paths by capturing clock
# The model checks a port against each clock pin at the port itself, so one
# endpoint holds paths of several clocks: all are read, and the worst of each
# capturing clock is kept, as in sign-off's figures.
proc model_slacks {port delay} {
    set slacks [dict create]
    set input [expr {[get_property $port direction] eq "input"}]
    if {$input} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 100 -endpoint_path_count 100]
    } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 100 -endpoint_path_count 100]
    }
    foreach path $paths {
        set clock output
        if {$input} {
            set endpoint_clock [get_property $path endpoint_clock]
            set clock [expr {$endpoint_clock eq "" ? "unclocked" : [get_property $endpoint_clock name]}]
        }
        set slack [get_property $path slack]
        if {![dict exists $slacks $clock] || $slack < [dict get $slacks $clock]} {
            dict set slacks $clock $slack
        }
    }
    return $slacks
}

proc latency_free {port clock} {
    global latency_free_ports latency_free_pairs input_clock
    if {[matches $port $latency_free_ports]} {
        return 1
    }
    if {![dict exists $input_clock $port]} {
        return 0
    }
    return [expr {[list [dict get $input_clock $port] $clock] in $latency_free_pairs}]
}

set compared 0
set bounded 0
set failed 0
set not_compared 0
foreach port [lsort [lmap port [get_ports *] {get_property $port name}]] {
    foreach delay {max min} {
        set model_figures [model_slacks [get_ports $port] $delay]
        set clocks [dict keys $model_figures]
        dict for {key slack} $signoff_slack {
            lassign $key key_port key_delay key_clock
            if {$key_port eq $port && $key_delay eq $delay && $key_clock ni $clocks} {
                lappend clocks $key_clock
            }
        }
        foreach clock [lsort $clocks] {
            set key [list $port $delay $clock]
            set label [expr {$clock eq "output" ? $port : "$port>$clock"}]
            set have_model [dict exists $model_figures $clock]
            set have_signoff [dict exists $signoff_slack $key]
            if {$clock eq "unclocked" && !$have_model && $have_signoff} {
                # A bound to a pin inside the chip that no register clocks
                # (the reset bypass): the model has no pin to check it at.
                puts [format "check_views: not compared %-22s %s  sign-off %8.4f ns (bound to a pin without a clock inside the chip)" \
                    $label $delay [dict get $signoff_slack $key]]
                incr not_compared
                continue
            }
            if {(!$have_model || !$have_signoff) && $delay eq "max" && [latency_free $port $clock]} {
                puts [format "check_views: not compared %-22s %s figure only in %s (bound without clock latency)" $label $delay \
                    [expr {$have_signoff ? "sign-off" : "the model"}]]
                incr not_compared
                continue
            }
            if {!$have_model || !$have_signoff} {
                puts [format "check_views: FAIL %-22s %s figure only in %s" $label $delay \
                    [expr {$have_signoff ? "sign-off" : "the model"}]]
                incr failed
                continue
            }
            set model [dict get $model_figures $clock]
            set reference [dict get $signoff_slack $key]
            set difference [expr {$model - $reference}]
            if {$delay eq "max" && [latency_free $port $clock]} {
                puts [format "check_views: not compared %-22s %s  model %8.4f ns  sign-off %8.4f ns (bound without clock latency)" \
                    $label $delay $model $reference]
                incr not_compared
                continue
            }
            set lowest [expr {[matches $port $forwarded_ports] ? -$forwarded_credit_ns : -$tolerance_ns}]
            if {[dict exists $signoff_floor $key] && [dict get $signoff_floor $key] < $reference} {
                set floor [dict get $signoff_floor $key]
                set verdict [expr {$model >= $floor - $tolerance_ns && $difference <= $tolerance_ns ? "ok" : "FAIL"}]
                puts [format "check_views: %-4s %-22s %s  model %8.4f ns  sign-off from %8.4f to %8.4f ns (%d endpoints hold other startpoints' paths)" \
                    $verdict $label $delay $model $floor $reference [dict get $floor_count $key]]
                incr compared
                incr bounded
                if {$verdict ne "ok"} {
                    incr failed
                }
                continue
            }
            set verdict [expr {$difference >= $lowest && $difference <= $tolerance_ns ? "ok" : "FAIL"}]
            puts [format "check_views: %-4s %-22s %s  model %8.4f ns  sign-off %8.4f ns  difference %7.4f ns" \
                $verdict $label $delay $model $reference $difference]
            incr compared
            if {$verdict ne "ok"} {
                incr failed
            }
        }
    }
}
if {$compared == 0} {
    puts "check_views: FAIL, no port compared"
    exit 1
}
if {$failed > 0} {
    puts "check_views: FAIL, $failed of $compared port figures differ by more than $tolerance_ns ns or are missing"
    exit 1
}
puts "check_views: PASS, $compared port figures agree ($bounded of them within an interval), $not_compared printed and not compared"
