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
}
