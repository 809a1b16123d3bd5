# Low-power revision settings, read after flow/settings.tcl

set synth_netlist build/sarmon_lp/synth/sarmon_chip.v
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/sarmon_lp/flow"}]

# Clock gates
# Synthesis turns every load enable of 16 bits or more into gates. A gate
# costs about 2 uW of its own, its latch and clock pin being clocked every
# cycle, against about 2.8 uW that each register behind a closed gate saves,
# so a group of 16 pays for its gate many times over and the count of gates
# stays near the plan's 250. Synthesis gives each gate at most eight
# registers, the fanout limit of the drive-1 cell. The scan swap then joins
# the gates of one enable into groups of at most 64 registers, which a
# drive-1 gate reaches through one level of eight leaf buffers, so the
# enable paths lose no more than one buffer's delay below the gate.
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_bits 16
set clock_gate_max_bits 64
set clock_gate_fanout 8

# Modules built apart
# Synthesis infers no gate at all while a reset made by a register times the
# design, so the two reset synchronizers are synthesized by themselves and
# joined to the netlist afterwards.
set synth_apart {reset_sync}

# Spares
# The clock gates take out about 7,300 of the release's 44,000 cells at this
# stage, mostly the registers' feedback multiplexers. One set of eight
# spares in each of the 35 clusters then came to 0.76% of the cells, under
# the floor of 0.8%, and two sets to 1.52%, over the ceiling of 1.5%. A set
# of ten, with every kind twice, gives about 0.95%.
set spare_set {
    sg13g2_sdfrbp_1 2
    sg13g2_nand2_1  2
    sg13g2_nor2_1   2
    sg13g2_inv_1    2
    sg13g2_mux2_1   2
}



# Placement
# The wiring that crosses the middle row turns into the channel west of
# u_delay at the north-east corner of u_headroom and the south-east corner
# of u_desc, and the release's own route fills those gcells exactly to
# capacity. With the release's settings the revision's first global route
# left 1 to 10 edges over there on each of three placement seeds. The
# revision's cells take 0.654 mm2 against the release's 0.716 mm2 at
# placement, so at the same density of 0.60 they gather on 9% less of the
# core. The density is scaled down by that ratio, so that the cells spread
# over as much of the core as the release's. Of seeds 1 to 3 at 0.55, seed
# 2 routes with no edge over and the best setup slack (runs/runs.rst), and
# the corners stay near full.
set place_density 0.55
set place_seed 2

# Global routing
# Once the electrical repair reached the scan enable's and test mode's trees
# (flow/electrical.tcl), the first global route left one Metal4 edge over
# capacity, 19 tracks on 18, in the gcell east of u_headroom's north-east
# corner, where the timing-driven route takes the critical nets straight
# through. Routed without timing priority, the same placement leaves no edge
# over and reads 0.827 ns of setup slack at global route. A reserve of 0 on
# Metal4 also left none, at 0.609 ns.
set route_critical_nets 0

# Keep no reserve on Metal5, which no standard cell or macro pin uses, and a
# twentieth on Metal4. With the two-lane product's reserves the band just
# above u_headroom's north-east corner was one horizontal track over its
# reserved capacity, at the first global route with none on Metal4 and after
# the repairs with a twentieth, each time with the track itself free.
set route_adjustments {Metal2 0.2 Metal3 0.2 Metal4 0.05 Metal5 0}

# Electrical repair
# Sign-off reads the slow corner's wires with 1.12 times the capacitance of
# the flow's estimates and extraction. A repair buffer that the first pass
# left with 279 fF on a 900 um wire (rebuffer3404) came to 320 fF there,
# over its 300 fF limit, so the repairs at the clock tree and the global
# route keep 11% of each capacitance limit in hand (1 / 1.12 is 0.89).
set repair_cap_margin 11
# The revision keeps no share of the slew limit in hand, as it was routed
# and signed off: its whole run found no pin over.
set repair_slew_margin 0
