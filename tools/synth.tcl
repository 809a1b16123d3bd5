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

# Clock gates of a low-power product
# A product's settings may name a gate cell and its group sizes. Synthesis
# then turns each shared load enable into gates of that cell, and write_hints
# keeps what the equivalence check needs to pair the gated registers.
if {[info exists clock_gate_cell]} {
    set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits -max_bits $clock_gate_max_bits
}

# Modules built apart
# A product's settings may name modules that stay black boxes here. Each is
# built alone by tools/synth_apart.tcl and appended to the netlist, so the
# layout reads one file.
set apart_modules [expr {[info exists synth_apart] ? $synth_apart : {}}]
set black_boxes {}
foreach module $apart_modules {
    lappend black_boxes -blackbox $module
}

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$black_boxes {*}$rtl_files
read_sdc -read_dir [file dirname $sdc] $sdc

synthesize -stages $out_dir/stages
if {[info exists clock_gate_cell]} {
    write_hints $out_dir/stages
}
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
write_netlist $out_dir/sarmon_chip.v


# Modules left for tools/synth_apart.tcl
set apart_file [open $out_dir/apart.txt w]
puts $apart_file [join $apart_modules \n]
close $apart_file
