# Synthesis of one module built apart

lassign $argv out_dir module
set rtl_files [lrange $argv 2 end]
source flow/settings.tcl

set_thread_count 1

foreach lib $lib_files {
    read_liberty $lib
}
read_lef -tech [lindex $lef_files 0]
read_lef {*}[lrange $lef_files 1 end]

set_dont_use {
    sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate* sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_lgcp_1 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $module {*}$rtl_files
synthesize
report_cell_usage > $out_dir/$module.cells.rpt
write_netlist $out_dir/$module.v
