# Pad ring

source flow/settings.tcl

read_db $flow_dir/1_floorplan.odb
set block [ord::get_db_block]

# Pad rows
# The pad library has no corner site, so one is made of the corner's size.
set corner_master [[ord::get_db] findMaster sg13g2_Corner]
set corner_size [expr {[$corner_master getWidth] / 1000.0}]
make_fake_io_site -name pad_corner_site -width $corner_size -height $corner_size
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site pad_corner_site -offset $pad_offset

# Signal and supply pads
# Each side's pads are centred between its corners. Two signal pads abut,
# and a gap is left next to every supply pad for a filler.
set side_start [expr {$pad_offset + $corner_size}]
set side_length [expr {$die_side - 2 * $side_start}]
dict for {side pads} $pad_sides {
    set positions {}
    set offset 0.0
    set previous ""
    foreach name $pads {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "pad_ring: no pad instance $name"
        }
        set supply [expr {[[$inst getMaster] getName] in $pad_supply_masters}]
        if {$previous ne "" && ($supply || $previous)} {
            set offset [expr {$offset + $pad_gap}]
        }
        lappend positions $name $offset
        set offset [expr {$offset + [[$inst getMaster] getWidth] / 1000.0}]
        set previous $supply
    }
    set start [expr {$side_start + round(($side_length - $offset) / 2.0)}]
    foreach {name position} $positions {
        place_pad -row IO_[string toupper $side] -location [expr {$start + $position}] $name
    }
    puts "pad_ring: $side side, [llength $pads] pads over [format %.1f $offset] um of [format %.1f $side_length]"
}

# Corners and fillers
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$pad_fillers
}

# Pad ring supplies, joined through the abutting pads
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# Bond pads
# Each pad gets a 70 um bond pad in the band between the pad and the seal
# ring, joined to its pad pin, and the chip pin is drawn on the bond pad.
place_bondpad -bond $bond_pad u_pad_* -offset [list $bond_pad_inset [expr {-$bond_pad_size}]]
remove_io_rows

write_db $flow_dir/2_pad_ring.odb
write_def $flow_dir/2_pad_ring.def
