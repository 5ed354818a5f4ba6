==========================================================================
r19: the top routed clean through its ECO stages, and its sign-off run
==========================================================================

Run r19 reruns the top from its detailed route (commit eaba1e1), against the slice of r18. The
earlier stages, from synthesis to global route, are r18's and were not run again.

ECO routing
-----------

Run r18's ECO rounds routed only the changed nets and the violations' neighbours; the router
stopped on DRT-1231 at scan-enable pins that new cells had crowded, and 49 to 226 violations
stayed beside the notch. The ECO stages (``eco``, ``eco2``, ``eco_slew``) now route every net
again from the global route's guides once anything has changed (``eco_route_all`` in
``flow/common/eco_route.tcl``), followed by the antenna rounds of the detailed-route stage. A
stage with nothing changed and no violation keeps its routes.

A first try of this, on r18's detailed route, ended each ECO stage with one violation, each
against the notch's obstruction, which 40 passes of the router did not mend:

- ``eco``: ``Metal Spacing`` on M2 at (156.803, 52.146), net ``net9703``, which a new long-wire
  buffer drives from the west wall to the east side round the notch's top. The net's trunk runs
  up the last M3 track before the west wall (x 156.780 to 156.798, 18 nm from the wall), and the
  M2 landing of a VIA23 on that track reaches 13 nm from the wall.
- ``eco2``: ``Metal Spacing`` on M6 at (181.872, 71.296), net ``host_rd_data[220]``: a VIA67
  landing 69 nm from the east wall, where the read-data pins stand 0.24 um apart. The router
  takes the obstruction as a wide shape and wants 72 nm, the wide-metal spacing of M6's table.

That try was stopped before its slew stage. ``flow/comber_ppe/notch_wall.tcl`` now runs before
the detailed route: each routing layer's notch obstruction gets the layer's minimum width as its
design-rule width (nothing is drawn in the notch), and each track that runs along a wall with its
wire closer than twice the layer's spacing to it is obstructed over the wall's length (8 tracks:
M3, M5 and M7 at the west and east walls, M4 and M6 along the north wall).

From the stage logs (setup and hold at SS on each stage's input extraction, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - before repair
     - repair
     - router violations left
     - time
   * - droute
     - (global route)
     - none
     - 0
     - 12.0 min
   * - eco
     - +51.3 / -8.6
     - 6 buffers, 1 resize, 1 hold buffer; 17 nets changed
     - 0
     - 11.5 min
   * - eco2
     - +50.0 / +5.8
     - 1 buffer; 2 nets changed
     - 0
     - 10.2 min
   * - eco_slew
     - (on eco2's extraction)
     - 13 drivers resized
     - 0
     - about 12 min

The slew stage's own extraction then showed two pins over the 320 ps limit that had been under
it before its route of every net (``hold9414/A`` 327.2 ps, ``_14014_/Y`` 324.2 ps). The finish
stage read setup +8.1 ps and hold +27.7 ps at SS on its own extraction, with 4,385 of 103,190
cells in SLVT (4.2%). The picture is ``images/r19_top_routed.png``.

Sign-off
--------

``signoff run signoff/comber_ppe.toml -j 12 --record`` took 19.5 minutes
(``r19_signoff_comber_ppe.txt``; figures in ``signoff.csv``). Every check passed except two that
the pending list held open and the pending rows themselves:

- passed: placement, size, structure, grid, crossings, equiv, parasitics, corners, design, rtl,
  coverage, macros, bench, gatesim, power (192.1 mW at TT), sdc, constrained, exceptions, lvs,
  mutants, goals; routing (0 violations, 0 opens, 0 shorts); ir (VDD 1.749%, 12.2 mV at
  ``u_slice0``; VSS 1.656%; VDD_SNS 0.055%, against 2%); drc (258 rules, on the 259 of the die's
  1,292 windows that the run drew; the M6 and M7 width markers of r12 are gone); slack (setup
  +8.1 ps at SS, hold +5.4 ps at FF, both modes); levels (the slice's run reads PASS).
- open, electrical: the two slew pins above, at SS in both modes.
- open, clocks: ``port_skew`` of ``clk`` in ``func`` at SS, TT and FF: 56 of 585 port registers
  lie further than 47.15 ps (5% of the period) from the mean arrival, worst
  ``u_spine.u_host_port.in_req_data_q[54]`` at 711.5 ps against a mean of 544.2 ps at SS; and
  clock slew at TT, 255.2 ps (limit 60) at that register's clock pin.
- The rows of routing, ir, drc, slack, levels and record, written for r12 and r16, had nothing
  failing under them, and were removed.

Clock of the host port's request pins
-------------------------------------

Read on the finish stage's database with its extraction at SS: the request-pin clock gate
``u_spine.u_host_port.u_req_pin_gate.u_icg`` sits at (182.4, 15.4), east of the notch, and hangs
on a leaf of the tree whose buffer drives 45 fF, so its clock input arrives at 540 ps and its
output 130 ps later. Its 58 registers see the clock at 669 ps on average, against 538 ps for all
registers of ``clk``. One leaf below it drives registers at x 155 and x 183, on both sides of the
notch, so its wire runs round the notch's top: the register at x 155 sees the clock 87 ps after
the leaf buffer's output, with 262 ps of slew at SS. The input paths to those registers carry
hold buffers for the late clock (24 in series on ``host_req_data[54]``).

Flat timing
-----------

``make flat-timing`` on this run's sign-off files and the slice's (``r19_flat_timing.txt``):
setup is met in both modes at SS and FF (worst +5.8 ps at SS, inside a slice), and hold is met at
FF (worst +1.1 ps). Hold at SS misses at 42 of the host port's write-data input registers in the
spine, worst ``host_wd_data[134]`` to ``in_wd_data_q[134]`` at -12.9 ps (TNS -118.3 ps), where the
top timed with the slice's views reads +27.6 ps. With the slices' netlists loaded, the register
that the port budgets count from is a slice register (``u_slice3/u_data.u_window.line_slot[12][3]``),
since the slices' registers see the clock earlier than the spine's on average; the input budgets
then start about 40 ps earlier, and the hold margin of those input paths shrinks by as much.

Project checks
--------------

``make checks-top`` on this database: every floorplan item passes (channel 8.640 um, notch with
no cells, sensor keep-out clean, SLVT 4.0% of the spine's 30,718 cells); clock skew 295.3 ps and
insertion up to 719.7 ps for ``clk`` (latest ``in_req_data_q[54]``), which the check reports and
fails since the specification gives no figure. ``make checks-sensor-band``: M5 34.1% of the
tracks across the spine and 39.4% across the keep-out, M7 11.9% and 16.6%.
