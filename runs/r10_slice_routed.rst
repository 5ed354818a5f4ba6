=====================================
r10: the slice through routing to GDS
=====================================

Commit a047339 and the flow as landed after it. The placed slice of r08 (with the flow mode's
scan ports now left out of setup) goes through chain stitching, the clock tree with repair at
SS and FF, global and detailed routing, fill, extraction and GDS, with eight threads.

Scan
====

Four chains of 2,031 to 2,032 registers, stitched by location after detailed placement. The
first trial took the registers in plain bands and needed 2,865 hold buffers. Taking each clock
gate's registers in a row (127 groups) cut the hold misses before repair from -18,438 ps to
-12,433 ps of TNS, and the tree stage then inserted 2,990 smaller buffers (+1.5% of cell area
against +3.1%). The scan shift simulation passes on the stitched, clock-tree and routed
databases.

Clock tree
==========

The tree builder puts the 126 clock gates on a tree of their own and balances it against the
ungated registers; the registers' clock arrives between 260 and 330 ps at SS. The first tree run
showed a setup miss of -135 ps on the gates' test enables, from ``scan_en`` timed at 943 ps in
the flow mode. The flow mode now leaves the scan ports' setup to shift mode, which times them
at 5 ns. The SRAM clock pins are hung 60 ps ahead of the registers' mean arrival::

    clock tree: u_tag.u_ram/clk on clknet_leaf_10_clk, driver arrival 237 ps (target 239), 48 um away
    after repair: worst slack max 4.6, worst slack min 9.2 (placement parasitics, SS and FF)

Routing
=======

The first global route, with layer adjustments of 0.5 to 0.2, was still iterating after 12
overflow passes, and was stopped. With the platform's 0.25 on every layer::

    M2 44.96%  M3 57.50%  M4 41.81%  M5 39.89%  M6 23.43%   overflow 0 (18 extra iterations, 9 min)
    after repair: worst slack max -7.5 ps, worst slack min 9.0 ps (global-route parasitics)

Detailed routing ended with 0 violations after 65 minutes (20,853 after the first pass) and no
antenna violation.

Sign-off findings and fixes
===========================

The first whole sign-off run of this layout found three faults of the flow, each fixed in the
landed flow:

- The flow's timing after extraction read no parasitics (EST-0027, wire load models) and
  showed +79.7 ps. It now reads the extraction through a SPEF, and shows sign-off's -31.7 ps.
- The finish stage saved the database after ``extract_parasitics``, which drops the router's
  patches: sign-off's routing check found 12,714 M2 minimum-area and 4,943 M3 corner-spacing
  misses. The database and DEF are now written first.
- KLayout's DEF reader dropped seven 3 nm end stubs ("Joining path ... because of short-edged
  begin or end segments"), which sign-off's LVS reported missing from the GDS. The GDS step now
  draws them back from the DEF.

A repair stage on the routed slice (``make slice-eco``) fixed 129 slew nets and the setup misses
on extracted parasitics (setup +5.1 ps), but its detailed route stopped with DRT-1231, a scan
enable pin without access point on a net it had not touched. It is not part of the flow, and the
landed slice is the detailed route without it.

Result
======

The whole sign-off run of the landed slice (``signoff run signoff/ppe_slice.toml -j 5``, 40
minutes, excerpt in ``r10_signoff_ppe_slice.txt``) passes lock, design, size, bench, coverage,
mutants, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc (54 of the die's 266 windows), lvs, corners, parasitics, clocks, sdc, constrained and
exceptions, once the list of open items no longer names them. Four checks stay open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup at SS in ``func`` -31.7 ps, 17 of 17,552 endpoints, TNS -134 ps (SRAM read into
       the decompressor); hold met at SS and FF in both modes
   * - electrical
     - 380 pins over the 0.2 ns slew at SS, worst ``rd_data[42]`` 0.428 ns
   * - gatesim
     - every gate-level run with seed 3 stops 8 ns in on the APB slave's assertion, not yet
       diagnosed
   * - record
     - no run with ``--record`` yet

The slice's own checks on ``final.odb``: outline 139.968 x 181.44 um, utilization 58.0%
(target 54%), SLVT 8.1% of 53,431 cells, clock skew 84.3 ps and insertion delay 277.6 to
361.8 ps at SS (no figure in the specification), SRAM clocks 9 to 55 ps ahead of the registers'
mean. The scan shift simulation of the routed netlist passes on all four chains.

.. image:: images/r10_slice_routed.png
