# Hand-off views of one corner

source flow/settings.tcl

# Views of the corner named by CORNER (slow, typ or fast)
set corner_name $::env(CORNER)
set views [dict create slow $lib_files typ $typ_lib_files fast $fast_lib_files]
set corner_libs [dict get $views $corner_name]
foreach lib $corner_libs {
    read_liberty $lib
}
read_db $flow_dir/final.odb

# Output folder, the release's unless HANDOFF_DIR names another
set out [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]

# Functional mode alone, at this corner alone
# With several corners loaded, a timing model takes the slow clock-to-output
# at the fast corner too, which would hide hold misses at the next level.
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
define_scene func_$corner_name -mode func -liberty $corner_libs
set_mode func
set_propagated_clock [get_clocks -quiet * -filter "is_virtual == false"]

# Parasitics of this corner, from flow/extract.tcl
# They are read after the constraints, whose output loads would otherwise
# be left out of the wire delays.
read_spef $flow_dir/${top}_$corner_name.spef
puts [format "handoff: %s worst setup slack %.3f ns, worst hold slack %.3f ns" $corner_name \
    [worst_slack -max -scene func_$corner_name] [worst_slack -min -scene func_$corner_name]]

# Timing model of the functional mode
write_timing_model -scene func_$corner_name -library_name ${top}_$corner_name $out/${top}_$corner_name.lib

# Views that do not depend on the corner
if {$corner_name eq "slow"} {
    write_abstract_lef $out/$top.lef
    write_verilog -include_pwr_gnd -remove_cells $bond_pad $out/${top}_pg.v
}
puts "handoff: $corner_name views in $out"
