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

# Routing
# the platform's adjustment, with which a trial route of the placed slice had no overflow
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set antenna_iterations 5
set min_clock_layer M4
set max_repair_utilization 72

# Fill, in the first Vt
set fill_cells {DECAPx10_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx1_ASAP7_75t_ FILLER_ASAP7_75t_ FILLERxp5_ASAP7_75t_}
