====================================================================================
r38: the repairs after release 1.1 signed off, with scan_en timed at both levels
====================================================================================

r36 laid out the flush and write-line credit repairs and the constraints that time ``scan_en``
in shift, and signed off both levels, but flat timing missed shift setup at SS by 713.1 ps on
``scan_en`` into the slices (``r36_repairs.rst``). d1bd894 gave ``scan_en`` a buffer tree at the
top's placement and wrote the slice's views with its setup arcs. r37 laid the top out with them
(``r37_scan_enable_tree.rst``): flat timing was met, but the top's sign-off failed one slew pin
and ``eco_vt`` left the spine's window 0.2 ps over. Commit 07a728a mends those two in the flow:

- ``eco_vt``'s clock trims (``trim_clock_tree`` in ``flow/comber_ppe/clock_balance.tcl``) now try,
  in each round and for every register still more than 38 ps from the spine's mean, the buffer
  nearest to it that no earlier round has tried, until a round finds nothing left to try (eight
  rounds at most). Before, round k tried only the buffer k levels above each register, in four
  rounds, so registers that a shared buffer's swap had moved out of the window in a late round
  were out of reach.
- The first slew round (``eco_slew_buffer_ports`` in ``flow/common/eco_port_buffer.tcl``) now
  also gives a buffer beside the port, and one above the notch, to every input port whose loads
  lie across the top's notch, not only to ports whose net already holds a slew violator. Their
  wires run about 200 um round the notch, and the round's full route had taken ``scan_in[1]``'s
  from 298.8 to 321.9 ps, which the second round's Vt swaps cannot mend.

What was run
============

1. r37's build folder (the slice of r36, which is r31's; the top of d1bd894), on a clone of
   07a728a, with ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, from 19:47 to 21:15 UTC.
   ``clock_balance.tcl`` is an input of the top's tree and global-route stages, so both ran
   again; the global route's database came out byte-identical to r37's (the next stage found
   all its inputs unchanged), and the detailed route and both ECO rounds were reused. The slew rounds, the clean-up, the
   Vt stage, GDS, views and pictures ran on 07a728a, then the sign-off of both levels with
   ``--record``, the project's checks, both scan shift simulations, flat timing, and ``make
   clock-levels clock-arrivals``. It exited 0. The first start of this command, at 19:34, was
   stopped by mistake in the first slew round and started again; nothing it wrote was kept.
2. ``signoff run signoff/NAME.toml --release`` at each level, each with its own ``--out``, on
   the same build folder with the clone at 83cee1c, which adds to 07a728a the emptied pending
   list, r37's and r38's records, ``signoff.csv`` and the pictures, and no file that the
   layout reads. Then ``make handoff`` on the same folder.
3. CI rehearsals from clean clones of ecd7b1c and of eac7d40 (the hand-off's MANIFEST added)
   printed ``ci: make ci passed``, the second in 18 min.

The bench, coverage and mutant figures of the RTL are those of r36 (00c461e); no RTL, bench or
constraint file has changed since.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r36
     - r38
   * - verdicts, ``--record``
     - SIGNOFF PASS at both levels
     - **SIGNOFF PASS** at both levels (28 and 29 groups)
   * - verdicts, ``--release``
     - not run
     - **SIGNOFF PASS** at both levels (29 and 30 groups)
   * - mutants, default draw (``--release`` runs)
     - slice 30 of 30, control 19 of 20; top 30 of 30, control 20 of 20
     - the same: slice 30 of 30, control 19 of 20 (104 survives, and the command sets 95
       aside); top 30 of 30, control 20 of 20
   * - slice
     - setup +2.0 ps at SS, hold +3.8 ps at FF, ``scan_en`` in shift +1,624.6 ps at SS
     - the same databases; the views now carry ``scan_en``'s setup arcs
   * - top setup at SS
     - +26.3 ps
     - +25.4 ps, ``ch3_rdata[159]`` into ``u_slice3``
   * - top hold
     - +3.5 ps at FF, +28.7 ps at SS
     - +6.8 ps at FF, +29.7 ps at SS
   * - top ``scan_en`` in shift
     - +47.6 ps at SS into a spine register; the slices' pins not timed
     - +2,425.7 ps at SS, into ``u_slice2``'s pin, which the view now times against the
       slice's 2.5 ns
   * - top slew
     - no pin over
     - no pin over
   * - top clocks
     - port skew 27.6 ps at SS, clock-pin slew 53.4 ps at TT
     - port skew 26.1 ps at SS, 27.3 ps at TT and 29.1 ps at FF (limit 47.15 ps), clock-pin
       slew 51.2 ps at TT
   * - spine registers (``make checks-top``)
     - mean 497.1 ps, 44.7 ps before and 44.8 ps after it, skew 89.5 ps
     - mean 497.7 ps, 38.6 ps before and 37.4 ps after it, skew 76.0 ps; slices +2.8, +0.4,
       -2.2 and -1.1 ps from the spine's mean
   * - top cells, SLVT
     - 12,206 logic cells, 4.0% SLVT
     - 12,206 logic cells, 4.0% SLVT (4,219 of 104,679 cells with fill, taps and ties)
   * - power at the workload (TT)
     - 192.7 mW
     - 192.7 mW, clock 2.23 mW
   * - top IR drop
     - 1.752%
     - 1.752% (12.3 mV)
   * - kit cells in the top's GDS
     - 189
     - 191, each defined once
   * - flat timing, func
     - met: setup +2.0 ps at SS, hold +27.6 ps at SS and +3.5 ps at FF
     - met: setup +2.0 ps at SS, hold +27.6 ps at SS and +6.8 ps at FF
   * - flat timing, shift
     - **setup -713.1 ps at SS, 12,832 endpoints failing**
     - met: setup +2,392.7 ps at SS and +3,013.1 ps at FF, hold as in func

The project's other checks passed: ``make checks-slice``, ``make checks-top`` (spine window
above), ``make checks-sensor-band`` (M5 34.8% across the spine, 39.4% across the keep-out; M7
10.3% and 15.0%), ``make checks-handoff`` (one slice cell placed four times, each of 191 kit
cells defined once, 0 of 1,214 slice pins off the top's tracks in any copy) and both scan shift
simulations (SCAN PASS).

The stage figures of the flow on the way: the top's placement took 127 placement buffers off
``scan_en`` and put its 5,888 loads behind 71 leaf and 11 branch buffers; the first slew round
resized 14 drivers, gave 8 ports buffers beside them (``scan_in[1]`` and seven
``host_wd_data`` bits on the notch's west wall, each with a second buffer above the notch) and
split 2 nets, left 2 pins over after its route (``hold8225/A`` 347.2 ps, ``hold8249/A`` 325.4
ps), which the second round's Vt swaps cleared; ``eco_vt``'s trims ran eight rounds and took the
window from 60.8 ps before and 54.8 ps after the mean to 38.6 and 37.4 ps, and the stage ended at
setup +21.1 ps at SS and hold +7.3 ps at FF on the flow's extraction.

The engine's clock at ``clk`` (``make clock-arrivals``): spine registers 459.1 to 535.0 ps at SS
(mean 497.7) and 265.2 to 324.0 ps at FF (mean 293.6); slice pins 222.4 to 227.4 ps at SS and
140.6 to 146.0 ps at FF; the slices' registers' means 495.5 to 500.5 ps at SS and 306.0 to 311.4
ps at FF, so at FF they come 12.4 to 17.8 ps after the spine's.

Stage times
===========

The top's stages that ran took about 33 min (``scripts/stage_times.py``): the first slew round
19.2, the Vt stage 4.9, the global route 2.9 and the tree stage 1.8 min, the rest under 1.5 min
each. The detailed route (19.4 min) and the ECO rounds (24.7 min) are r37's.

Pictures: ``images/r38_top_merged.png`` (the engine from r38's GDS with the slice merged in) and
``images/r38_top_routed.png`` (the routed top), both written by ``make signoff``. The sign-off
command's group verdicts and flat timing's verdict lines are in ``r38_signoff.txt``, those of the
``--release`` runs in ``r38_release_signoff.txt``, flat timing's summary in
``r38_flat_timing.txt`` and ``make handoff``'s MANIFEST in ``r38_handoff_manifest.txt``.
