=====================================================================
r40: make signoff from a clean checkout with the bench's two new cases
=====================================================================

Commit f6288b6 adds two cases to the bench and changes no RTL, constraint or flow file:
"core reset: read credits held by the engine are dropped" in ``+test=core_reset``, and
"registers: region bases read back" in ``+test=registers``, which now writes the HI base words'
unused bits [31:30] and compares all 32 bits (the design review's Surviving mutants gives the
fault that each one catches). r40 runs the whole sign-off on that commit, so that the new cases
also run in the sign-off's gate-level simulations, on the synthesis and final netlists of both
levels.

What was run
============

1. A clean clone of f6288b6 into an empty build folder, with ``make signoff THREADS=8
   SIGNOFF_ARGS=--record``, from 18:03 to 22:48 UTC (285 min; other runs shared the machine
   for part of it). Every stage ran, to GDS at both levels, then the sign-off of both levels
   with ``--record``, the project's checks, both scan shift simulations, flat timing and
   ``make clock-levels clock-arrivals``. It exited 0.
2. ``signoff run signoff/NAME.toml --release -j 6`` at each level on the same build folder,
   each with its own ``--out``.
3. ``make handoff`` on the same build folder (its MANIFEST: ``r40_handoff_manifest.txt``).

Results
=======

- ``--record``: **SIGNOFF PASS** at both levels, 28 groups at the slice and 29 at the top
  (``r40_signoff.txt``). ``bench`` passed 15 of 15 items at the slice and 16 of 16 at the top,
  and ``gatesim`` 24 of 24 at each level. The figures written to ``signoff.csv`` equal the
  committed ones, so the file is unchanged.
- ``--release``: **SIGNOFF PASS** at both levels, 29 and 30 groups
  (``r40_release_signoff.txt``).
- Flat timing: ``flat_timing: 0 failed``. Its summary file is byte-identical to r39's
  (``r39_flat_timing.txt``).
- ``make checks-slice checks-top checks-sensor-band checks-handoff`` and both scan shift
  simulations (SCAN PASS) passed.
- The mutants of the default draw keep their verdicts (``make mutants`` on f6288b6): slice 30 of
  30 and 19 of 20 in control logic (survivor 104), top 30 of 30 and 20 of 20. Coverage is
  unchanged: 892 of 892 lines and 482 of 483 branches at the slice, 1,227 of 1,227 and 588 of
  589 at the top.

The hand-off MANIFEST lists 47 files. 38 of their sha256 sums equal those of r39's MANIFEST:
the netlists, LEF, Liberty and SDC files of both levels and the sensor's files. The nine others
are the hand-off README, which names the commit, the two GDS files and the six SPEF files, whose
date fields change in every run; they were not compared record by record with r39's, whose
files are not on this machine. The routed and merged pictures of the top are byte-identical to
r39's. The figures of the README's targets table therefore stand for r40 as well.
