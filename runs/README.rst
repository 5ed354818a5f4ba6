=================
Comber-PPE runs
=================

Every run that decided something is listed here, failed ones too, with its record. Timing is at
SS (0.63 V, 100 C) with 5% OCV (10% on the SRAMs, which have a typical view only, so their paths
are estimates), 30 ps setup and 8 ps hold uncertainty. Runs r01 to r09 stop at detailed
placement, with ideal clocks and placement parasitics. Run r10 takes the slice to GDS with
propagated clocks and extracted parasitics, and r11 takes the top through global routing with
the slice's views from r10. Run r12 routes the top against the same views and gives it a whole
sign-off run and flat timing, and r13 takes the slice with its decoupled channel handshakes and
the ECO stage to GDS and a whole sign-off run.

``signoff.csv`` is written by ``signoff run signoff/NAME.toml --record``. Its rows come from
run r39's sign-off runs with ``--record`` (``r39_signoff.txt``), which read SIGNOFF PASS at both
levels and wrote the same figures as r38's.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - ppe_slice
     - first full RTL
     - detailed placement
     - -99.8
     - -29,277
     - +13.5
     - not run
     - not run
     - 139.968 x 146.88 um, 71.3% utilization
   * - r02
     - ppe_slice
     - f23aa2d
     - detailed placement
     - -32.3
     - -143.0
     - +13.7
     - not run
     - not run
     - 139.968 x 146.88 um, 73.8% utilization
   * - r03
     - comber_ppe
     - f23aa2d
     - detailed placement
     - -50.3
     - -201.0
     - -22.3
     - not run
     - not run
     - 338.688 x 302.4 um die
   * - r04
     - ppe_slice
     - f23aa2d
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 40,673 cells, 5,392 um2 of cells (54,028 and 6,622 ungated)
   * - r05
     - ppe_slice
     - earlier RTL (LANES 6 netlist)
     - global placement, stopped
     - --
     - --
     - --
     - --
     - --
     - 162.0 x 172.8 um, 58.2% at placement start
   * - r06
     - ppe_slice
     - f23aa2d, gated
     - detailed placement
     - -0.5
     - -0.7
     - +8.6
     - 0 (trial global route)
     - not run
     - 139.968 x 181.44 um, 55.5% utilization
   * - r07
     - comber_ppe
     - f23aa2d
     - detailed placement
     - +18.2
     - 0
     - -15.3
     - 26,783 (trial global route)
     - not run
     - 338.688 x 371.52 um die
   * - r08
     - ppe_slice
     - f23aa2d, gated
     - detailed placement
     - +0.8
     - 0
     - +8.6
     - not run
     - not run
     - 139.968 x 181.44 um, 55.5% utilization
   * - r09
     - comber_ppe
     - f23aa2d
     - detailed placement
     - +24.0
     - 0
     - -18.0
     - 0 (trial global route)
     - not run
     - 338.688 x 371.52 um die

   * - r10
     - ppe_slice
     - 6a9d612
     - GDS and a whole sign-off run
     - -31.7 (sign-off, SS, func)
     - -134
     - +2.1 (FF, func)
     - 0
     - 0 (detailed route); sign-off's routing check passes
     - 139.968 x 181.44 um, 58.0% utilization
   * - r11
     - comber_ppe
     - 6a9d612
     - global route and hold repair; detailed route stopped
     - -39.2 (global route, slice views)
     - --
     - met (FF)
     - 0
     - 44 after 19 passes, stopped
     - 338.688 x 371.52 um die

   * - r12
     - comber_ppe
     - bdf4b80
     - GDS and a whole sign-off run; flat timing
     - -52.1 (sign-off, SS, func, slice views of r10)
     - -689
     - met (sign-off)
     - 0
     - 5 after 40 passes, 2 after the ECO (M2 to the notch's obstruction)
     - 338.688 x 371.52 um die less the notch
   * - r13
     - ppe_slice
     - 19725fb
     - GDS and a whole sign-off run
     - +4.7 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0 (detailed route and ECO); sign-off's routing and drc pass
     - 139.968 x 181.44 um, 58.6% utilization

   * - r14
     - ppe_slice
     - bf53b82 with an ECO slew margin of 20%
     - ECO and extraction; stopped
     - -83.7 (flow, extracted, SS)
     - -1,004
     - +29.4 (SS)
     - 0
     - 0 (ECO)
     - 139.968 x 181.44 um; not adopted, the flow keeps r13's ECO
   * - r15
     - ppe_slice
     - 7a5b0ef, f7f5717
     - second ECO round, GDS, views and a whole sign-off run
     - +5.8 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0 (detailed route and both ECO rounds); sign-off's routing and drc pass
     - 139.968 x 181.44 um
   * - r16
     - comber_ppe
     - 7a5b0ef, f7f5717
     - ECO, GDS, flat timing; sign-off run cut off by a machine shutdown
     - -11.8 (finish stage)
     - -22.3
     - +29.7
     - 0
     - 3 (one clock net at the notch wall)
     - 338.688 x 302.4 um die
   * - r17
     - ppe_slice
     - this commit
     - slew repair on the extraction (eco_slew)
     - +5.8 (stage's extraction)
     - 0
     - +29.6 (stage's extraction)
     - 0
     - 0 (eco_slew route)
     - 139.968 x 181.44 um; 0 of 23 slew misses left at SS
   * - r18
     - ppe_slice
     - frozen
     - sign-off, SIGNOFF PASS
     - +5.8
     - 0
     - +4.2 (sign-off)
     - 0
     - 0
     - 139.968 x 181.44 um; rebuilt from a clean build folder, r17's figures
   * - r18
     - comber_ppe
     - frozen
     - GDS and views; no sign-off run
     - +7.6 (finish stage's extraction)
     - 0
     - +27.7 (finish stage's extraction)
     - 0
     - 0 after detailed route; 226 after the ECO and slew stages
     - new grid over the slices; IR 1.63% estimated at the grid stage
   * - r19
     - comber_ppe
     - frozen
     - sign-off, SIGNOFF FAIL with two checks open (clocks, electrical)
     - +8.1 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0; sign-off's routing and drc pass
     - r18's placement and tree; notch-wall rules and a route of every net in each ECO stage; IR 1.749% in sign-off
   * - r21
     - comber_ppe
     - frozen
     - sign-off, SIGNOFF FAIL (slack; clocks and electrical open)
     - -2.2 (sign-off)
     - -2.2
     - +5.0 (sign-off)
     - 0
     - 0; sign-off's routing and drc pass
     - port-register clock gates up the tree (1 of 585 port registers over, by 0.6 ps); slew stage's margin left 18 pins over
   * - r22
     - comber_ppe
     - frozen
     - sign-off, SIGNOFF PASS
     - +12.8 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - 0; sign-off's routing and drc pass
     - setup uncertainty kept at the slices' pins in repair; distant registers moved to nearer leaves; second slew round by Vt swap
   * - r23
     - comber_ppe
     - frozen
     - ``make signoff``, SIGNOFF PASS at both levels, every project script passing
     - +49.7 (sign-off)
     - 0
     - +6.4 (sign-off); flat +2.5 at FF, +16.9 at SS
     - 0
     - 0; sign-off's routing and drc pass
     - tree balanced on the slices' mean register (282.6 ps) in place of their latest (333.1 ps)
   * - r24
     - ppe_slice
     - 8719417 (V1's gate on the reset register)
     - global route, stopped
     - -54.7
     - -76.5
     - +10.0
     - not read
     - not run
     - ``ch_rdata_ready`` behind four levels of the reset net's tree
   * - r25
     - ppe_slice
     - 0d58cc8 (boundary register for the gate)
     - global route, stopped
     - -18.2
     - -33.5
     - +8.2
     - not read
     - not run
     - worst path into the lookup's command count from ``ch_cmd_ready``
   * - r26
     - both
     - fcebcad (release 1.0)
     - ``make all`` from an empty folder and sign-off, SIGNOFF FAIL at both levels
     - slice +2.0, top +15.6 (sign-off)
     - 0
     - slice -4.2 at FF, top +8.3 (sign-off)
     - 0
     - 0; sign-off's routing, drc and lvs pass
     - misses: slice hold at FF, top port skew at SS, one top pin's slew
   * - r27
     - both
     - 271024f (flow only)
     - slice's hold round and sign-off; top to the second ECO round, stopped
     - slice +2.0 (sign-off)
     - 0
     - slice +3.8 at FF (sign-off)
     - 0
     - slice 0; top 4 or 5 after each full route
     - the top's notch corner crowded by the tree and hold buffers
   * - r28
     - both
     - 7da92f6 (flow only)
     - both levels from an empty folder and sign-off, SIGNOFF PASS at the slice, FAIL at the top
     - slice +2.0, top -2.0 (sign-off)
     - top -2.0
     - slice +3.8, top +3.7 at FF (sign-off)
     - 0
     - 0; sign-off's routing, drc and lvs pass at both levels
     - misses: top setup at one clock gate, top clock-pin slew at TT
   * - r29
     - top
     - d406e15 in the making (flow only)
     - tree stage twice and a global route, in a working build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the 19 slow clock pins on one leaf; global-route estimates no guide for a clock trim
   * - r30
     - both
     - b44e39e (release 1.1; flow only since 1.0)
     - both levels from an empty folder, sign-off with ``--record`` and ``--release``, SIGNOFF PASS at both levels
     - slice +2.0, top +31.7 (sign-off)
     - 0
     - slice +3.8, top +6.4 at FF (sign-off)
     - 0
     - 0; sign-off's routing, drc and lvs pass at both levels
     - every project check passes; the last timing stage ran twice
   * - r31
     - both
     - 4016f23 for the layout, 52a9158 for ``--release`` (release 1.1)
     - one ``make signoff`` from an empty folder, then ``--release``, SIGNOFF PASS at both levels
     - slice +2.0, top +31.7 (sign-off)
     - 0
     - slice +3.8, top +6.4 at FF (sign-off)
     - 0
     - 0; sign-off's routing, drc and lvs pass at both levels
     - every database byte-identical to r30's; every project check passes
   * - r32
     - slice, top
     - 8ece2ff and 0f81cb4 in the making (flow only)
     - tree stage trials on r31's placement, and a global route of the top
     - n/a
     - n/a
     - n/a
     - top 0
     - n/a
     - slice tree mean 289.6 to 221.6 ps on the estimate; slice pins at the top 207 to 153 ps
   * - r33
     - slice, top
     - 8ece2ff to 0e0cc0b, ``CLOCK_TREE=1.2`` (flow only)
     - proving run of release 1.2's trees; not signed off; the top's first pass stopped in
       its Vt stage (OpenROAD signal 11)
     - slice +10.3 after the hold round, top +28.9 routed before its ECO round (both the
       flow's extraction)
     - n/a
     - slice +13.0 at FF after the hold round (the flow's extraction)
     - 0
     - 0 after the slice's hold round and the top's clean-up
     - legalizer reach, hold round's routing (DRT-1231 retry in a new session, move rounds,
       sessions one after another), top ECO round's setup margin, top Vt stage's swaps inside
       an incremental global route (scratch session only)
   * - r34
     - both
     - 721bcfa, 5df1453 with ``CLOCK_TREE`` defaulting to 1.2 (flow only; not on main)
     - one ``make signoff`` from an empty folder; SIGNOFF FAIL at both levels
     - slice +17.8, top -19.9 on open clock nets (sign-off)
     - top -78.2
     - slice +10.8, top -2.5 at FF (sign-off)
     - 0
     - 0 detailed-route violations; the top's Vt stage left 17 nets unrouted
     - slice: 7 pins over the slew limit, window 43.5 ps after the mean; spine 48.6 ps after
       its mean
   * - r35
     - ppe_slice
     - 4329bfa, then 5831153 (reverted), ``CLOCK_TREE=1.2`` (flow only)
     - r34's slice from its tree stage; stopped in the first ECO round
     - +15.9 after the global route (the flow's estimate)
     - 0
     - +11.7 after the global route (the flow's estimate)
     - 0
     - 0 after detailed routing; 119 left by the first ECO round's route
     - routed window 23.8 / 32.7 ps about a mean of 230.6 ps, slowest clock pin 43.2 ps at SS
   * - r36
     - both
     - 00c461e, the flush and write-line credit repairs, and shift mode timing ``scan_en``
       (release 1.1's flow)
     - one ``make signoff`` from an empty folder; SIGNOFF PASS at both levels; flat timing
       fails shift setup at SS
     - slice +2.0, top +26.3 (sign-off); flat shift -713.1 at SS
     - flat shift -3,517,563.5 at SS
     - slice +3.8, top +3.5 at FF (sign-off)
     - 0
     - 0; sign-off's routing, drc and lvs pass at both levels
     - slice byte-identical to r31's; ``scan_en`` reaches the slices' pins 3.8 ns after the
       die port through a chain of 33 placement buffers

   * - r37
     - comber_ppe
     - d1bd894, r36's design with a buffer tree for ``scan_en`` and slice views that time it;
       continued on c246ee5 (documents only)
     - GDS and sign-off runs; slice SIGNOFF PASS, top fails ``electrical`` (one port-driven pin
       at 321.9 ps against 320); the spine's window 47.4 ps against 47.2
     - top +13.2 before the Vt stage (the flow's extraction); flat shift +2,417.7 at SS
     - 0
     - +7.6 at FF before the Vt stage (the flow's extraction); flat +7.4 at FF
     - 0
     - 0 after detailed routing; the top's DRC not run (stopped)
     - flat timing met in both modes (``r37_flat_timing.txt``), against -713.1 in r36's shift
   * - r38
     - both
     - 07a728a, r37's design with the trims' rounds and the notch ports' buffers mended;
       release 1.1.1
     - ``make signoff`` on r37's build (the top from its slew stages); SIGNOFF PASS at both
       levels with ``--record`` and ``--release``; flat timing met
     - slice +2.0, top +25.4 (sign-off); flat shift +2,392.7 at SS
     - 0
     - slice +3.8, top +6.8 at FF (sign-off); flat +6.8 at FF
     - 0
     - 0; sign-off's routing, drc and lvs pass at both levels
     - slice byte-identical to r31's and r36's; spine window 38.6 / 37.4 ps about its mean
   * - r39
     - both
     - 14282de (07a728a's flow, RTL and settings); release 1.1.1
     - ``make signoff`` from a clean checkout into an empty build folder, to GDS; SIGNOFF PASS
       at both levels with ``--record`` and ``--release``; flat timing met; the release's sign-off
     - slice +2.0, top +25.4 (sign-off); flat shift +2,392.7 at SS
     - 0
     - slice +3.8, top +6.8 at FF (sign-off); flat +6.8 at FF
     - 0
     - 0; sign-off's routing, drc and lvs pass at both levels
     - every database byte-identical to r38's (GDS and SPEF apart from their dates)
   * - r40
     - both
     - f6288b6 (release 1.1.1's RTL, constraints and flow; the bench's two new cases)
     - ``make signoff`` from a clean checkout into an empty build folder, to GDS; SIGNOFF PASS
       at both levels with ``--record`` and ``--release``, the new cases in the gate-level runs
       too; flat timing met
     - slice +2.0, top +25.4 (sign-off); flat shift +2,392.7 at SS
     - 0
     - slice +3.8, top +6.8 at FF (sign-off); flat +6.8 at FF
     - 0
     - 0; sign-off's routing, drc and lvs pass at both levels
     - hand-off files but the GDS, SPEF and README have r39's sha256; signoff.csv unchanged

Records: ``r01_r02_slice_plan_outline.rst``, ``r03_top_plan_die.rst``,
``r04_slice_clock_gating.rst``, ``r05_slice_resize_trial.rst``, ``r06_slice_new_outline.rst``, ``r07_top_new_die.rst``, ``r08_slice_pin_order.rst``,
``r09_top_final_pins.rst``, ``r10_slice_routed.rst``, ``r11_top_routing.rst``, ``r12_top_routed.rst``
(with ``r12_signoff_comber_ppe.txt`` and ``r12_flat_timing.txt``), ``r13_slice_channel.rst`` (with
``r13_signoff_ppe_slice.txt``), ``r14_slice_eco_margin.rst``, ``r15_slice_second_eco.rst``, ``r16_top_routed.rst``,
``r17_slice_slew_stage.rst``, ``r18_rebuild_top_grid.rst`` (with ``r18_signoff_ppe_slice.txt``),
``r19_top_notch_wall.rst`` (with ``r19_signoff_comber_ppe.txt`` and ``r19_flat_timing.txt``),
``r21_top_port_clocks.rst`` (with ``r21_signoff_comber_ppe.txt``), ``r22_top_signoff_pass.rst`` (with
``r22_signoff_comber_ppe.txt`` and ``r22_flat_timing.txt``), ``r23_top_realigned.rst`` (with
``r23_make_signoff.txt`` and ``r23_flat_timing.txt``), ``r24_r25_slice_reset_gate.rst``,
``r26_release.rst`` (with ``r26_signoff.txt``, ``r26_flat_timing.txt`` and
``r26_handoff_manifest.txt``), ``r27_slice_hold_top_corner.rst``, ``r28_release.rst`` (with
``r28_signoff.txt`` and ``r28_flat_timing.txt``), ``r29_top_tree_trials.rst``, ``r30_release.rst``
(with ``r30_signoff.txt``, ``r30_flat_timing.txt`` and ``r30_handoff_manifest.txt``),
``r31_release.rst`` (with ``r31_signoff.txt``, ``r31_flat_timing.txt`` and
``r31_handoff_manifest.txt``), ``r32_clock_tree_trials.rst``, ``r33_proving_run.rst`` (with ``r33_signoff_ppe_slice.txt``),
``r34_release.rst`` (with ``r34_signoff.txt``), ``r35_slice_tree_trial.rst``,
``r36_repairs.rst`` (with ``r36_signoff.txt``), ``r37_scan_enable_tree.rst`` (with
``r37_flat_timing.txt``), ``r38_scan_enable_signoff.rst`` (with ``r38_signoff.txt``,
``r38_release_signoff.txt``, ``r38_flat_timing.txt`` and ``r38_handoff_manifest.txt``),
``r39_clean_signoff.rst`` (with ``r39_signoff.txt``, ``r39_release_signoff.txt``,
``r39_flat_timing.txt`` and ``r39_handoff_manifest.txt``), ``r40_bench_signoff.rst`` (with
``r40_signoff.txt``, ``r40_release_signoff.txt`` and ``r40_handoff_manifest.txt``).
