# Hand-off views of one corner

source flow/settings.tcl

# Views of the corner named by CORNER (slow, typ or fast)
set corner_name $::env(CORNER)
set views [dict create slow $lib_files typ $typ_lib_files fast $fast_lib_files]
foreach lib [dict get $views $corner_name] {
    read_liberty $lib
}
read_db $flow_dir/final.odb
source $rc_script
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
    set_mode $mode
    set_propagated_clock [get_clocks -quiet * -filter "is_virtual == false"]
}
set_mode func
set out build/handoff
file mkdir $out

# Extracted wires
# The extraction rules are nominal, so one SPEF serves every corner.
extract_for_timing $rcx_rules

# Timing model of the functional mode
write_timing_model -library_name ${top}_$corner_name $out/${top}_$corner_name.lib

# Views that do not depend on the corner
if {$corner_name eq "slow"} {
    write_spef $out/$top.spef
    write_abstract_lef $out/$top.lef
    write_verilog -include_pwr_gnd -remove_cells $bond_pad $out/${top}_pg.v
}
puts "handoff: $corner_name views in $out"
