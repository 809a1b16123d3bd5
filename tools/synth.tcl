# Synthesis of sarmon_chip

# Output folder, constraints and sources
lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
source flow/settings.tcl

set_thread_count $::env(THREADS)

# Slow-corner libraries, macros last, and the layers for wire estimates
foreach lib $lib_files {
    read_liberty $lib
}
read_lef -tech [lindex $lef_files 0]
read_lef {*}[lrange $lef_files 1 end]

# Cells left to the layout
# Pads are instantiated by hand, scan flops come from the scan swap and delay
# cells from hold repair. The bus holder and the double-drive reset flop are
# barred as in the kit's flow.
set_dont_use {
    sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate* sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_lgcp_1 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Registers as written
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$rtl_files
read_sdc -read_dir [file dirname $sdc] $sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
write_netlist $out_dir/sarmon_chip.v
