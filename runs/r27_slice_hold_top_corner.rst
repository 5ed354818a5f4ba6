==============================================================================
r27: the slice's hold round at FF, the top's port-register gates, and the notch corner
==============================================================================

What was run
============

A copy of release run r26's build folder, on the flow of commit 271024f and later, so that only
the stages whose inputs changed ran again (each stage is redone when the content of its inputs
changes). Slice stages run at 8 threads, the top's at 8.

Slice
-----

- New stage ``eco_hold`` (``flow/ppe_slice/eco_hold.tcl``) after the slew stage, on the slew
  stage's extraction, with SS and FF loaded. Before repair it read hold at FF -4.4 ps at
  ``ch_rdata[24]`` to ``u_data.u_window.beat_q[24]`` (sign-off had read -4.2 ps in r26), SS hold
  +17.6 ps and SS setup +2.0 ps. ``repair_timing -hold`` to a 5 ps margin inserted 36 hold
  buffers; 72 nets were routed again, to 0 violations, in 11.2 minutes. On its own extraction
  afterwards: setup +2.0 ps at SS, hold +27.6 ps at SS and +3.8 ps at FF, 0 slew pins over.
- The slice's LEF and clock views came out the same as r26's byte for byte; the three Liberty
  views changed (the ``ch_rdata`` hold arcs).
- ``make signoff-slice THREADS=6`` first read SIGNOFF FAIL on one item only: the pending row
  for the slice's hold, which now had nothing under it. With the row removed, the second run
  read **SIGNOFF PASS ppe_slice: 29 passed** (setup +2.0 ps, hold +3.8 ps, 46.2 mW). That run
  was not recorded; the release run's slice run is (``r28_release.rst``).
- ``make checks-slice scan-sim-slice``: pass (0 failed; scan chains judged by the shift
  simulation, SCAN PASS).
- The common slew script gained a skip list for the top's new port buffers (below), so the
  slice's slew and hold stages ran once more on the unchanged databases. Both gave byte-identical
  databases (SHA-256 compared), so nothing after them ran again.

Top
---

- The tree stage's port-register alignment had compared the registers' late arrival with the
  spine's mean of early and late arrival, about 27 ps apart at SS, and then moved the gate 20 ps
  further (``port_gate_bias``). In r26 that put the host write-data registers' mean 53 ps before
  the spine's (their late arrival 455 to 462 ps, the mean of early and late 430 ps, against
  483.4 ps), read on r26's routed database with its SPEF. With both counted alike and no bias,
  r27's tree left both host-port gates where they were (-2.9 and -5.8 ps from the mean).
- The top's first slew round now buffers each input port whose net holds a slew violator, beside
  the port (``flow/common/eco_port_buffer.tcl``). Tried on r26's routed top: one buffer,
  0.9 um west of ``host_req_data[0]``, and no further split. r27 did not reach the slew rounds.
- **Routing.** Detailed route ended after 40 passes with 5 violations, and the first ECO round's
  route of every net from its guides with 4: M4 wires against the via stack of the M5 supply
  strap that runs on the notch's west wall line (x 156.54 to 156.66 um), just above the notch.
  The second ECO round started the same route from the same guides and followed the same
  sequence of counts, so it was stopped. A trial of the new ``route_clean`` stage on the first
  round's database (179 nets near the violations taken out and routed again) was at 31
  violations after 12 passes when it was stopped.
- Cause, read from the databases: the 7 x 3.2 um above the corner held 55% cells (287 pins)
  after r27's placement, as r26's whole run did (55%, 279 pins), and 62% (324 pins) once the tree
  and its hold buffers were in. The fix went into placement (commit 5f52879): no cells under the
  strap for one grid unit above the notch, and at most half of the corner 6 um either side of the
  wall in global placement. A trial placement with it left 4% of that box under cells, with setup
  +75.0 ps at placement as before. Run r28 carries it.
- Clocks on the first ECO round's database (``make checks-top`` with its own extraction): spine
  mean 495.1 ps (the tree stage's estimate 489.2 ps), slice pins 189.5 to 198.3 ps (estimate
  205.8 to 206.4), so the slices stood 24 to 33 ps before the spine's mean against the 14 ps
  budget; the window was 42.6 ps early and 59.8 ps late. r26's ECO database read by the same
  method gave -13.1 to +1.3 ps and 55.8 / 37.4 ps.

Nothing of r27's top was signed off; the release run r28 replaced it.
