# ppe_slice settings for scan stitching, clock tree, routing and views (um and ps unless named otherwise)

# Scan
set scan_chain_count 4
set scan_band 4.32
set scan_group_band 17.28

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
# SRAM clock pins join the register tree after it is built, at a net this much earlier than the
# mean register arrival, which gives their 50 ps hold at the inputs without delay cells.
set sram_clock_lead 60

# Repair
set setup_margin 5
set hold_margin 10
# hold margin of the routed slice's hold repair at SS and FF (eco_hold)
set eco_hold_margin 5

# Routing
# the platform's adjustment, with which a trial route of the placed slice had no overflow
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set antenna_iterations 5
set min_clock_layer M4
set max_repair_utilization 72
# reach of the legalizer after the global route's repairs ({} for its own, 500 sites and 100 rows)
set repair_displacement {}

# Fill, in the first Vt
set fill_cells {DECAPx10_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx1_ASAP7_75t_ FILLER_ASAP7_75t_ FILLERxp5_ASAP7_75t_}

# Release 1.2's clock tree and repair margins, chosen by CLOCK_TREE: 1.1 (the default) builds
# release 1.1's slice, 1.2 the shorter tree. See the README's Clock tree section.
set clock_tree [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : "1.1"}]
if {$clock_tree ni {1.1 1.2}} { error "CLOCK_TREE is $clock_tree, not 1.1 or 1.2" }
# options of clock_tree_synthesis beyond the buffers; 1.1 uses the builder's own clustering
set clock_tree_options {}
# flavour of the tree's buffers above the leaves after the build ("" keeps the builder's)
set clock_upper_vt ""
# a buffer at the clk pin ahead of the tree's root ("" for none)
set clock_port_buffer ""
# delay buffers of the builder's latency balancing that the timed tree does not need are taken out
set clock_remove_surplus_delay 0
# tree nets whose slowest pin is over this slew at SS are split (0 for none)
set clock_tree_slew_limit 0
# ... and where a load lies farther than this from its driver, in um (0 for none)
set clock_tree_reach 0
# a clock gate whose registers' mean comes more than this after all registers' mean, in ps, moves
# up its branch (0 for none)
set clock_gate_hoist 0
# a driver of its own for each SRAM clock pin ("" for none), and its delay allowed for, in ps
set sram_clock_buffer ""
set sram_clock_buffer_ps 0
if {$clock_tree eq "1.2"} {
  # Larger register clusters on BUFx16f leaves, the clock gates' tree in clusters of 16, and no
  # dummy loads. The builder's delay buffers are taken out where the timed tree does not need
  # them, and the slow nets that this leaves are split instead (run r32's level tables).
  set clock_tree_options {-sink_clustering_size 40 -sink_clustering_max_diameter 40
    -sink_clustering_buffer BUFx16f_ASAP7_75t_L -dont_use_dummy_load
    -macro_clustering_size 16 -macro_clustering_max_diameter 60}
  set clock_upper_vt SL
  set clock_port_buffer BUFx16f_ASAP7_75t_SL
  set clock_remove_surplus_delay 1
  set clock_tree_slew_limit 40
  # Run r33's routed slice: the 537 registers of its largest clock gate came 40 to 55 ps after the
  # mean (the window allows 47.2), the SRAM clock pins hung on tree nets 44 to 50 um away slowed
  # those nets' clock gates to 83 ps of slew at TT, and leaf loads 30 to 35 um from their driver
  # had the slowest register clock pins (54.3 ps at TT).
  # In r34 a leaf's loads 20 to 26 um from its driver still saw 55.0 ps at TT: the reach is now
  # 20 um. The late gates move up their branch (r34 took out their root buffer instead, which
  # gained about 3 ps).
  set clock_tree_reach 20
  set clock_gate_hoist 15
  set sram_clock_buffer BUFx16f_ASAP7_75t_SL
  set sram_clock_buffer_ps 20
  set setup_margin 16
  set hold_margin 12
  set eco_hold_margin 13
  # In the proving run r33 the global route's slew repair put a buffer for ch_rdata[105] at the
  # die's top edge over window bank 1, with no free site within the legalizer's default reach.
  set repair_displacement {-max_displacement {1000 200}}
}
