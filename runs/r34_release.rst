=====================================================================
r34: CLOCK_TREE=1.2 from one straight run, not signed off
=====================================================================

Release 1.2 shortens both levels' clock trees and raises the repair margins, with no change to
the RTL or the bench. r33 ran ``CLOCK_TREE=1.2`` as a proving run and did not sign off: its
slice's latest registers came 51.9 ps after the mean, beyond the specification's 47.2 ps, and its
top never ran on the fixed slice. r34 built the whole engine once more, from an empty build
folder, on a commit that makes 1.2 the default. It did not sign off at either level, so 1.2 is
not released and main's default stays 1.1. The causes are found and mended on main for the next
run (below), except the spine's window; the slice's tree mend was run in r35
(``runs/r35_slice_tree_trial.rst``).

What was run
============

1. Commit 5df1453 (on main) changes the slice's tree stage under ``CLOCK_TREE=1.2`` (next
   section). Commit 721bcfa on top of it changes the default of ``CLOCK_TREE`` from 1.1 to 1.2
   in the Makefile and in both levels' closure settings, and nothing else that the layout reads.
2. A clean clone of 721bcfa with ``build/`` linked to an empty folder, and
   ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, one command from 01:50 to 04:46 UTC
   (176 min). Both levels went from synthesis to GDS with their views and pictures, and the
   slice's sign-off ran with ``--record``. That sign-off failed (next sections), and make stopped
   there.
3. In the same clone, ``make -k signoff-top checks-slice checks-top checks-sensor-band
   checks-handoff scan-sim-slice scan-sim-top flat-timing clock-levels clock-arrivals
   THREADS=8 SIGNOFF_ARGS=--record``, for the figures that the rest of ``make signoff`` gives.
4. Beside step 2, in the same clone, ``signoff run signoff/NAME.toml --only mutants --seed 2 -j 3``
   at each level, each with its own ``--out``.

The plan asked for a proving run with the setting, then the change of the default, then the
release run on that commit, as r30 and r31 did. r34 was to be both runs in one: it ran on the
commit that changes the default, and that commit was to enter main only if the run signed off.
It did not, so 721bcfa stays off main (branch ``rel12``), and main keeps 1.1 as its default.
Every stage of r34 read the same files and settings as ``make signoff CLOCK_TREE=1.2`` on
5df1453.

The slice's tree since r33
==========================

r33's routed slice was traced register by register (SS, its own SPEF, the clock view's 70 ps
at the pin). Three faults of the tree stage came out:

* The 537 registers of clock gate ``_70138_`` came 273.6 to 294.7 ps behind the pin (nominal
  late arrival), 42 ps after the mean of all registers (238.2 ps on that measure), and six other
  gates with 248 to 263 registers each came 10 to 27 ps after that mean. Each of these gates drives one root buffer, which
  drives two or three level buffers, which drive the leaves: one level more than the gates with
  14 to 96 registers. The builder balances gated branches against each other only coarsely.
* The SRAM clock pins, which the flow hangs on the tree after the build so that they lead the
  registers by 60 ps, were hung on tree nets 44 to 50 um from the SRAM. The long run and the
  macro's pin slowed those nets: their clock gates' ``CLK`` pins saw up to 83.3 ps of slew at TT
  (the limit is 60 at register pins; gates are not counted there), and those gates' registers
  came late too.
* The five slowest register clock pins (53.5 to 54.3 ps at TT, against r31's 52.1) hung on one
  leaf net 30 to 35 um from its driver. Its slew on the placement estimate was under the split
  limit of 40 ps at SS; routed, it was not.

Commit 5df1453 mends each under ``CLOCK_TREE=1.2`` (``flow/common/clock_tree.tcl``, the slice's
``cts.tcl`` and closure settings):

* ``collapse_late_gate_roots``: a clock gate whose registers come more than 15 ps after the mean,
  and whose branch starts with one root buffer driving at most four tree buffers, loses the root
  buffer, drives those buffers itself, and takes ICGx4 (SLVT) for ICGx2. Eight gates qualified.
  A first try moved such gates up their branch behind a buffer of their own; on the placement
  estimate that gained under 10 ps, since the buffer and the longer run ate the level saved,
  and it was not kept.
* ``own_clock_driver``: each SRAM clock pin gets a BUFx16f (SLVT) of its own, fed from the chosen
  tree net and placed two fifths of the way from the net's driver to the SRAM, and the choice of
  net allows 20 ps for it.
* ``split_slow_tree_nets`` also splits a leaf net (one that clocks registers) with a load more
  than 28 um from its driver.

On r33's stitched placement the tree stage then gives, on the placement estimate at SS (mean of
early and late arrival, 70 ps at the pin):

.. list-table::
   :header-rows: 1

   * - Figure
     - r33's tree stage
     - r34's tree stage
   * - registers' mean behind the pin
     - 221.9 ps
     - 218.1 ps
   * - earliest and latest register about the mean
     - 29.8 ps before, 40.3 ps after
     - 28.3 ps before, 32.2 ps after
   * - worst clock-gate ``CLK`` slew
     - 69.5 ps
     - 37.7 ps
   * - SRAM clock pins behind the pin (target: the mean less 60 ps)
     - 162.4 to 211.1 ps, slew up to 122.6 ps
     - 166.6 to 197.1 ps, slew up to 80.9 ps
   * - hold buffers of the stage's repair
     - 2,194
     - 1,986
   * - setup and hold after the stage's repair
     - +16.2 / +11.0 ps
     - +16.3 / +11.2 ps

r34's own tree stage gave the same figures: its ``3_3_stitch.odb`` is byte-identical to r33's.

The slice
=========

The tree of the finished slice, from its clock view (``views/ppe_slice_ss.clock``, SS, mean of
early and late arrival with the derates, 70 ps at the pin) and ``make checks-slice``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r31 (1.1)
     - r33
     - r34
   * - registers' mean behind the pin, SS
     - 273.1 ps
     - 223.8 ps
     - 227.7 ps
   * - earliest and latest register
     - 231.6 to 314.9 ps
     - 197.1 to 275.7 ps
     - 199.1 to 271.2 ps
   * - window about the mean
     - 41.5 ps before, 41.8 ps after
     - 26.7 ps before, 51.9 ps after
     - 28.5 ps before, 43.5 ps after
   * - skew
     - 83.3 ps
     - 78.6 ps
     - 72.1 ps

.. figure:: images/r34_slice_clock.png

   r34's routed slice with its clock nets drawn over the cells (``make slice-picture-clock``).

The window is inside the specification's 47.2 ps again, but 1.7 ps wider after the mean than
r31's, and the mean stays above the plan's 200 ps. The latest registers are still those of clock
gate ``_70138_``: its 537 registers came 273.2 to 290.1 ps behind the pin at SS (nominal late
arrival, against a mean of 242.6 ps on the same measure). Taking out the gate's root buffer
gained about 3 ps: the ICGx4 took 40.1 ps from ``CLK`` to ``GCLK`` into its two level buffers,
where r33's ICGx2 and root buffer took 19.3 and 23.6 ps.

The clock-pin slew at TT came to 55.0 ps (``u_data.u_window.chan_two[4]``), on a leaf whose
nine slowest loads lie 20 to 26 um from its driver, inside the 28 um reach of the split. On the
placement estimate that leaf's pins were under 40 ps at SS; routed, they reached 59.3 ps there.
The SRAM clock pins, with their own buffers, came 22 to 56 ps before the registers' mean at SS
on the routed slice (its SPEF, the same measure); r31's came from 5 ps after to 56 ps before its
mean. Neither keeps the 60 ps lead that ``hang_macro_clocks`` aims at for every SRAM, since the
runs to the SRAMs farthest from the tree are slower than the stage's estimate.

The slice's sign-off, with ``--record``, read **SIGNOFF FAIL**: 27 groups passed, and
``electrical`` failed its slew items at SS in both modes, with 7 pins over 0.2 ns (worst
``_60542_/A1`` and ``_59087_/A1``, 0.2232 ns). The slew stage had sized the port buffer
``output1163`` from BUFx2 to BUFx24 for the wire to its port; the INVx1 that feeds it then drove
its own net's pins over the limit. The slew stage and the hold round both reported the 7 pins
("7 pins over their slew limit after the repair"), and neither stops on them. Commit 4d785d8
judges each new size on the driver's input nets too under ``CLOCK_TREE=1.2``, as the top's slew
stage does.

.. list-table::
   :header-rows: 1

   * - Figure (slice sign-off)
     - r31 (1.1)
     - r34 (1.2)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (``electrical``: 7 pins over the slew limit at SS)
   * - setup slack, SS
     - +2.0 ps
     - +17.8 ps (``entry[1]`` to ``rd_port.rd_data[119]``)
   * - hold slack, FF
     - +3.8 ps
     - +10.8 ps (``beat_q[253]`` to ``beat_q[250]/SI``)
   * - clock arrival at the registers, SS / TT / FF
     - 285.4 / 211.5 / 169.1 ps
     - 225.9 / 177.8 / 152.0 ps
   * - port skew, SS
     - 32.8 ps
     - 32.7 ps
   * - clock-pin slew, TT
     - 52.1 ps
     - 55.0 ps
   * - clock power at the bench's workload, TT
     - 4.27 mW
     - 2.92 mW
   * - power at the bench's workload, TT
     - 46.22 mW
     - 44.86 mW (the SRAMs from their typical views: an estimate)
   * - cell area
     - 7,409.9 um2
     - 7,168.8 um2
   * - utilization (``make checks-slice``)
     - 59.0%
     - 58.0%
   * - SLVT share (finish stage)
     - 8.4%
     - 9.0%

The top
=======

The top's tree stage, on the placement estimate at SS with the slice's clock view (227.7 ps):
slice pins 140.5 ps behind ``clk``, spine registers' mean 359.0 ps, the slices 9.2 ps behind
the spine, three series buffers (r31: eight). The routed top's Vt stage (``eco_vt``) read the
spine's mean at 360.3 ps, 42.1 ps before and 57.1 ps after it, and its trims (three leaves and
``slice_clock_port`` to SLVT) left 42.1 ps before and **48.6 ps after** the mean, beyond the
specification's 47.2 ps, with the slices -0.9 to +1.6 ps from the spine and setup +38.1 ps at SS
and hold +10.9 ps at FF on the flow's extraction.

The four latest spine registers (``g_pair[1].u_stage`` ``slice_wd_valid[1]``,
``slice_req_valid[1]``, ``slice_cfg_valid[1]`` and ``slice_rd_grant[1]``, +47.5 to +48.6 ps) and
the next 25 (+34 to +38 ps) hang on five leaves behind ``wire8095``, a BUFx16f that the tree
builder's clock-net repair put on the long level-two net ``clknet_2_3__leaf_clk_regs``
(``RSZ-0048``, two such buffers in the spine's tree, none in r31's). The builder balanced the
tree with the buffer in place, on its own delay model; on the global route's estimate those
leaves already came 60.5 ps after the mean (a scratch session of the global route stage, which
gave the same figure with the clock nets kept from ``repair_design``). The trims' Vt swaps have
no more range there, since the wire buffer and the latest leaf are SLVT already. This is not
yet mended.

The Vt stage had opened and closed an incremental global route around its swaps (commit
0e0cc0b, against r33's crash). Its close took the routes off the 17 nets of the four swapped
cells (``clk``, ``clk_regs``, the three leaves, the slice branch's pair nets and their
neighbours), and the finished top has those nets open. The top's sign-off read **SIGNOFF FAIL**:
``routing``, ``lvs`` and ``parasitics`` on the 17 open nets, ``slack`` (setup -19.9 ps at SS at
``ch3_wdata_ready``, hold -2.5 ps at FF), which is timed on a clock without its wires, and
``levels``, since the slice's run failed. The project's checks that read the finished top failed
on the same nets: ``make checks-top`` put the slice pins 57.8 ps behind ``clk``, and
``make checks-handoff`` found ``clk`` without a top wire at each slice's pin, and
``make flat-timing`` stopped on the 17 drivers without parasitics. ``make scan-sim-slice`` and
``make scan-sim-top`` read SCAN PASS; the clock level tables and arrivals of the top were written,
on the same open nets, and are not used here. No figure of r34's
finished top is a figure of the design; the clock power (2.01 mW) and power (187.0 mW) that its
sign-off gave leave out the 17 nets' wires. Commit e076b7d leaves the incremental mode open, so
that the routes stay, and stops the stage if any net that had a route has none; on r34's
clean-up database it made the same four swaps and kept every route, and with the close put back
the check stopped the stage on the same 17 nets.

Mutants
=======

The seed-2 draws, on 721bcfa, whose RTL and bench are release 1.1's: slice 27 of 30 (3, 7 and 14
survive), control 19 of 20 (96); top 30 of 30, control 18 of 20 (93 and 99). These are release
1.1's figures, survivor for survivor. The default draws ran inside the sign-off runs, as in
r31: slice 30 of 30 and control 19 of 20 (104 survives), top 30 of 30 and control 20 of 20.

Stage times
===========

The stages that took three minutes or more, from ``scripts/stage_times.py``:

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - elapsed (min)
     - peak memory (GiB)
   * - ppe_slice
     - groute
     - 11.0
     - 2.1
   * - ppe_slice
     - droute
     - 21.8
     - 10.3
   * - ppe_slice
     - eco
     - 9.2
     - 11.0
   * - ppe_slice
     - eco2
     - 8.1
     - 11.1
   * - ppe_slice
     - eco_slew
     - 11.0
     - 11.1
   * - ppe_slice
     - eco_hold
     - 20.0
     - 12.4
   * - comber_ppe
     - droute
     - 12.1
     - 5.7
   * - comber_ppe
     - eco
     - 12.9
     - 7.4
   * - comber_ppe
     - eco2
     - 13.1
     - 7.3
   * - comber_ppe
     - eco_slew
     - 13.7
     - 7.9

All stages together took 95.2 min at the slice and 67.1 min at the top; the slice's hold round
routed in one session. The slice's sign-off took the remaining 13 min of the command.

What r34 leaves for release 1.2
===============================

* The slice's tree: the largest gates' registers, and the leaves whose loads sit 20 to 26 um
  from their driver. Commit 4329bfa moves late gates up their branch and splits leaves beyond
  20 um; r35 ran it through detailed routing, and its first ECO round did not route clean.
* The slice's slew stage: commit 4d785d8, not yet run.
* The top's Vt stage: commit e076b7d, on r34's database only.
* The spine's window: the leaves behind the wire buffer in the spine's level-two net, not yet
  mended.
* The slice registers' mean stays above the plan's 200 ps: 227.7 ps here, 223.8 ps in r33 (the
  best routed figure so far) and 230.6 ps after r35's detailed route. About 140 ps of it lies
  above the clock gates' clock pins (the pin buffer and three levels of the gates' tree at SS),
  which r32's trials and these runs did not shorten.
