# Four-lane derivative settings, read after flow/settings.tcl

set synth_netlist build/sarmon4/synth/sarmon_chip.v
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/sarmon4/flow"}]

# Floorplan
# Synthesis of the frozen four-lane RTL gives 0.664 mm2 of standard cells,
# and with the macros' 1.267 mm2 at 53% that needs a core of 3.64 mm2,
# 1,908.3 um square. The core is 3,976 sites by 505 rows (1,908.5 um by
# 1,908.9 um) at the release's origin, with the same 340 um of ring, pad,
# bond pad and seal ring on each side.
set core_sites 3976
set core_rows 505
set die_side 2589.0

# Macros
# The middle row stands 18.9 um above mid-height, so that the lower band,
# which holds the four lanes, takes all of the core's new height. The
# coefficient macros are turned (R180) so that each lane's bits leave the
# macros beneath it: lane 3 at the west of u_coef_b, lane 2 from the east
# end of u_coef_b and the west end of u_coef_a, then lanes 1 and 0.
# The core's new width goes to the middle-row channel west of u_delay, which
# grows from 240 um to 277 um and still takes its soft blockage: the wiring
# between the bands that crosses the middle row is heavier at four lanes,
# and with the release's 240 um the first global route overflowed at the
# channel's corners. The east edge of u_desc and u_headroom lies on a gcell
# boundary, as on the two-lane product: with the hold padding at the macros
# the repair on global routes left the half-blocked column there one
# track over.
set macro_channel_max 300.0
set macros {
    u_core/u_coef_b/u_macro     46.0    south 50.0          R180 north
    u_core/u_coef_a/u_macro     532.6   south 50.0          R180 north
    u_core/u_pred/u_macro       1387.1  south 50.0          MX north
    u_core/u_desc/u_macro       56.64   below_middle -16.9  R0 south
    u_core/u_headroom/u_macro   56.64   above_middle 18.9   MX north
    u_core/u_delay/u_macro      1121.9  middle 18.9         MX north
    u_core/u_bins/u_macro       50.0    north 50.0          R0 south
    u_core/u_sums/u_macro       1015.5  north 50.0          R0 south
}

# The wires that cross the middle row fill the vertical tracks of the
# channel beside u_desc and u_headroom and turn at its corners, where the
# timing-driven global route was left a track short after repair. Global
# placement keeps logic out of the channel, so its rows are taken out, and
# with them the rails and the via stacks that each core strap drops to them
# every 30 um, which held about five of a gcell's fifteen tracks on Metal2
# and Metal4.
set rowless_channels {u_core/u_desc/u_macro u_core/u_headroom/u_macro}

# Lanes
# Each lane's distribute registers, multipliers and complex product stay in a
# region above the coefficient bits that feed the lane, filled to 70%. At
# half, the four regions took most of the lower band's height from x 396 um
# to 1,646 um, and the look-ahead, which no longer fitted over u_pred, was
# split around u_delay, so its wires crowded the middle row's channel.
set lane_module u_core/u_mac_lanes
set lane_count 4
set lane_stages {distribute_coef distribute_sample product_rr product_ii product_ri product_ir complex_re complex_im}
set lane_density 0.7

# Placement
# The derivative keeps placement seed 1, on which its channel and lane
# regions were judged (runs/sarmon4_groute_corner.rst), whatever seed the
# two-lane product takes.
set place_seed 1

# Electrical repair
# The derivative's repairs keep 11% of each capacitance limit and a tenth of
# each slew limit in hand, as it was routed and signed off. They were set
# against a slew miss on the scan enable's tree, which no repair saw until
# the flow lifted the case analysis on that tree (flow/electrical.tcl).
set repair_cap_margin 11
set repair_slew_margin 10
