=====================================================================
r33: proving run of CLOCK_TREE=1.2, not yet signed off
=====================================================================

Release 1.2 enters behind ``CLOCK_TREE``. Before the default changes, a run with
``CLOCK_TREE=1.2`` must sign off at both levels. r33 is that run. It has not signed off. The
new trees and margins exposed flow faults in the slice's global route and hold round and in the
top's ECO round, which are fixed and described below. The top's first pass stopped in its Vt
stage on a crash of OpenROAD's global router callback, which is open. This record gives what
r33 built and measured so far.

What was run
============

A clean clone of commit 8ece2ff with ``build/`` linked to an empty folder, then
``make slice-gds slice-views slice-picture CLOCK_TREE=1.2 THREADS=8`` and later
``make signoff CLOCK_TREE=1.2 THREADS=8``. The clone took the fixes below by ``git pull``;
each one changes only a stage that had not yet run or that ran again, so every stage ran on the
commit that it names. The slice's hold round was last run in a second clone, on commit 05548da,
with the first clone's slice databases up to the slew stage copied into its build folder
(the stage runner found them up to date by their content).

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit
     - Result
   * - slice: synthesis to the tree stage
     - 8ece2ff
     - done
   * - slice: global route
     - 8ece2ff
     - stopped: ``DPL-0036``, one buffer that could not be legalized
   * - slice: global route to the slew stage
     - 48ad729
     - done
   * - slice: hold round at SS and FF
     - 48ad729, 9f8e480, 11c29dd
     - stopped three times with the same 38 routing violations
   * - slice: hold round
     - 3a05ce8, 2fa5440
     - stopped: a move round failed the padding check, then left the same 38 markers
   * - slice: hold round, then finish, GDS and views
     - 78f11e2
     - done, but 28 pins over the slew limit after the round (see below)
   * - top: synthesis to the route clean-up, on that slice
     - 78f11e2
     - done
   * - top: Vt stage (``eco_vt``)
     - 78f11e2
     - stopped: OpenROAD crashed (signal 11) in ``grt::GlobalRouter::addDirtyNet``
   * - slice: hold round, in the second clone
     - 74e879c, then 05548da
     - stopped when the kernel ran out of memory, then run again (see below)

First stop: the global route's legalizer
========================================

The global route's slew repair put the buffer ``wire7004`` for input ``ch_rdata[105]`` at
(129.2, 180.9), at the die's top edge over window bank 1. No free site lay within the
legalizer's default reach of 500 sites and 100 rows, and ``detailed_placement`` stopped the
stage. With ``CLOCK_TREE=1.2`` the legalizer after the route's repairs now reaches 1,000 sites
and 200 rows (commit 48ad729). On the database saved after the repair the buffer then lands at
(101.3, 180.4) and ``check_placement`` passes. r31 met no such case, and the default keeps the
legalizer's own reach.

The slice up to the hold round
==============================

.. list-table::
   :header-rows: 1

   * - Stage (SS unless named)
     - r31 (1.1)
     - r33 (1.2)
   * - tree stage, registers' mean on the placement estimate
     - 289.6 ps, 38.1 / 39.7 ps about it, skew 77.8 ps
     - 221.6 ps, 29.7 / 40.2 ps about it, skew 69.9 ps
   * - global route, hold buffers added
     - 1,351
     - 174
   * - global route, after repair (setup / hold)
     - -80.1 / -6.7 ps
     - +16.0 / +9.2 ps
   * - cells after the global route, SLVT share
     - 55,074, 7.8%
     - 52,342, 8.6%
   * - routed, before the ECO round (setup)
     - -132.7 ps
     - -22.6 ps
   * - after the ECO round (setup, placed)
     - +6.5 ps
     - +16.8 ps
   * - routed, before the hold round, hold at FF
     - -4.4 ps (``ch_rdata[24]``)
     - -7.0 ps (``beat_q[46]`` to ``prev_q[38]``)
   * - hold buffers of the hold round
     - 36 (margin 5 ps)
     - 168 (margin 13 ps)

The tree table is ``scripts/clock_tree_levels.tcl`` on the placement estimate, as in r32. The
shorter tree leaves the global route with far less to repair: 174 hold buffers against 1,351,
and setup met at 16 ps before routing where r31 was 80 ps short.

Second stop: the hold round's routing
=====================================

The hold round repaired hold at SS and FF to 13 ps and added 168 buffers (BUFx2, RVT), which the
ECO legalization placed around the cells that stay. Its incremental route of the 336 changed nets
went from 188 to 241 violations in its first pass (the count varied with the try) down to about
39, then stopped on ``DRT-1231`` at ``u_put.page[4][29]/D``, a pin with no new cell within
2.7 um. After that stop the router had lost every wire of the session, so the retry in the
same session routed every net again from its guides (20 minutes) and came back to 38
violations, where it stayed through 60 passes: 30 M2 shorts, the rest spacing and end-of-line
markers. The stage stopped on the count.

Three tries did not clear the 38, each at the same places:

* a site of padding either side of each new buffer (commit 9f8e480);
* clean-up rounds that routed the markers' nets and every net of the cells within 2 um of a
  marker again, 3,706 nets (commit 11c29dd);
* the new buffers' supplies connected before the route, in a scratch run of the stage.

What the markers are
--------------------

The markers were classed by the cell under each, on the database saved after the legalization.
33 of the 38 lie on a new hold buffer, and 30 of those name one of the buffer's own nets. Of the
168 new buffers, 89 stand at an even site and 79 at an odd one (sites of 0.054 um, so the two
place a cell's M1 pins differently against the M3 tracks); 25 of the 89 carry a marker and 4 of
the 79. The markers sit on the first and last M2 track of the row, where the buffer's output
pin takes its via.

What cleared them
-----------------

* In a new OpenROAD session on the database saved after that route, each new cell at a marker
  moved one site to a free place (33 cells) and its 66 nets routed again: 15 violations after
  the first pass, none after the second (8 minutes). The same move in the session that had
  routed the markers (commit 3a05ce8, then 2fa5440 with the padding check fixed) routed the
  same 66 nets and ended with the same 38 markers at the same places. Each move round therefore
  runs in a session of its own (commit 78f11e2).
* On commit 78f11e2 the stage passed: the move round cleared the 38. But the extraction
  after the round showed 28 pins over the 200 ps slew limit (up to 216.4 ps), none of them at a
  new cell: the retry after ``DRT-1231`` had routed every net again, and the slew stage's
  repairs, judged on the earlier routes, no longer held. Setup was +11.3 ps at SS and hold
  +9.6 ps at FF on the stage's extraction. Swapping the drivers to a faster Vt, without
  routing, cleared 20 of the 28 in a scratch session; the other 8 have drivers that are
  already in the fastest flavour allowed.
* So a route that stops on ``DRT-1231`` now runs again in a new session from the database saved
  before it, with the stopping pin's net added to the nets routed again, up to eight attempts
  (commit 74e879c). On r33's database three attempts were needed (``net2941``, then
  ``_04126_`` at ``u_index.cmd_addr[32]/SI`` and ``_04130_`` at ``u_index.cmd_addr[61]/SI``,
  both 1.7 to 4.1 um from the nearest new cell). The third routed the 339 nets with no
  violation at all, so no move round ran; the stage's extraction then showed no pin over the
  slew limit, setup +10.3 ps at SS and hold +13.0 ps at FF.
* In the flow the sessions first waited for one another, and with four of them holding about
  12 GB each the kernel stopped the first for want of memory (``Out of memory: Killed process``,
  after 34 minutes). Since commit 05548da the stage runs its sessions one after another through
  ``flow/ppe_slice/eco_hold_run.tcl``.

The move rounds stay in the stage, for markers that a clean route leaves at new cells, but on
r33's database the route that does not lose its wires left none.

In the second clone, on commit 05548da, the stage ran as four sessions one after another:
the first route stopped on ``DRT-1231`` at ``u_put.page[4][29]/D``, and attempts 1 and 2 at
``u_index.cmd_addr[32]/SI`` and ``u_index.cmd_addr[61]/SI``, as in the scratch run. Attempt 3
routed the 339 nets with no violation (222, 40 and 35 violations after its first three passes,
none after the fourth). On the stage's own extraction no pin was over the slew limit, setup at
SS was +10.3 ps (``entry[0]`` to ``rd_port.rd_data[245]``) and hold at FF +13.0 ps
(``line_promote[19]`` to ``line_slot[19][4]/SI``). The stage took 39.6 minutes beside a CI
rehearsal, its peak 12.6 GB. The slice then went through the finish stage, the GDS and the
three timing views on the same commit.

The slice's clock view from that build (``views/ppe_slice_ss.clock``, SS, mean of early and late
arrival with the derates, 70 ps at the pin) puts the registers' mean 223.8 ps behind the pin
(r31: 273.1 ps), the earliest 197.1 ps (26.7 ps before the mean) and the latest 275.7 ps
(51.9 ps after it; the 99th percentile 270.0 ps, 46.2 ps after). The skew, 78.6 ps, is below
r31's 83.3 ps, but the latest registers lie beyond the specification's 47.2 ps about the mean,
where r31's lay 41.8 ps after it. The tree stage's estimate had put them 40.2 ps after the mean
(r32). The 41 latest registers (272.2 to 275.7 ps) hang on three leaf nets of one clock gate's
tree (``clknet_leaf_11__37098_``, ``clknet_leaf_14__37098_`` and ``clknet_leaf_15__37098_``);
why that tree is late has not been traced yet, and the release cannot go out with it.
At FF the view gives a mean of 148.5 ps (r31: 165.4 ps), from 127.2 to 181.9 ps.

The slice's sign-off
====================

``make signoff-slice CLOCK_TREE=1.2 THREADS=8`` ran on that slice in the second clone, without
``--record`` (excerpt: ``r33_signoff_ppe_slice.txt``). Every item passed except ``record``,
which compares the figures with ``runs/signoff.csv``, written by release 1.1's run: the cell
area (7,159 against 7,409.9 um2) and the power (44.68 against 46.22 mW) differ from 1.1's by
more than its tolerance, both lower. The verdict is therefore SIGNOFF FAIL; a release run with
``--record`` writes the new figures. The sign-off command's figures against r31's:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r31 (1.1)
     - r33 (1.2)
   * - setup slack, SS
     - +2.0 ps
     - +10.3 ps
   * - hold slack, FF
     - +3.8 ps
     - +13.0 ps
   * - clock arrival at the registers, SS / TT / FF
     - 285.4 / 211.5 / 169.1 ps
     - 221.8 / 173.4 / 147.3 ps
   * - clock skew
     - 83.3 ps
     - 78.6 ps
   * - clock-pin slew
     - 52.1 ps
     - 54.3 ps (worse than r31, under the plan's 55 ps)
   * - clock power at the bench's workload, TT
     - 4.27 mW
     - 2.74 mW
   * - power at the bench's workload, TT
     - 46.22 mW
     - 44.68 mW
   * - utilization
     - 59.0%
     - 58.0%

The project's own checks (``make checks-slice``) were not run on it; by the clock view above
they would fail the window after the mean.

The top's first pass
====================

The top ran from synthesis on the slice of commit 78f11e2 (the one with 28 pins over the slew
limit; the top reads only the slice's views, whose arcs that pass would change slightly). It
is a first look at the top's new tree, not a proving run. The tree stage's own report, on the
placement estimate at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - r31 (1.1)
     - r33 first pass (1.2)
   * - spine registers' mean arrival
     - 486.5 ps (routed, sign-off)
     - 362.9 ps
   * - slice clock pins behind ``clk``
     - about 210 ps
     - 140.9 to 141.1 ps
   * - slices' registers' mean behind their pin (clock view)
     - 273.1 ps
     - 223.2 ps
   * - series buffers on ``clk``
     - 8
     - 3
   * - hold buffers of the tree stage
     - 2,596
     - 2,815

After routing, the ECO round's hold repair (margin 12 ps) added 107 buffers and took the top's
setup at SS from +28.9 to +7.4 ps, since the command did not keep a setup margin. With
``-setup_margin 16`` on the same routed database (a scratch session), setup stays at +28.9 ps
and hold comes to +11.1 ps with 106 buffers; commit 12e4489 passes the margin under
``CLOCK_TREE=1.2`` only, since release 1.1's round inserts nothing.

The routes of the ECO and slew rounds and the clean-up ended with no violation. The Vt stage
(``eco_vt``) then stopped with signal 11. The stack shows ``odb::dbInst::swapMaster`` calling
``grt::GRouteDbCbk::instItermsDirty`` and ``grt::GlobalRouter::addDirtyNet``. At 8 threads it
crashed in the clock trims' second swap (``clkbuf_leaf_5_clk``); a rerun of the stage at 4
threads passed that swap and all the trims and crashed in the first Vt swap of the setup
repair. The trims had brought the spine's window from 64.4 ps before the mean (the reset
synchronizer's register, which leads on purpose) to 38.8 ps before and 42.5 ps after, with the
slices +4.0 to -1.6 ps from the spine.

With the swaps inside an incremental global route (``global_route -start_incremental`` before
them and ``-end_incremental`` after), the same stage on the same database at 4 threads, in a
scratch session, made the trims and the setup repair's swaps without a crash: five cells
swapped, setup +21.0 ps at SS and hold +11.5 ps at FF. Commit 0e0cc0b does this under
``CLOCK_TREE=1.2`` only; release 1.1's stage made no swap that crashed.

Not done
========

* Sign-off of the top, the project's checks and flat timing on 1.2. The slice's sign-off
  passed every item but ``record`` (above).
* The top with the fixed hold round's slice, the ECO round's setup margin and the Vt stage's
  incremental global route, in one run.
* The clock power of 1.2. Release 1.1's, from its sign-off runs: 4.27 mW in each slice and
  2.18 mW in the spine (r31, ``clock_power_mw`` at TT on the bench's workload).
* The slice registers' mean behind the pin stays above the plan's 200 ps: 221.6 ps on r32's
  estimate and 223.8 ps in the clock view of r33's slice. r32's trials record the attempts and
  what limits the tree.
* The slice's latest registers, 51.9 ps after the mean in the clock view, against the
  specification's 47.2 ps.
