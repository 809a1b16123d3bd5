# Placement

source flow/settings.tcl

foreach lib $lib_files {
    read_liberty $lib
}
read_db $flow_dir/5_pdn.odb
read_sdc $flow_sdc
source $rc_script
follow_extraction_rules $rcx_rules
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers
source flow/electrical.tcl

# Regions that a derivative's settings ask for
if {[info exists lane_module]} {
    source flow/lane_guides.tcl
}

# Global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# The regions guide global placement alone
# Legalization keeps other cells out of a region, so it would push the
# decap, spares and repair buffers placed there later out of it.
if {[info exists lane_module]} {
    foreach group [[ord::get_db_block] getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [[ord::get_db_block] getRegions] {
        odb::dbRegion_destroy $region
    }
}

# Scan chains
source flow/stitch.tcl

# Electrical and timing repair, and legal places
# The electrical repair and report include the trees that the SDC holds
# constant (flow/electrical.tcl). The timing repair takes out buffers on
# nets that it does not time, those trees among them, so the electrical
# repair runs again after it.
estimate_parasitics -placement
with_ports_free {""} {repair_design}
repair_timing -setup
with_ports_free {""} {repair_design}
detailed_placement
check_placement -verbose -report_file_name $flow_dir/6_place_check_placement.rpt

# Supplies of the cells that repair added
global_connect
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "place: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

# Constraint check
# Ports that a set_max_delay bounds and the forwarded clock's own port are
# no missing delays.
set bounded [list [get_name [get_ports rst_n]] [get_name [get_ports tx_clk]]]
set report [open $flow_dir/6_place_check_setup.rpt w]
set missing 0
foreach {kind option} {
    "unconstrained endpoint" -unconstrained_endpoints
    "missing input delay" -no_input_delay
    "missing output delay" -no_output_delay
    "unclocked register" -no_clock
    "combinational loop" -loops
    "generated clock" -generated_clocks
} {
    with_output_to_variable text [list check_setup -verbose $option]
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning:*" $name] || $name in $bounded} continue
        puts $report "$kind: $name"
        incr missing
    }
}
close $report
if {$missing} {
    error "place: $missing constraint faults, see $flow_dir/6_place_check_setup.rpt"
}

# Reports
# Slack is reported by flow/timing.tcl, behind a trial clock tree.
estimate_parasitics -placement
with_ports_free {""} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/6_place_electrical.rpt
}
report_design_area > $flow_dir/6_place_area.rpt

# Cell count
set cells 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isCore]} continue
    incr cells
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        incr buffers
    }
}
puts "place: $cells cells, $buffers of them buffers"

write_db $flow_dir/6_place.odb
write_def $flow_dir/6_place.def
write_verilog -remove_cells $bond_pad $flow_dir/6_place.v
