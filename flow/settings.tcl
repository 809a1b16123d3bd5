# Flow settings

# Commands that the layout tool adds to OpenROAD's
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# Design and kit views
# The views are those that sign-off reads: the flow platform's copy of the
# kit for the technology, cells and pads, and its macros' LEF where it has
# them, else the kit's SRAM folder. The kit's own technology LEF names its
# via rules otherwise, so a DEF written with it does not load at sign-off.
# Macro Liberty comes from the kit's SRAM folder, because the platform's
# copies of three macros give A_DOUT a capacitance limit of 6.4e-14 pF,
# which every load breaks. Sign-off reads them with the kit's 0.064 pF.
set top sarmon_chip
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner slow_1p08V_125C
set macro_masters {
    RM_IHPSG13_2P_1024x32_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_1024x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
set lef_files [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef]
set lib_files [list \
    $platform/lib/sg13g2_stdcell_$corner.lib \
    $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $macro_masters {
    set folder [expr {[file exists $platform/lef/$master.lef] ? "$platform/lef" : "$sram/lef"}]
    lappend lef_files $folder/$master.lef
    set folder [expr {[file exists $sram/lib/${master}_$corner.lib] ? "$sram/lib" : "$platform/lib"}]
    lappend lib_files $folder/${master}_$corner.lib
}
set fast_corner fast_1p32V_m40C
set fast_lib_files [list \
    $platform/lib/sg13g2_stdcell_$fast_corner.lib \
    $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $macro_masters {
    lappend fast_lib_files $sram/lib/${master}_fast_1p32V_m55C.lib
}
set typ_lib_files [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $macro_masters {
    lappend typ_lib_files $sram/lib/${master}_typ_1p20V_25C.lib
}
set flow_sdc constraints/func.sdc
# Wire estimates follow the extraction rules that sign-off uses, so that
# every repair aims at the wires that sign-off will extract.
set rc_script $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
set synth_netlist build/synth/sarmon_chip.v
# A stage can be tried on a copy of the databases in another folder.
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# Floorplan
# Synthesis of the frozen RTL gives 0.588 mm2 of standard cells and the
# macros take 1.267 mm2, which at 53% need a core of 3.50 mm2, 1,871 um
# square. The core is 3,898 sites of 0.48 um by 495 rows of 3.78 um
# (1,871.0 um by 1,871.1 um), with its corner on the routing grid. Around it
# lie 20 um for the core ring, 180 um of pad, 70 um of bond pad and 70 um of
# seal ring on each side.
set core_sites 3898
set core_rows 495
set core_origin {339.84 340.2}
set die_side 2551.0
set pad_offset 140.0
set site CoreSite
set row_height 3.78
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5
set top_signal_layer Metal5

# Pad ring
# Each side is listed from its low end (south or west) up. Signal pads abut,
# and every supply pad keeps a filler on both sides, because some supply pads
# break the kit's rules where they abut another pad.
set pad_gap 15.0
set pad_sides {
    west {
        u_pad_iovdd_w0 u_pad_iovss_w0 u_pad_vdd_w0
        u_pad_link_data_0 u_pad_link_data_1 u_pad_link_data_2
        u_pad_link_data_3 u_pad_link_data_4 u_pad_link_data_5
        u_pad_link_clk u_pad_link_frame
        u_pad_link_data_6 u_pad_link_data_7 u_pad_link_data_8
        u_pad_link_data_9 u_pad_link_data_10 u_pad_link_data_11
        u_pad_vss_w0 u_pad_iovdd_w1 u_pad_iovss_w1
    }
    east {
        u_pad_iovdd_e0 u_pad_iovss_e0 u_pad_vdd_e0
        u_pad_tx_data_0 u_pad_tx_data_1 u_pad_tx_data_2
        u_pad_tx_data_3 u_pad_tx_data_4 u_pad_tx_data_5
        u_pad_tx_clk u_pad_tx_frame
        u_pad_tx_data_6 u_pad_tx_data_7 u_pad_tx_data_8
        u_pad_tx_data_9 u_pad_tx_data_10 u_pad_tx_data_11
        u_pad_vss_e0 u_pad_iovdd_e1 u_pad_iovss_e1
    }
    north {
        u_pad_iovdd_n0 u_pad_iovss_n0 u_pad_vdd_n0 u_pad_vss_n0
        u_pad_rst_n u_pad_test_mode u_pad_scan_en
        u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
        u_pad_vdd_n1 u_pad_vss_n1 u_pad_iovdd_n1 u_pad_iovss_n1
    }
    south {
        u_pad_iovdd_s0 u_pad_iovss_s0
        u_pad_veto_n u_pad_alarm u_pad_ready
        u_pad_vdd_s0 u_pad_vss_s0 u_pad_vdd_s1 u_pad_vss_s1
        u_pad_tick u_pad_bist_done u_pad_bist_fail
        u_pad_iovdd_s1 u_pad_iovss_s1
    }
}
set bond_pad bondpad_70x70
set bond_pad_size 70.0
set bond_pad_inset 5.0
set pad_supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set pad_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Macros
# The x place is the west edge in um from the core's west edge. The row
# anchor gives the height: the bottom edge above the core's bottom (south),
# the top edge below the core's top (north), or the top edge, bottom edge or
# centre against mid-height (below_middle, above_middle, middle). The pin
# edge is the side that the macro's pins face once placed (R0 has them at the
# bottom). The middle row leaves 243 um between u_headroom and u_delay and
# 56 um and 101 um at the core edges, because a first global route with 140 um
# in the middle overflowed by 1,349 tracks at the mouth of that channel. The
# east edge of u_desc and u_headroom lies on a boundary of the router's 7.2 um
# gcells (x = 1,180.7 um), so that the first column of the channel, where the
# crossing wires turn round the macros' corners, is whole. With the edge in
# the middle of a gcell, that column's Metal2 overflowed on every trial.
# u_desc and u_headroom stand back to back across mid-height, 2 um apart:
# the kit's SRAMs draw Metal2 25 nm from that edge and NWell up to it, so
# two of them abutted there break the Metal2 spacing (M2.b), and the deck
# takes the two macros' wells as different nets, which must stand 1.8 um
# apart (NW.b1).
set macro_gap 2.0
set macro_band 50.0
set macro_halo 10.0
set macro_mouth 20.0
set macro_channel_min 40.0
set macro_channel_max 250.0
set macros {
    u_core/u_coef_b/u_macro     46.0    south 50.0          MX north
    u_core/u_coef_a/u_macro     532.6   south 50.0          MX north
    u_core/u_pred/u_macro       1387.1  south 50.0          MX north
    u_core/u_desc/u_macro       56.64   below_middle 2.0    R0 south
    u_core/u_headroom/u_macro   56.64   above_middle 0.0    MX north
    u_core/u_delay/u_macro      1084.5  middle 0.0          MX north
    u_core/u_bins/u_macro       50.0    north 50.0          R0 south
    u_core/u_sums/u_macro       1015.5  north 50.0          R0 south
}

# The wires that cross the middle row fill the vertical tracks of the
# channel beside u_desc and u_headroom and turn at its corners. Global
# placement keeps logic out of the channel anyway, so its rows are taken
# out, and with them the rails and the via stacks that each core strap drops
# to them, as on the four-lane derivative.
set rowless_channels {u_core/u_desc/u_macro u_core/u_headroom/u_macro}

# Power grid
set ring_width 5.0
set ring_spacing 5.0
set ring_core_offset 2.0
set rail_width 0.44
set strap_width 3.0
set strap_pitch 60.0
set strap_offset 15.0
set macro_strap_width 1.6
set macro_strap_pitch 45.0
set macro_strap_offset 10.0

# Scan
# Flops map to the kit's scan flops of the same drive. First stages of
# synchronizers are found by name and never end a chain.
set scan_map {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfbbp_1   sg13g2_sdfbbp_1
}
set scan_chains 12
set scan_in_pads {u_pad_link_data_%d p2c}
set scan_out_pads {u_pad_tx_data_%d c2p}
set scan_enable_pad {u_pad_scan_en p2c}
set test_mode_pad {u_pad_test_mode p2c}
set scan_out_mux sg13g2_mux2_1
set sync_first_stage {*stage1*}

# Placement
# Repairs take no pad, bus holder, latch clock gate or the double-drive
# reset flop, as in synthesis, and no scan flop, which only the swap places.
# Of seeds 1 and 2 with the settings above, seed 2 leaves no gcell edge over
# capacity and seed 1 one, in the band above u_headroom (runs/runs.rst).
set place_density 0.60
set place_seed 2
set place_dont_use {
    sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_lgcp_1 sg13g2_slgcp_1
}

# Clock tree
# The cells' fanout limit of 8 binds the tree as well, so a leaf cluster
# takes at most eight registers.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set modes {func shift bist}

# Timing repair
# Hold keeps 0.1 ns in hand until the routed wires are extracted. The
# macros' clock pins take 0.1 ns more hold uncertainty than the
# constraints give, for what sign-off adds at the fast corner (5% OCV and
# 0.88 times the wire capacitance) and the flow's timing leaves out. Into a
# macro, whose clock pin comes late and whose hold time is about 0.39 ns,
# that came to 0.1 ns: the flow read +0.087 ns of hold at u_desc's
# A_DIN[28] where sign-off read -0.012 ns.
set setup_margin 0.05
set hold_margin 0.1
set eco_hold_margin 0.03
set hold_uncertainty 0.05
set macro_hold_allowance 0.1

# Electrical repair
# Sign-off reads the slow corner's wires with 1.12 times the capacitance of
# the flow's extraction, and a long net's slew grows with it: the two-lane
# layout's nand3_1 _34843_, 540 um from the hold delay cell ahead of
# u_desc's A_DIN[52], read 2.17 ns of slew in the flow's extraction and
# 2.52 ns at sign-off, against 2.507 ns. The repairs at the clock tree and
# the global route keep 11% of each capacitance limit (1 / 1.12 is 0.89)
# and a fifth of each slew limit in hand. A product's settings may set
# other shares.
set repair_cap_margin 11
set repair_slew_margin 20

# Spares and decap
# Spare clusters stand on a grid that keeps every core point within the reach
# of a spare, less an allowance for the move from a grid point to free sites.
# The check measures the reach from a grid of core points. Each cluster holds
# whole sets of spares, as many as give about 1% of the cells. Every spare
# input is tied low but the flops' reset, and a tie cell drives at most eight
# inputs, the cells' fanout limit. Decap takes a share of each row's cell
# area, and small pieces follow until no point of a row lies farther from
# decap than half the stretch. That comes to about 11% of the cell area and
# leaves most of the gaps to repair and ECOs.
set spare_prefix spare_
set spare_share 0.01
set spare_share_min 0.008
set spare_share_max 0.015
set spare_reach 300.0
set spare_snap 40.0
set spare_grid 10.0
set spare_set {
    sg13g2_sdfrbp_1 1
    sg13g2_nand2_1  2
    sg13g2_nor2_1   2
    sg13g2_inv_1    2
    sg13g2_mux2_1   1
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_high_pins {RESET_B}
set spare_tie_fanout 8
set decap_prefix decap_
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 0.10
set decap_share_min 0.08
set decap_stretch 200.0
set fill_masters {sg13g2_fill_*}

# Global routing
# Share of each layer's tracks held back from the global router. Metal2 and
# Metal3 keep a fifth for pin access and the cells' own wiring. Metal4 keeps
# none. No standard cell pin uses it, and the vertical wiring between the cell
# bands crosses the middle macro row on it, so with a twentieth held back the
# gcell just east of u_headroom's north-east corner was one track over its
# reserved capacity, with the track itself free. Holding back two thirds of Metal2 and half of
# Metal3 left 18 tracks over at the mouths of the middle-row channel, and
# detailed routing takes seconds either way. Metal5, which no cell pin uses,
# keeps a twentieth, because the horizontal buses that gather above
# u_headroom from every memory fill the band above its east end. With the
# window unit's bin zeroing (about 1,100 more cells) a third on Metal2 and
# Metal3 and a tenth on Metal5 left 1 to 8 edges over there and at the
# channel's corners on every placement seed tried.
set clock_layers Metal3-Metal5
set route_adjustments {Metal2 0.2 Metal3 0.2 Metal4 0 Metal5 0.05}
set route_congestion_iterations 50
set antenna_ratio_margin 30

# Fill cells
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# Utilization of the placed design
# Synthesis fills 53% of the core with cells and macros. Scan flops, repair
# buffers and tie cells add about three points at placement, and the clock
# tree and hold repair will add more, so the check allows 62%.
set utilization_max 0.62

# Derivative products
# A derivative's settings file, named by PRODUCT_SETTINGS, is read last and
# sets what differs from the release.
if {[info exists ::env(PRODUCT_SETTINGS)]} {
    source $::env(PRODUCT_SETTINGS)
}
