# Synthesis of one unit alone

# Unit, parameters as name value pairs, sources
lassign $argv unit parameters
set rtl_files [lrange $argv 2 end]
source flow/settings.tcl

set_thread_count $::env(THREADS)

# Slow-corner libraries and the layers for wire estimates
foreach lib $lib_files {
    read_liberty $lib
}
read_lef -tech [lindex $lef_files 0]
read_lef {*}[lrange $lef_files 1 end]

# Cells and registers as in the chip's synthesis
set_dont_use {
    sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate* sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_lgcp_1 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build for area, since a unit alone has no constraints
set options {}
foreach {name value} $parameters {
    lappend options -parameter $name=$value
}
read_rtl -top $unit {*}$options {*}$rtl_files
synthesize
report_results
