# Delays for the netlist simulations

source flow/settings.tcl

# Views of the corner named by CORNER (slow or fast)
set corner_name $::env(CORNER)
set views [dict create slow $lib_files fast $fast_lib_files]
set corner_libs [dict get $views $corner_name]
foreach lib $corner_libs {
    read_liberty $lib
}
read_db $flow_dir/final.odb

# Remove the bond pads in this session
# The netlist is written without them, so their wires would be the only SDF
# entries that match nothing in simulation. The database is not written back.
set block [ord::get_db_block]
set bond_pads 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bond_pad} {
        odb::dbInst_destroy $inst
        incr bond_pads
    }
}
puts "sdf: $bond_pads bond pads left out"

# Modes of the netlist testbenches
set sim_modes {shift bist capture}
foreach mode $sim_modes {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_$corner_name -mode $mode -liberty $corner_libs
}
foreach mode $sim_modes {
    set_mode $mode
    set_propagated_clock [get_clocks -quiet * -filter "is_virtual == false"]
}

# Parasitics of this corner, from flow/extract.tcl, after the constraints
read_spef $flow_dir/${top}_$corner_name.spef


# Scan links that cross between clocks in a mode that holds scan enable low
# A chain may pass from a flop of one functional clock to a flop of another
# (spi_clk and clk in the func and bist modes). There the scan-data input
# (SCD) changes at the other clock's edges, which the constraints leave
# without a hold check, while the mode holds the flop's scan enable (SCE) at
# 0, so the flop's mux never selects SCD. The kit's cell model checks setup
# and hold at SCD whatever SCE is, and a violation turns the flop unknown, a
# fault that the flop cannot have. Returns the SDF names of the flops whose
# SCD checks are left out of this mode's SDF: SCE at 0 by case analysis, and
# SCD reached through buffers, delay cells and inverters alone from a flop
# whose clocks differ from the flop's own.
proc sdf_name {name} {
    regsub -all {([^A-Za-z0-9_])} $name {\\\1} escaped
    return $escaped
}

proc clock_names {pin} {
    return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

proc crossing_scan_links {} {
    set flops {}
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        if {![string match sg13g2_sdf* [get_property $inst ref_name]]} {
            continue
        }
        if {[sta::pin_sim_logic_value [get_pins $name/SCE]] ne "0"} {
            continue
        }
        # Walk back from SCD to the cell that drives it through the chain
        set pin [get_pins $name/SCD]
        set source ""
        for {set step 0} {$step < 16} {incr step} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] != 1} {
                break
            }
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                set pin [get_pins [get_full_name $cell]/A]
                continue
            }
            if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
                set source [get_full_name $cell]
            }
            break
        }
        if {$source eq ""} {
            continue
        }
        set own [clock_names [get_pins $name/CLK]]
        set theirs [clock_names [get_pins $source/CLK]]
        if {$own ne $theirs} {
            lappend flops [sdf_name $name]
        }
    }
    return $flops
}

# First stages of synchronizers
# A synchronizer's first stage takes its D input from another clock or an
# asynchronous port, and a setup or hold miss there is what the second
# stage is for. The kit's cell model turns the flop unknown instead, and
# the unknown bit then runs through the second stage as no silicon bit can.
# Returns the SDF names of the first stages, found by the settings' name
# pattern, whose D is reached through buffers, delay cells and inverters
# from a flop of another clock or from an input pad.
proc crossing_sync_stages {} {
    global sync_first_stage
    set flops {}
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        if {![string match sg13g2_sdf* [get_property $inst ref_name]] || ![string match $sync_first_stage $name]} {
            continue
        }
        set pin [get_pins $name/D]
        set source ""
        for {set step 0} {$step < 16} {incr step} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] != 1} {
                break
            }
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                set pin [get_pins [get_full_name $cell]/A]
                continue
            }
            if {[string match sg13g2_IOPad* $master]} {
                set source pad
            } elseif {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
                set source [get_full_name $cell]
            }
            break
        }
        if {$source eq "pad" || ($source ne "" && [clock_names [get_pins $name/CLK]] ne [clock_names [get_pins $source/CLK]])} {
            lappend flops [sdf_name $name]
        }
    }
    return $flops
}

# Copy the SDF without the setup and hold lines of one data pin of the
# listed flops
proc drop_data_checks {sdf flops data_pin} {
    set listed [dict create]
    foreach flop $flops {
        dict set listed $flop 1
    }
    set in [open $sdf r]
    set text [read $in]
    close $in
    set kept {}
    set current ""
    set dropped 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*\(INSTANCE (.*)\)\s*$} $line -> instance]} {
            set current $instance
        } elseif {[dict exists $listed $current]
                  && [regexp "^\\s*\\((SETUP|HOLD|SETUPHOLD) \\((posedge|negedge) $data_pin\\)" $line]} {
            incr dropped
            continue
        } elseif {[dict exists $listed $current]
                  && [regexp "^\\s*\\((SETUP|HOLD|SETUPHOLD) $data_pin " $line]} {
            # The writer joins a rising and a falling check of equal value into one
            # line without an edge, which stands for both
            incr dropped 2
            continue
        }
        lappend kept $line
    }
    set outfile [open $sdf w]
    puts -nonewline $outfile [join $kept "\n"]
    close $outfile
    return $dropped
}

# Write one SDF per mode
# Arcs that timing leaves out are written with zero delay. These are the
# flops' reset arcs and the arcs from inputs held constant by ties or by the
# mode's case analysis, which the testbench of that mode holds constant too.
set out [expr {[info exists ::env(SDF_DIR)] ? $::env(SDF_DIR) : "build/netsim"}]
file mkdir $out
foreach mode $sim_modes {
    set_mode $mode
    set scene ${mode}_$corner_name
    set sdf $out/${top}_$scene.sdf
    write_sdf -scene $scene $sdf
    puts [format "sdf: %s, worst setup slack %.3f ns, worst hold slack %.3f ns" $sdf \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    set flops [crossing_scan_links]
    set dropped [drop_data_checks $sdf $flops SCD]
    if {$dropped != 4 * [llength $flops]} {
        puts "ERROR: sdf: $mode: $dropped SCD check lines left out for [llength $flops] flops, not four each"
        exit 1
    }
    puts [format "sdf: %s: SCD checks of %d flops left out (SCE held at 0, SCD from a flop of another clock)" \
        $mode [llength $flops]]
    set stages [crossing_sync_stages]
    set dropped [drop_data_checks $sdf $stages D]
    if {$dropped != 4 * [llength $stages]} {
        puts "ERROR: sdf: $mode: $dropped D check lines left out for [llength $stages] synchronizer stages, not four each"
        exit 1
    }
    puts [format "sdf: %s: D checks of %d synchronizer first stages left out (D from another clock or a pad)" \
        $mode [llength $stages]]
}
