=====================================================================
r35: the slice's tree, slew stage and ECO rounds after r34, one slice
=====================================================================

r34's slice (``runs/r34_release.rst``) left its latest registers 43.5 ps after the mean, its
slowest clock pin at 55.0 ps at TT and 7 pins over the slew limit. r35 lays out the slice alone
with the mends of commits 4329bfa (late clock gates move up their branch; leaf nets with a load
beyond 20 um are split) and 4d785d8 (the slew stage judges a new size on the driver's input nets
too), both under ``CLOCK_TREE=1.2``. It is a trial of the slice, not a release run, and the top
was not built on it. It stopped in its first ECO round, whose route did not clear, so the slew
stage and 4d785d8 did not run.

What was run
============

A clean clone of 4329bfa with ``build/`` linked to an empty folder, into which r34's slice
folder was copied. ``make slice-gds slice-views slice-picture slice-picture-clock
CLOCK_TREE=1.2`` found every stage up to the scan stitch up to date by its content (r34's
``3_3_stitch.odb`` and r35's are byte-identical) and ran the tree stage and the rest at 8
threads, at a lower priority beside r34's top. Its first ECO round stopped on 4329bfa (below).
The clone then took 4d785d8 and 5831153 by ``git pull``, which change only the slew stage and
the ECO rounds, and the command ran again from that round, which stopped again. 5831153 is
reverted on main (2c94d99).

The tree stage
==============

On the placement estimate at SS (mean of early and late arrival, 70 ps at the pin), against
r34's tree stage on the same placement. The window and slew figures come from a timing session
on the database of a scratch run of the same stage at 4 threads, whose log gives the same
counts, mean and slacks as r35's own stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - r34
     - r35
   * - registers' mean behind the pin
     - 218.1 ps
     - 221.6 ps
   * - earliest and latest register about the mean
     - 28.3 ps before, 32.2 ps after
     - 24.3 ps before, 21.2 ps after
   * - worst register clock-pin slew
     - 37.1 ps
     - 32.3 ps
   * - clock gates moved or changed
     - 8 gates lose their root buffer
     - 8 gates move up their branch, each onto ``clknet_1_1__leaf_clk``, 43 to 62 ps earlier
   * - tree nets split
     - 52
     - 114
   * - tree cells
     - 809
     - 879
   * - hold buffers of the stage's repair
     - 1,986
     - 2,265
   * - setup and hold after the stage's repair
     - +16.3 / +11.2 ps
     - +16.0 / +11.1 ps

The global route stage ended at +15.9 ps of setup at SS and +11.7 ps of hold (r34: +14.0 and
-5.0 ps, which the later rounds repaired).

After the detailed route
========================

On the detailed-route stage's database and its extraction (``5_2_droute``), at SS with 70 ps at
the pin, by the same measure:

.. list-table::
   :header-rows: 1

   * - Figure
     - r34
     - r35
   * - registers' mean behind the pin
     - 226.2 ps
     - 230.6 ps
   * - earliest and latest register about the mean
     - 28.4 ps before, 44.4 ps after
     - 23.8 ps before, 32.7 ps after
   * - worst register clock-pin slew, SS
     - 59.3 ps
     - 43.2 ps
   * - SRAM clock pins behind the pin
     - 170.0 to 204.9 ps
     - 178.9 to 224.6 ps

The routed window is 9 ps inside r31's 41.8 ps after the mean and the slowest clock pin 16 ps
faster than r34's. The mean is 4 ps later than r34's, and the SRAM clock pins lead it by 6 to
52 ps (r34: 21 to 56 ps).

The ECO rounds
==============

On 4329bfa the first ECO round's incremental route went from 3,967 violations to 213, then to
20,615 in the pass that rips up all its wires, and down to 119 by its eighth pass, where it stayed
through 60 more; the stage stopped on the count. The markers are 61 shorts, 22 metal spacing,
19 end-of-line keep-out, 9 cut spacing, 7 end-of-line spacing and one cut short. About 75 of the
119 lie between 120 and 160 um up the slice, below the upper row of SRAMs (which starts at
134 um); 64 name a net that the round created (one absent from the detailed route's database),
and 31 an SRAM's data net. r34's same round, on r34's tree, cleared in five passes.

Commit 5831153 then stopped the incremental route after 20 passes and routed every net again from
its guides. That route went the same way, pass for pass: 20,615, 4,340, 3,252, 246, 128, then
119 through the next 20 passes, at which point the run was stopped. The violations follow from
the placement that the round's repair and legalization leave, not from the incremental route,
so 5831153 is reverted (2c94d99). The slice's hold round met such markers in r33 and clears them
by moving the new cells under a marker by a site or three in a new session
(``flow/ppe_slice/eco_hold.tcl``); the ECO rounds have no such step yet.

What r35 shows
==============

* Moving late clock gates up their branch and splitting far leaf loads keeps the routed window
  inside r31's (23.8 ps before and 32.7 ps after the mean, against 41.5 and 41.8) and the
  slowest clock pin at 43.2 ps at SS, where r34 reached 59.3 ps. The mean rises by 4 ps.
* The slice does not yet route through its first ECO round on that tree. A mend for the round's
  markers, and a run of the slew stage's change (4d785d8), are still to come.
