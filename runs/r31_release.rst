=====================================================================
r31: release 1.1 from one straight run
=====================================================================

r30 signed off release 1.1, but its top was laid out on one commit and its last timing stage
was run again on another before sign-off. r31 builds the same design again in one go, so that
the released databases come from a single ``make signoff`` on a single commit.

What was run
============

1. A clean clone of commit 4016f23 with ``build/`` linked to an empty folder. Its flow, RTL,
   constraints and settings are those of b44e39e, on which r30 was signed off.
2. ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, one command from 05:47 to 09:03 UTC
   (196 min): both levels from synthesis to GDS, views and pictures, the sign-off of both levels
   with ``--record``, and the project's checks, scan shift simulations and flat timing. It
   exited 0. The bench changes listed below ran beside it on other cores, so the slice's stages
   took 99 min against r30's 84.
3. A second clone of commit 52a9158, with ``build/`` linked to r31's folder, ran
   ``signoff run signoff/NAME.toml --release`` at each level, each with its own ``--out``, and
   ``make handoff``. The commits between 4016f23 and 52a9158 change only the testbench and
   documents (next section), so no file that the layout reads differs. The ``--release`` runs
   judged the new bench.

The same layout as r30
======================

Every database that r31 wrote is byte-identical to r30's, compared by MD5 at each stage
(``4_cts``, ``5_1_groute``, ``5_2_droute``, the ECO, slew, clean-up and ``eco_vt`` stages, and
``final.odb`` of both levels). The slice's three Liberty views and the top's netlist are
identical too. The GDS of each level differs from r30's only in the date fields of the library
and structure headers, and the top's SPEF only in its ``*DATE`` line. The top's ``synth.v``
differs only in its ``src`` attributes, which hold the clone's path.

The ``--record`` runs wrote a ``runs/signoff.csv`` identical to the one that r30 wrote, and the
figures in the two runs' ``report.json`` are equal except for the simulators' run times. The 97
result lines of the project's checks are the same, line for line, as r30's.

Bench changes since r30
=======================

These ran on the sign-off commands of both levels beside r31's layout, on the bench of 1057e14,
which is the bench of 52a9158.

- The interface specification now gives the length of the first APB transfer after
  ``presetn`` rises (six ``pclk`` cycles), and the bench holds every isolated transfer to five
  cycles and that first transfer to six. Top mutant 17 of the seed-2 draw is now caught.
- A sweep of every test over seeds 1 to 120 (``core_reset`` and ``apb_reset`` to 300) found
  four faults of the bench and none of the design. Each is described with its fix in the design
  review's section Other seeds. Sign-off still runs each test at its one default seed.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ppe_slice
     - comber_ppe
   * - verdict, ``--record`` then ``--release``
     - **SIGNOFF PASS**, 28 groups, then 29
     - **SIGNOFF PASS**, 29 groups, then 30
   * - setup at SS
     - +2.0 ps
     - +31.7 ps, ``ch3_rdata[159]`` into ``u_slice3``
   * - hold
     - +3.8 ps at FF, +27.6 ps at SS
     - +6.4 ps at FF, +23.6 ps at SS
   * - clocks
     - port skew 32.8 ps, clock slew 52.1 ps at TT
     - port skew 31.6 ps at SS, clock slew 55.7 ps at TT (limit 60)
   * - IR drop
     - 0.395%
     - 1.752% on VDD
   * - power at the workload (TT)
     - 46.2 mW (36.1 mW in the SRAMs, typical views: an estimate)
     - 192.5 mW

The slice's ``--record`` run now compares the locked limits as well (``lock`` passes), which
r30's could not, so it counts one group more.

The project's checks, all passing as in r30:

- ``make checks-slice``: utilization 59.0%; the slice's registers 231.6 to 314.9 ps behind the
  pin, mean 273.1 ps, window 41.8 ps, skew 83.3 ps.
- ``make checks-top``: spine 443.2 to 532.7 ps, mean 486.5 ps, 43.3 ps before and 46.2 ps after
  the mean against 47.2, skew 89.5 ps against 94.3, slices -2.2, -3.5, +2.7 and +5.6 ps from the
  spine's mean against 14.
- ``make checks-sensor-band``: M5 33.4% across the spine, M7 10.5%.
- ``make checks-handoff``: 0 of 1,214 slice pins off the top's tracks in each copy, and each of
  196 kit cells defined once in the top's GDS.
- ``make scan-sim-slice`` and ``make scan-sim-top``: SCAN PASS.
- ``make flat-timing``: 0 failed. Setup +2.0 ps at SS and +200.9 ps at FF, hold +23.6 ps at SS
  and +6.4 ps at FF.

The margins that r30 left are the same: 0.9 ps on the spine's window, 4.3 ps on the clock-pin
slew and 6.4 ps of hold at FF.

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
     - 21.1
     - 2.2
   * - ppe_slice
     - droute
     - 24.4
     - 10.5
   * - ppe_slice
     - eco
     - 10.1
     - 11.4
   * - ppe_slice
     - eco2
     - 8.5
     - 11.2
   * - ppe_slice
     - eco_slew
     - 10.4
     - 11.2
   * - ppe_slice
     - eco_hold
     - 10.4
     - 12.6
   * - comber_ppe
     - droute
     - 11.6
     - 5.6
   * - comber_ppe
     - eco
     - 11.2
     - 7.4
   * - comber_ppe
     - eco_slew
     - 12.8
     - 7.3
   * - comber_ppe
     - eco_vt
     - 4.2
     - 1.7

All stages together took 98.9 min at the slice and 53.3 min at the top. The sign-off runs
with ``--record`` and the project's checks took the remaining 44 min.

Mutants
=======

The ``--release`` runs on 52a9158 drew the default mutants: slice 30 of 30 and control 19 of 20
(104 survives), top 30 of 30 and control 20 of 20. ``signoff run signoff/NAME.toml --only
mutants --seed 2`` on 52a9158 gave slice 27 of 30 (3, 7 and 14 survive) and control 19 of 20
(96), top 30 of 30 and control 18 of 20 (93 and 99). Top mutant 17, which survived r30's bench,
is caught. The design review argues for each survivor that no port shows it.
