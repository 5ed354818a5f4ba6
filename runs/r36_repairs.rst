=====================================================================
r36: the flush and write-line credit repairs, laid out and signed off
=====================================================================

Release 1.1 had two faults that the interface specification rules out, and one constraint that
timed less than its comment said:

- A flush did not cover requests that waited in a slice's ingress queue. The host's request
  credit comes back when a request leaves the host port's queue, and each slice stopped its own
  queue at the flush command, so WRITEs that the host had already been credited for could still
  be waiting in a slice when FLUSH_DONE rose. With software's documented procedure (every
  request credit back, then FLUSH, then a core reset) their lines were lost.
- Clearing ``CTRL.ENABLE`` held back write-line credits as well as request credits. WRITEs that
  the engine had already taken could then never send their lines, and a FLUSH written next
  never ended.
- Both SDCs held ``scan_en`` at 1 in shift mode and the flow's own mode cut its setup, so the
  net from ``scan_en`` to every scan multiplexer and clock-gate test enable was timed for setup
  in no run.

The RTL changes are the last two rows of the specification's changes since the freeze, and the
design review's findings V2 and V3. The spine now counts the requests in the host port's queue
at the FLUSH write, lets the router send exactly those, and sends the flush command to the
slices only when every slice request credit is home and every WRITE line has left the router;
later requests wait in the host port. Write-line credits wait for ENABLE only until the engine
is first enabled after reset. The slices' RTL is unchanged. Shift mode now leaves ``scan_en``
free at both levels, with the scan port budget on it.

What was run
============

1. A clean clone of 00c461e (the RTL and constraint changes) with ``build/`` linked to an empty
   folder, and ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, from 12:14 to 16:17 UTC. Both
   levels ran from synthesis to GDS, views and pictures, then the sign-off of both levels with
   ``--record``, then the project's checks, scan shift simulations and flat timing. The command
   stopped at flat timing, which failed (below). ``make clock-levels clock-arrivals``, which
   come after it, were run by hand on the same build.
2. Beside it, on other cores: the bench with its two new tests at both levels, coverage, the
   default mutant draw of both levels and the seed-2 draw of both levels, all on the RTL of
   00c461e, and a CI rehearsal from a clean clone of 0daf0af (``make ci passed``, 17 min).
3. No ``--release`` run and no ``make handoff``: flat timing fails, so nothing is released.

The commits after 00c461e change the bench, the bench lists of both levels and documents only.
The slice's sign-off in r36 ran the slice's old bench list, and the top's ran the new one; the
slice's new list passed ``signoff run signoff/ppe_slice.toml --only design,bench,coverage`` on
f7b44d8.

Results
=======

The slice's netlist, Liberty views and routed database are byte-identical to r31's (release
1.1; the hand-off manifest's hashes of ``ppe_slice.v`` and the three views match), as its RTL,
flow and settings are. Its SDC text changed, which the flow's mode does not read differently.

.. list-table::
   :header-rows: 1

   * - Figure
     - r31 (release 1.1)
     - r36
   * - verdicts, ``--record``
     - SIGNOFF PASS at both levels
     - **SIGNOFF PASS** at both levels (28 and 29 groups)
   * - slice setup and hold
     - +2.0 ps at SS, +3.8 ps at FF
     - the same
   * - slice ``scan_en`` in shift
     - not timed
     - setup +1,624.6 ps at SS (``scan_en`` to the clock gate ``_70025_/SE``, the worst
       shift setup path)
   * - top setup at SS
     - +31.7 ps
     - +26.3 ps, ``ch3_rdata[159]`` into ``u_slice3``
   * - top hold
     - +6.4 ps at FF, +23.6 ps at SS
     - +3.5 ps at FF, +28.7 ps at SS
   * - top ``scan_en`` in shift
     - not timed
     - setup +47.6 ps at SS into ``u_spine.g_pair[1].u_stage.slice_wd_data[125]``
   * - top clocks
     - port skew 31.6 ps at SS, clock-pin slew 55.7 ps at TT
     - port skew 27.6 ps at SS, clock-pin slew 53.4 ps at TT
   * - spine registers (``make checks-top``)
     - mean 486.5 ps, 43.3 ps before and 46.2 ps after it, skew 89.5 ps
     - mean 497.1 ps, 44.7 ps before and 44.8 ps after it, skew 89.5 ps; slices +1.7,
       -2.8, -4.5 and -2.7 ps from the spine's mean
   * - top cells, SLVT
     - 12,145 logic cells, 4.2% SLVT
     - 12,206 logic cells, 4.0% SLVT
   * - power at the workload (TT)
     - 192.5 mW, clock 2.18 mW
     - 192.7 mW, clock 2.23 mW
   * - top IR drop
     - 1.752%
     - 1.752%
   * - flat timing, func
     - met
     - met: setup +2.0 ps at SS, hold +27.6 ps at SS and +3.5 ps at FF
   * - flat timing, shift
     - met, with ``scan_en`` constant
     - **setup -713.1 ps at SS, 12,832 endpoints failing**; hold met; FF met

The project's other checks passed: ``make checks-slice``, ``make checks-top``, ``make
checks-sensor-band`` (M5 34.9% across the spine, 39.6% across the keep-out), ``make
checks-handoff`` (one slice cell placed four times, each kit cell defined once), and both scan
shift simulations (SCAN PASS).

Bench and mutants
=================

``+test=flush_queued`` and ``+test=enable_owed`` fail on release 1.1's RTL and pass on 00c461e.
The sign-off command takes at most twelve runs, so they follow ``+test=flush`` and
``+test=registers`` in the same runs (``+then``), after a core reset. Coverage is 100% of lines
at both levels and 482 of 483 (slice) and 588 of 589 (top) branches; the one branch missed is
the flush's wait for the table, which the design review's Coverage section explains. The
default draws gave slice 30 of 30, control 19 of 20 (104 survives) and top 30 of 30, control 20
of 20. The seed-2 draws gave the same survivors as release 1.1 (slice 3, 7, 14 and 96, top 93
and 99).

Flat timing in shift mode
=========================

Sign-off now times ``scan_en`` in shift at each level, and both levels pass on their own. Flat
timing across both levels fails::

  FAIL flat_timing.shift.ss.setup     WNS -713.1 ps, 12832 failing endpoints

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_slice2/_70025_ (rising clock gating-check end-point clocked by clk)
              1000.0 1524.5 ^ input external delay
  ...   30 buffers of the top, 26 of them place7262 to place7301 (BUFx5 and BUFx3)
         166.4   18.8 5304.0 ^ u_slice2/hold8684/A (BUFx2_ASAP7_75t_R)
  ...
                     -713.1   slack (VIOLATED)

The top's placement stage buffers ``scan_en``, whose setup the flow does not see, for fanout
and slew only, and the result is a chain: each ``place`` buffer drives about 55 spine registers
and the next buffer, from the port at the south edge to slice 2 in the north-west. ``scan_en``
reaches ``u_slice2``'s pin 3,780 ps after the die port, against the slice's 2.5 ns outside
budget in shift (*Comber-PPE integration notes*, Budgets). The spine's own registers on the chain meet
setup by 47.6 ps.

The top's sign-off does not see the miss, because the slice's Liberty views are written from
the flow's mode of the slice's SDC, whose setup false path on ``scan_en`` leaves the views
without its setup arcs. Release 1.1 was laid out by the same flow, so its top very likely has
such a chain too. Its database is not on this machine, so that was not checked, and no run of
release 1.1 timed ``scan_en``'s setup, since every mode held it constant or cut its setup.

Two changes follow: write the slice's views with ``scan_en``'s setup arcs,
so that the top's sign-off checks the slices' pins; and give the top's flow a bounded setup on
``scan_en`` (a maximum delay that mirrors the shift budget, in place of the setup false path),
or a buffer tree of its own for the net, so that placement and repair do not build a chain.
Both need the top to be laid out again, and the first the slice's views. d1bd894 makes both,
and ``r37_scan_enable_tree.rst`` records their run.

Stage times
===========

All stages together took 104.5 min at the slice and 82.7 min at the top (``scripts/
stage_times.py``), longer than r31's 98.9 and 53.3 because the bench, mutants, CI rehearsal and
a slice sign-off ran beside them. The longest were the top's detailed route (25.4 min), ECO
round (18.0) and slew stage (19.9), and the slice's global route (24.6) and detailed route
(22.1).

Pictures: ``images/r36_top_merged.png`` (the engine from r36's GDS with the slice merged in) and
``images/r36_top_routed.png`` (the routed top), both written by ``make signoff``.
