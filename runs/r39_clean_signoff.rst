=====================================================================
r39: release 1.1.1 signed off by one make signoff from a clean checkout
=====================================================================

*Comber-PPE requirements*, section Verification and sign-off, defines sign-off as one ``make
signoff`` that rebuilds every level from a clean checkout to GDS and gives SIGNOFF PASS at every
level, with the project's own checks passing. r38 (``r38_scan_enable_signoff.rst``) ran ``make signoff`` on
07a728a in r37's build folder, so its slice and the top's placement came from earlier runs. r39
runs the same flow from nothing.

What was run
============

1. A clean clone of 14282de into an empty build folder, with ``make signoff THREADS=8
   SIGNOFF_ARGS=--record``, from 22:51 to 02:30 UTC (219.5 min). 14282de's flow, RTL,
   constraints and settings are 07a728a's; its later commits change documents and run records
   only. Every stage ran: synthesis, layout and GDS of the slice, its views, synthesis and
   layout of the top to GDS, the sign-off of both levels with ``--record``, the project's
   checks, both scan shift simulations, flat timing and ``make clock-levels clock-arrivals``.
   It exited 0.
2. ``signoff run signoff/NAME.toml --release -j 6`` at each level on the same clone and build
   folder, each with its own ``--out``.
3. ``make handoff`` on the same clone and build folder (its MANIFEST:
   ``r39_handoff_manifest.txt``).

Results
=======

- ``--record``: **SIGNOFF PASS** at both levels, 28 groups at the slice and 29 at the top
  (``r39_signoff.txt``). The figures written to ``signoff.csv`` equal the committed ones, so
  the file is unchanged.
- ``--release``: **SIGNOFF PASS** at both levels, 29 and 30 groups
  (``r39_release_signoff.txt``).
- Flat timing: ``flat_timing: 0 failed`` (``r39_flat_timing.txt``); ``func`` setup +2.0 ps at
  SS, hold +6.8 ps at FF and +27.6 ps at SS; ``shift`` setup +2,392.7 ps at SS and +3,013.1 ps
  at FF.
- ``make checks-slice checks-top checks-sensor-band checks-handoff`` and both scan shift
  simulations (SCAN PASS) passed.

Every database that r39 wrote is byte-identical to r38's: the slice's and the top's synthesis
netlists apart from source paths in their attributes, every ``.odb`` of both levels, the final
netlists and DEF, and the Liberty, clock and LEF views. The GDS files hold the same records
apart from the dates in their library and cell headers, and the SPEF files differ only in
their ``*DATE`` line. The check, flat-timing and clock-table outputs and the pictures are
byte-identical as well. The figures of r38's record, and so of the README's targets table,
are therefore r39's: slice setup +2.0 ps and hold +3.8 ps at FF; top setup +25.4 ps at SS,
hold +6.8 ps at FF and +29.7 ps at SS, ``scan_en`` in shift +2,425.7 ps at SS; the spine's
registers 38.6 ps before and 37.4 ps after their mean of 497.7 ps; port skew 26.1 ps at SS
and 29.1 ps at FF; clock-pin slew 51.2 ps at TT; top IR drop 1.752%; power 192.7 mW (an
estimate, since the SRAMs have typical views only).

The build folders were compared byte for byte, file by file, for every file named above; the
GDS files were compared record by record with the date fields left out.
