==========================================================================
r28: both levels from an empty build folder on the closure fixes, not signed off
==========================================================================

What was run
============

A clean clone of the repository, with ``build/`` linked to an empty folder. The slice ran
``make slice-gds slice-views slice-picture THREADS=8`` at commit 271024f (its stages run at 8
threads); its routed database and views came out byte-identical to run r27's slice (compared
with ``cmp``). The top's make was stopped and started again three times as fixes landed, each
time going on from the first stage whose inputs had changed:

- commit 869d61b: the new ``route_clean`` stage (the top had reached detailed routing);
- commit 5f52879: the placement regions at the notch's west corner (see ``r27_slice_hold_top_corner.rst``);
  detailed routing then ended with 0 violations after 8 passes, where r27's ended with 5 after 40;
- commit 7da92f6, after the first slew round: the second port buffer above the notch for ports
  whose loads lie across it (``scan_in[2]`` and ``[3]``: 351 ps at the far end behind the port
  buffer alone), and the clean-up stage's move of cells off an obstruction violation (the repair
  buffer ``wire7603`` at the sensor keep-out). The slew rounds then left 0 pins over the limit,
  and the clean-up stage ended with 0 violations: its first incremental route stopped on
  DRT-1231 at an untouched scan-enable pin, the router lost every wire, and the retry routed
  every net from its guides (9,220 violations at the first pass, 0 at the seventh).

Sign-off: ``make signoff-slice THREADS=6 SIGNOFF_ARGS=--record`` (14 min 36 s, during the top's
layout) and ``make signoff-top THREADS=8 SIGNOFF_ARGS=--record`` (31 min 28 s), beside
``make checks-top`` and ``make -k checks-sensor-band checks-handoff scan-sim-top flat-timing
FLAT_JOBS=3``; ``make checks-slice scan-sim-slice`` after the slice. ``signoff run ... --release``
was not run, since the top's run failed. ``make handoff`` was not run on r28.

Excerpts: ``r28_signoff.txt`` and ``r28_flat_timing.txt``; figures in ``signoff.csv``.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ppe_slice
     - comber_ppe
   * - verdict
     - **SIGNOFF PASS** (28 groups)
     - SIGNOFF FAIL: 27 groups passed, ``slack`` and ``clocks`` failed
   * - setup at SS
     - +2.0 ps
     - **-2.0 ps** at 1 of 14,123 endpoints (``u_core_reset_sync.rst_out_n`` to the clock-gating
       check of ``u_spine.u_regs.g_base_slice[3].g_base_word[3].u_gate``)
   * - hold
     - +3.8 ps at FF, +27.6 ps at SS (r26: -4.2 ps at FF)
     - +3.7 ps (FF)
   * - slew
     - passes
     - passes (r26: one pin at 332.2 ps)
   * - clocks
     - pass; port skew 32.8 ps
     - port skew **30.3 ps at SS**, passes (r26: 55.8 ps); **clock-pin slew 70.4 ps at TT at 19
       pins**, limit 60 (r26: 57.4 ps)
   * - IR drop
     - 0.395%
     - 1.752% on VDD, 1.659% on VSS, 0.055% on the sensor's supply
   * - power at the workload (TT)
     - 46.2 mW (36.1 mW in the SRAMs, from typical views: an estimate)
     - 192.5 mW
   * - routing, DRC, LVS
     - pass
     - pass; 0 router violations

The project's checks:

- ``make checks-slice``: pass. ``scan-sim-slice`` and ``scan-sim-top``: SCAN PASS.
- ``make checks-top``: fails on the specification's clock budgets: skew 98.0 ps against 94.3,
  the latest spine register 52.7 ps after the mean against 47.2 (45.3 ps before it at the
  earliest), and ``u_slice0`` and ``u_slice1`` at -14.0 and -16.7 ps from the spine's mean
  against 14 ps (``u_slice2`` -9.8, ``u_slice3`` -6.9). Routing moved the spine's mean from the
  tree stage's 488.3 ps to 494.4 ps.
- ``make checks-sensor-band``: M5 32.9% across the spine and 39.6% across the keep-out, M7
  10.9% and 15.4%. ``make checks-handoff``: 0 of 1,214 slice pins off the top's tracks.
- ``make flat-timing``: hold at FF now met (+3.7 ps, r26: -3.4 ps); setup at SS -2.0 ps at the
  top's own endpoint above. Its two FF hold lines read FAIL only because ``signoff/pending``
  still listed them at the time; the rows were then removed.

Open after r28
==============

- Top setup -2.0 ps: the ECO rounds had left +5.1 ps; the clean-up stage's full retry route took
  it below zero. A stage of Vt swaps on the routed top (``repair_timing -sequence vt_swap``, which
  keeps every route) was written and tried on r28's final database: the first attempt stopped on a missing wire
  setting (RSZ-0089), and the second was stopped unfinished for lack of time. It is not in the flow.
- Top clock-pin slew at TT, 19 pins up to 70.4 ps: not yet read for the cause.
- The clean-up stage's DRT-1231 retry reroutes every net. Destroying the stopping pin's net alone
  does not bring the other wires back.
