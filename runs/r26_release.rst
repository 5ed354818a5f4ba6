===============================================================
r26: release 1.0, both levels from an empty build folder, not signed off
===============================================================

What was run
============

A clean clone of the repository at commit 60f9d86 (finding V1's fix and the lookup's
command-count change), with ``build/`` linked to an empty folder, ran ``make all THREADS=7``.
The slice's stages run at 8 threads whatever ``THREADS`` says; the top's ran at 8 as well.

- The slice's slew stage stopped: the upper window bank's SRAM clock pin was at 233 ps against
  the 200 ps limit at SS, and the stage did not find the pin's generated instance name in the
  database. The stage's fix (commit fcebcad: the name found with its brackets escaped, and a
  macro pin's buffer set beside the pin) was pulled into the clone, and ``make all`` went on.
  Each stage is redone when the content of its inputs changes, so the stages up to the second
  ECO round were checked up to date by content (the stitch, tree and global-route stages were
  run again once and gave the same databases, so detailed routing and the ECO rounds were not
  redone), and the slew stage and every stage after it ran on the fixed script.
- Before the slew stage's fix, one other remedy was tried and taken out: a buffer of its own
  beside each SRAM clock pin, placed in the tree stage. That tree stage ran once (its log gave
  the SRAM clocks 262 to 283 ps behind the pin, against a target of 229 ps that keeps the flow's
  60 ps lead for the SRAMs' input hold), and the run was stopped there, since the lead would have
  shrunk to between 6 and 27 ps. The tree stage was then run again on the committed script.
- Sign-off then ran at each level with ``--record`` on that one build folder:
  ``make signoff-slice THREADS=6 SIGNOFF_ARGS=--record`` (14 min 6 s), started while the top
  was still being laid out, and ``make signoff-top THREADS=8 SIGNOFF_ARGS=--record``
  (27 min 2 s), beside ``make checks-top`` and ``make -k checks-sensor-band checks-handoff
  scan-sim-top flat-timing``. ``make checks-slice scan-sim-slice`` ran after the slice's views.
  A first attempt with ``--release --record`` together stopped at once: the command writes the
  record in a run of its own and compares it at a release.
- ``signoff run ... --release`` was not run: ``signoff/pending`` holds the misses below, and a
  release allows nothing open.
- ``make handoff`` gave 47 files (``r26_handoff_manifest.txt``).

The excerpts are in ``r26_signoff.txt`` and ``r26_flat_timing.txt``, and the figures in
``signoff.csv``.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ppe_slice
     - comber_ppe
   * - verdict
     - SIGNOFF FAIL: 27 groups passed, ``slack`` failed
     - SIGNOFF FAIL: 26 groups passed, ``clocks``, ``electrical`` and ``levels`` failed
   * - setup at SS
     - +2.0 ps (``entry_mode[5]`` to ``rd_data[127]`` register)
     - +15.6 ps (``ch2_wdata_ready`` into ``u_slice2``)
   * - hold
     - +17.6 ps at SS; **-4.2 ps at FF**, 12 of 18,076 endpoints, ``ch_rdata[24]`` to
       ``beat_q[24]``
     - +26.7 ps at SS, +8.3 ps at FF
   * - slew
     - passes, worst 199.7 ps at SS (limit 200)
     - **332.2 ps at one pin** (``eco_slew_buf_1_010942/A``), limit 320
   * - clock
     - port skew 32.8 ps, clock slew 52.1 ps at TT
     - **port skew 55.8 ps at SS** (limit 47.15; 256 of 585 port registers over, the host
       write-data input registers early); 42.5 ps at TT, 34.8 ps at FF; clock slew 57.4 ps
   * - IR drop
     - 0.395% (2.76 mV)
     - 1.752% on VDD (12.3 mV at ``u_slice0``)
   * - power at the workload (TT)
     - 46.2 mW (36.1 mW in the SRAMs, from their typical views: an estimate)
     - 192.4 mW for the whole engine
   * - cells
     - 37,855 logic cells, 8,389 registers; 52,484 placed; utilization 58.9%
     - 12,145 logic cells in the spine; 163,565 in all levels
   * - DRC and LVS
     - pass (the deck on the windows that the run draws)
     - pass (the deck on the windows that the run draws)

The project's checks:

- ``make checks-slice``: pass; the slice's registers 231.6 to 314.9 ps behind the clock pin,
  mean 273.1 ps (r18: 282.6 ps), window 41.8 ps of 47.2.
- ``make checks-top``: the floorplan check passes; the clock check fails on the spine's window
  (55.8 ps before the mean against 47.2 ps, at ``u_spine.u_host_port.in_wd_data_q[33]``), with
  skew 92.9 ps of 94.3, insertion 483.4 ps and the slices' balance within -11.9 to +2.2 ps of
  14 ps.
- ``make checks-sensor-band``: M5 33.0% across the spine and 39.1% across the keep-out, M7 11.5%
  and 16.8%, all under half.
- ``make checks-handoff``: 0 of 1,214 pins off the top's tracks in every copy.
- ``make scan-sim-slice`` and ``scan-sim-top``: SCAN PASS.
- ``make flat-timing``: fails hold at FF by 3.4 ps at 12 endpoints inside the slices, the
  slice's own miss; setup +2.0 ps, hold at SS +17.6 ps, boundary paths +14.6 ps at FF.

The three misses
================

- **Slice hold at FF.** The routed ECO stages (two repair rounds and the slew stage) judge and
  repair hold at SS only. The tree and global-route stages repair both corners, and in r18 the
  routed FF figure stayed positive (+4.2 ps); in r26 it fell to -4.2 ps at 12 ``ch_rdata``
  inputs, which the flow never measured. A hold round at FF after the slew stage is the fix. It
  changes the slice's views, so the top has to be laid out again on them.
- **Top port skew at SS.** 256 of the 585 port registers are over, the earliest the host
  write-data input registers, 55.8 ps before the mean. r23's top met the limit (42.8 ps) on r18's
  slice. The paths and the tree of r26 have not yet been read for the cause.
- **Top slew at SS.** One pin, the input of a buffer that the top's first slew round inserted,
  is 12.2 ps over; the second round left it.

Stage times
===========

Generated by ``python3 scripts/stage_times.py build/ppe_slice/logs build/comber_ppe/logs`` from
the stages' time files as they stand after the run, so a stage that ran twice shows its last
run (the slice's stitch, tree, global route and slew stages).

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - elapsed (min)
     - peak memory (GiB)
   * - ppe_slice
     - synth
     - 0.8
     - 0.5
   * - ppe_slice
     - floorplan
     - 0.1
     - 0.5
   * - ppe_slice
     - macros
     - 0.1
     - 0.4
   * - ppe_slice
     - pins
     - 0.1
     - 0.4
   * - ppe_slice
     - taps
     - 0.1
     - 0.4
   * - ppe_slice
     - pdn
     - 0.5
     - 1.0
   * - ppe_slice
     - scan
     - 0.1
     - 0.5
   * - ppe_slice
     - global
     - 1.8
     - 0.8
   * - ppe_slice
     - detail
     - 0.2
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
     - droute
     - 18.6
     - 10.4
   * - ppe_slice
     - extract_droute
     - 0.3
     - 0.3
   * - ppe_slice
     - eco
     - 7.3
     - 11.2
   * - ppe_slice
     - extract_eco
     - 0.4
     - 0.3
   * - ppe_slice
     - eco2
     - 6.7
     - 11.2
   * - ppe_slice
     - extract_eco2
     - 0.4
     - 0.3
   * - ppe_slice
     - stitch
     - 0.3
     - 0.9
   * - ppe_slice
     - cts
     - 1.3
     - 1.4
   * - ppe_slice
     - groute
     - 16.0
     - 2.2
   * - ppe_slice
     - eco_slew
     - 9.5
     - 11.3
   * - ppe_slice
     - finish
     - 0.9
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
     - 0.5
     - 1.1
   * - ppe_slice
     - view_ff
     - 0.5
     - 1.1
   * - ppe_slice
     - clock_ss
     - 0.5
     - 1.1
   * - ppe_slice
     - clock_ff
     - 0.5
     - 1.1
   * - ppe_slice
     - picture_routed
     - 0.0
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
     - 1.1
     - 2.5
   * - comber_ppe
     - place
     - 1.1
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
     - cts
     - 1.6
     - 1.4
   * - comber_ppe
     - groute
     - 6.8
     - 2.0
   * - comber_ppe
     - sensor_hold
     - 1.2
     - 1.4
   * - comber_ppe
     - droute
     - 11.5
     - 7.1
   * - comber_ppe
     - extract_droute
     - 0.1
     - 0.2
   * - comber_ppe
     - eco
     - 10.8
     - 7.5
   * - comber_ppe
     - extract_eco
     - 0.1
     - 0.2
   * - comber_ppe
     - eco2
     - 11.2
     - 7.5
   * - comber_ppe
     - extract_eco2
     - 0.1
     - 0.2
   * - comber_ppe
     - eco_slew
     - 14.0
     - 8.7
   * - comber_ppe
     - eco_slew2
     - 1.0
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

57 stages, 132.2 min in all.
