=====================================================================
r30: release 1.1, both levels signed off
=====================================================================

What was run
============

A clean clone of the repository with ``build/`` linked to an empty folder.

1. The slice ran ``make slice-gds slice-views slice-picture THREADS=8`` at commit 6f69e1d. Its
   database and views came out byte-identical to r27's and r28's. No file that the slice's
   stages read changed in the later commits, so every later make found them up to date.
2. The clone moved to commit 7047d1e (the flow of d406e15 and an empty ``signoff/pending``), its
   top folder was emptied, and ``make signoff THREADS=8`` ran the top from synthesis through
   its views and pictures in one go.
3. The last timing stage's log showed that its window trim had made the spine's window worse
   (57.2 ps, see below). The make was stopped during the slice's sign-off, and the clone moved
   to commit b44e39e with the stage fixed. A first restart without ``--record`` was stopped
   within a minute, in the tree stage, and ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then
   ran the tree and global-route stages again, since one of their inputs had changed. The
   global route's database came out byte-identical, so the stages after it up to the clean-up
   were found up to date by content and stood. The
   ``eco_vt`` stage and all after it ran again, then the sign-off of both levels with
   ``--record`` and the project's checks, scan shift simulations and flat timing.
4. ``signoff run signoff/NAME.toml --release`` at each level, each with its own ``--out``, and
   ``make handoff``.

So the top's layout ran once, on 7047d1e, and its last timing stage twice. Sign-off, checks
and the release runs are all on b44e39e.

Mutants ran in a clone of d406e15 (default draw, ``make mutants``) and of 7047d1e (seed 2,
``signoff run ... --only mutants --seed 2``). Both hold the RTL, bench and configuration of
b44e39e.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ppe_slice
     - comber_ppe
   * - verdict, ``--record`` then ``--release``
     - **SIGNOFF PASS**, 27 groups, then 29
     - **SIGNOFF PASS**, 29 groups, then 30 (r28: FAIL on ``slack`` and ``clocks``)
   * - setup at SS
     - +2.0 ps
     - +31.7 ps, ``ch3_rdata[159]`` into ``u_slice3`` (r28: -2.0 ps)
   * - hold
     - +3.8 ps at FF, +27.6 ps at SS
     - +6.4 ps at FF, +23.6 ps at SS
   * - clocks
     - port skew 32.8 ps, clock slew 52.1 ps at TT
     - port skew 31.6 ps at SS; clock slew 55.7 ps at TT, 0 of 5,816 pins over 60 (r28: 70.4 ps
       at 19 pins)
   * - IR drop
     - 0.395%
     - 1.752% on VDD
   * - power at the workload (TT)
     - 46.2 mW (36.1 mW in the SRAMs, typical views: an estimate)
     - 192.5 mW
   * - routing, DRC, LVS
     - pass; DRC on 54 of 266 windows
     - pass; 0 router violations; DRC on 259 of 1,292 windows

The slice's ``--record`` run found no locked limits beside the clone when it started, so its
``lock`` group read N/A. The locked limits were linked in before the top's run, and both
``--release`` runs compared them (``lock`` passes). The ``--release`` runs also judge the
record that the ``--record`` runs wrote.

The sign-off's DRC leaves out markers of rules that the kit's stock blocks break too (26,788 at
the slice, 100,861 at the top, in 14 and 19 rules); they were not read here.

The project's checks, all passing:

- ``make checks-slice``: utilization 59.0%, the slice's registers 231.6 to 314.9 ps behind
  the pin (mean 273.1, window 41.8, skew 83.3 ps).
- ``make checks-top``: spine 443.2 to 532.7 ps, mean 486.5 ps, 43.3 ps before and 46.2 ps
  after the mean against 47.2, skew 89.5 ps against 94.3; slices -2.2, -3.5, +2.7 and +5.6 ps
  from the spine's mean against 14 (r28: skew 98.0, window 52.7, slices -14.0 to -6.9 ps).
- ``make checks-sensor-band``: M5 33.4% across the spine and 40.0% across the keep-out, M7
  10.5% and 15.4%.
- ``make checks-handoff``: 0 of 1,214 slice pins off the top's tracks in each copy; the top's
  GDS defines ``ppe_slice`` once, places it four times, and holds each of 196 kit cells once
  with the kit's shapes. ``make checks-gds-fault`` merged the same DEF the old way and the
  check failed, as it must: 175 of 196 kit cells held their shapes twice (for example
  ``DECAPx10_ASAP7_75t_L``, 310 shapes against 155).
- ``make scan-sim-slice`` and ``make scan-sim-top``: SCAN PASS.
- ``make flat-timing``: 0 failed. Setup +2.0 ps at SS (the slice's own worst path) and +200.9 ps
  at FF; hold +23.6 ps at SS and +6.4 ps at FF (r28: setup -2.0 ps at the top's clock gate).

The path that missed in r28
===========================

In r28 the core reset synchronizer's path to the clock-gating check of
``u_spine.u_regs.g_base_slice[3].g_base_word[3].u_gate`` read -2.0 ps. Two things changed. The
synchronizer's registers now take the clock 30 ps ahead of the spine's mean, which the tree
stage put on ``clknet_leaf_5_clk``. After the route the ECO rounds left +14.5 and +13.2 ps
overall, where r28's had left +5.1, and the clean-up stage had nothing to mend. No stage after
``eco_vt`` routes. On the final database and its extraction, timed at SS alone in a session of
our own, the path reads **+60.5 ps** (required 1,219.2 ps, arrival 1,158.7 ps).

The last timing stage
=====================

``eco_vt`` ran on the clean-up's database and its extraction. Its first version (7047d1e) kept
every window swap and walked up at most three levels. Its third round swapped a parent buffer for
an early register, which moved a large subtree, and the latest register went from 49.0 to 57.2 ps
after the mean. It also read the worst setup slack from the first path group (140 ps) rather
than from the whole design. The version of b44e39e keeps a swap only where the furthest
register gets no further, treats a clock gate as a buffer, and reads each corner's worst slack.

.. list-table::
   :header-rows: 1

   * - step
     - spine mean
     - earliest, latest
     - slices from the spine's mean
   * - routed, before the trims
     - 494.4 ps
     - -51.4, +54.2 ps
     - -19.9, -21.3, -15.0, -12.1 ps
   * - window rounds 0 to 3 (58, 8, 4 and 2 cells)
     - 495.7 ps
     - -43.3, +46.2 ps
     - -21.2, -22.6, -16.3, -13.5 ps
   * - balance (three series buffers to SLVT, the port buffer to RVT)
     - 486.5 ps
     - -43.3, +46.2 ps
     - -2.2, -3.5, +2.7, +5.6 ps

Setup at SS went from +13.9 to +33.0 ps and hold at FF, with the slices' extra 24 ps of hold
uncertainty, from +4.9 to +1.1 ps. The setup repair found nothing to do. Of 76 swaps, 72 were
window swaps, among them the ICGs of the register-file words at the notch corner.

Clock slew
==========

r28's 19 pins over 60 ps at TT were on one leaf net of the second pair's request-register gate
(``r29_top_tree_trials.rst``). The tree stage split it. In r30 the worst register clock pin is
``u_spine.g_pair[1].u_stage.slice_req_page[9]`` at 55.7 ps, on another leaf of the same gate
(13 pins), which read 43.3 ps at TT on the placement estimate and stayed under the split
threshold.

Mutants
=======

The default draw: slice 30 of 30 and control 19 of 20 (104 survives), top 30 of 30 and control
20 of 20. Seed 2: slice 27 of 30 (3, 7 and 14 survive) and control 19 of 20 (96); top 29 of 30
(17) and control 18 of 20 (93, 99). All pass the bars. The survivors have no better test yet.

Stage times
===========

Each stage's elapsed time from ``scripts/stage_times.py build/ppe_slice/logs
build/comber_ppe/logs``. The slice's stages are those of step 1. The top's are the last run of
each stage (cts, groute, eco_vt and after: step 3; the others: step 2).

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - elapsed (min)
     - peak memory (GiB)
   * - ppe_slice
     - synth
     - 1.0
     - 0.5
   * - ppe_slice
     - floorplan
     - 0.1
     - 0.5
   * - ppe_slice
     - macros
     - 0.2
     - 0.4
   * - ppe_slice
     - pins
     - 0.1
     - 0.4
   * - ppe_slice
     - taps
     - 0.2
     - 0.4
   * - ppe_slice
     - pdn
     - 0.7
     - 1.0
   * - ppe_slice
     - scan
     - 0.2
     - 0.5
   * - ppe_slice
     - global
     - 1.8
     - 0.8
   * - ppe_slice
     - detail
     - 0.3
     - 0.9
   * - ppe_slice
     - timing
     - 0.2
     - 0.7
   * - ppe_slice
     - images
     - 0.0
     - 0.2
   * - ppe_slice
     - stitch
     - 0.3
     - 0.9
   * - ppe_slice
     - cts
     - 1.5
     - 1.4
   * - ppe_slice
     - groute
     - 13.8
     - 2.2
   * - ppe_slice
     - droute
     - 21.6
     - 10.5
   * - ppe_slice
     - extract_droute
     - 0.4
     - 0.3
   * - ppe_slice
     - eco
     - 8.6
     - 11.4
   * - ppe_slice
     - extract_eco
     - 0.3
     - 0.3
   * - ppe_slice
     - eco2
     - 7.5
     - 11.2
   * - ppe_slice
     - extract_eco2
     - 0.4
     - 0.3
   * - ppe_slice
     - eco_slew
     - 9.3
     - 11.3
   * - ppe_slice
     - extract_slew
     - 0.4
     - 0.3
   * - ppe_slice
     - eco_hold
     - 10.8
     - 12.7
   * - ppe_slice
     - finish
     - 1.1
     - 1.5
   * - ppe_slice
     - gds
     - 0.4
     - 0.7
   * - ppe_slice
     - abstract
     - 0.1
     - 0.5
   * - ppe_slice
     - view_ss
     - 0.5
     - 1.1
   * - ppe_slice
     - view_tt
     - 0.6
     - 1.1
   * - ppe_slice
     - view_ff
     - 0.6
     - 1.1
   * - ppe_slice
     - clock_ss
     - 0.6
     - 1.1
   * - ppe_slice
     - clock_ff
     - 0.6
     - 1.1
   * - ppe_slice
     - picture_routed
     - 0.1
     - 0.5
   * - comber_ppe
     - synth
     - 0.3
     - 0.4
   * - comber_ppe
     - floorplan
     - 0.1
     - 0.4
   * - comber_ppe
     - scan
     - 0.1
     - 0.4
   * - comber_ppe
     - tapcell
     - 0.0
     - 0.1
   * - comber_ppe
     - pdn
     - 1.2
     - 2.5
   * - comber_ppe
     - place
     - 1.2
     - 0.9
   * - comber_ppe
     - timing
     - 0.2
     - 0.5
   * - comber_ppe
     - picture
     - 0.0
     - 0.2
   * - comber_ppe
     - stitch
     - 0.2
     - 0.8
   * - comber_ppe
     - sensor_hold
     - 0.5
     - 1.4
   * - comber_ppe
     - droute
     - 10.8
     - 5.5
   * - comber_ppe
     - extract_droute
     - 0.1
     - 0.2
   * - comber_ppe
     - eco
     - 11.1
     - 7.3
   * - comber_ppe
     - extract_eco
     - 0.2
     - 0.2
   * - comber_ppe
     - eco2
     - 1.0
     - 2.2
   * - comber_ppe
     - extract_eco2
     - 0.2
     - 0.2
   * - comber_ppe
     - eco_slew
     - 13.8
     - 7.3
   * - comber_ppe
     - eco_slew2
     - 1.2
     - 1.7
   * - comber_ppe
     - route_clean
     - 0.1
     - 0.5
   * - comber_ppe
     - extract_clean
     - 0.1
     - 0.2
   * - comber_ppe
     - slice_merge_gds
     - 0.1
     - 0.5
   * - comber_ppe
     - cts
     - 1.6
     - 1.4
   * - comber_ppe
     - groute
     - 2.2
     - 1.9
   * - comber_ppe
     - eco_vt
     - 4.5
     - 1.7
   * - comber_ppe
     - finish
     - 0.5
     - 1.3
   * - comber_ppe
     - gds
     - 0.4
     - 0.7
   * - comber_ppe
     - abstract
     - 0.0
     - 0.3
   * - comber_ppe
     - view_ss
     - 0.3
     - 0.8
   * - comber_ppe
     - view_tt
     - 0.3
     - 0.8
   * - comber_ppe
     - view_ff
     - 0.3
     - 0.8
   * - comber_ppe
     - picture_routed
     - 0.0
     - 0.3

63 stages, 136.8 min in all.

Excerpts: ``r30_signoff.txt`` and ``r30_flat_timing.txt``; the hand-off list
``r30_handoff_manifest.txt``; figures in ``signoff.csv``.
