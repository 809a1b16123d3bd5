# Floorplan

source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty $lib
}
read_verilog $synth_netlist
link_design $top

# Die, core and rows
lassign $core_origin core_x core_y
set core_width [expr {$core_sites * $track_pitch_x}]
set core_height [expr {$core_rows * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Routing tracks
# Metal1 to Metal5 take the cells' grid rather than the layers' own pitch,
# which lets the router reach every pin on a track.
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

puts "floorplan: die $die_side um square, core [format %.2f $core_width] x [format %.2f $core_height] um at ($core_x, $core_y)"
puts "floorplan: [llength [[ord::get_db_block] getRows]] rows"

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
