=====================================================================
r37: a buffer tree for scan_en at the top, and slice views that time it
=====================================================================

r36 laid out the flush and write-line credit repairs and signed off both levels, but flat timing
in shift mode missed setup by 713.1 ps at SS on ``scan_en`` into the slices
(``r36_repairs.rst``). Two causes were found there:

- The top's timing-driven placement buffered ``scan_en``, whose setup the flow's mode cuts, as a
  chain of 30 buffers along the spine, and ``scan_en`` reached ``u_slice2``'s pin 3.78 ns after
  the die port against the slice's 2.5 ns outside budget.
- The slice's Liberty views were written from the flow's mode of the slice's SDC, whose setup
  false path on the scan ports left ``scan_en`` without setup arcs, so the top's sign-off could
  not see the miss.

Fixes
=====

- ``flow/comber_ppe/scan_enable_tree.tcl``, called by the top's placement stage right after
  global placement, takes the placement's buffers off ``scan_en`` (127 in this run), groups its
  5,888 loads on a 12 um grid behind one BUFx4f each (71) and those buffers on a 48 um grid
  behind one BUFx12f each (11), which the port's input buffer drives. Repair then sizes and
  buffers the tree's nets as any other.
- ``flow/ppe_slice/timing_view.tcl`` takes the flow's setup exception off the scan ports before
  writing each view and puts it back on ``scan_in`` alone. The views now carry a setup arc on
  ``scan_en`` (521 ps at SS), and the top's shift mode times it. The chains' pins keep hold
  arcs only, as before, since the top's functional mode cuts the die's scan ports and would
  otherwise leave 16 slice pins unconstrained; the placement timing stage's check stopped on
  exactly that in the first attempt, which was stopped and restarted with this change.

A trial of the tree on r36's placement (the placement stage run by hand on r36's
``2_4_pdn.odb``) brought ``scan_en`` at the four slice pins from 2.08 to 4.26 ns to 1.24 to 1.53
ns at SS with ideal clocks and placement parasitics, the die port's 1.0 ns input delay included.
After the tree stage and global route of r37 the slice pins had 2.54 ns of setup slack in shift
mode (placement parasitics).

What was run
============

A clone of d1bd894 (the repairs of 00c461e with the two fixes) with ``build/`` holding a copy of
r36's build folder, and ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from 16:49 UTC. The
slice's stages were reused (their inputs are unchanged, so the slice is r36's and r31's), its
views and clock views were written again, and the top ran from synthesis.

The run did not finish. It ended in the top's first ECO round, which routes every net again
from its guides, before the slew and Vt stages, the sign-off runs and flat timing. So nothing
here is signed off, and the figures below are the flow's own.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - ``scan_enable_tree: 127 placement buffers removed, 5888 loads behind 71 leaf and 11
       branch buffers``; setup +75.0 ps (func, ideal clocks)
   * - tree stage
     - setup +11.7 ps, hold +7.9 ps (func, placement parasitics)
   * - tree stage and global route, measured in shift mode at SS on placement parasitics
     - slice pins' ``scan_en`` setup slack +2,539.2 ps (``u_slice2``), +2,588.1 ps
       (``u_slice3``), +2,667.6 ps (``u_slice0``); spine's worst ``scan_en`` endpoint +2,967.2
       ps; in r36 the same path into the slices missed by 713.1 ps in flat timing
   * - detailed route
     - 0 violations; setup +13.3 ps, hold +4.8 ps (the flow's extraction), 3 pins over the slew
       limit, which the slew stages repair

The shift-mode figures above come from a one-corner OpenSTA session on the global-route
database with the top's SDC in shift mode and the new slice view. That session is not part of
the flow, so they are a reading, not a check.

Continued on c246ee5
====================

The same build folder was taken on with ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on
c246ee5 (d1bd894 with documents only), which reused every stage up to the second ECO round and
ran the slew, clean-up and Vt stages, GDS, views and the sign-off runs. It did not pass:

- The slice's sign-off read **SIGNOFF PASS ppe_slice: 28 passed**, with its views now written
  with ``scan_en``'s setup arcs.
- The top's sign-off failed ``electrical``, which ends the command (the run was then stopped
  during the top's DRC, after every other group had passed)::

    fail slew/func/SS: 1 pins over; worst input1406/A 0.3219 ns (at most 0.32)
    fail slew/shift/SS: 1 pins over; worst input1406/A 0.3219 ns (at most 0.32)

  ``input1406`` is ``scan_in[1]``'s input buffer. The port lies east of the notch and the
  buffer, which feeds ``u_slice0``, west of it, so the port's wire goes round the notch. Before
  the first slew round the pin saw 298.8 ps at SS, after that round's full route 321.9 ps, and
  the second round may only swap Vt flavours, which cannot help a pin that a port drives.
- ``eco_vt`` left the spine's latest register 47.4 ps after the mean, against the 47.2 ps window
  that ``make checks-top`` holds it to::

    clock trim, window round 2, 3 cells: spine mean 493.2 ps, earliest 43.3 ps before, latest 47.7 ps after
    clock trim, window round 3, 1 cells: spine mean 493.5 ps, earliest 43.6 ps before, latest 47.4 ps after

  The trims went one level further up the tree in each of four rounds. Two swaps that delayed
  the core reset synchronizer (``delaybuf_14_clk`` and ``delaybuf_15_clk``, rounds 1 and 2) also
  delayed the clock gates of register-file words on the synchronizer's leaf, and those words
  crossed the 38 ps target only in round 3, which tried the buffer three levels above them, the
  leaf that round 0 had already tried. A replay of the stage's trims with extra output showed
  this.
- Flat timing, run by hand with ``make -f scripts/flat.mk flat-timing`` on the sign-off runs'
  exports (``r37_flat_timing.txt``), was met in both modes at both corners: shift setup +2,417.7
  ps at SS (r36: -713.1), func setup +2.0 ps at SS, hold +7.4 ps at FF.

Commit 07a728a mends both in the flow (``r38_scan_enable_signoff.rst``).
