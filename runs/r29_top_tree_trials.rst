=====================================================================
r29: the top's tree stage and a clock trim on global routes, in a working build
=====================================================================

What was run
============

The slice of the release clone (below, r30) was linked into a working build, and the top ran
from synthesis through its tree stage on the flow being written for release 1.1, at 8 threads.
It answered three questions before the release run started.

Clock slew at TT. On the tree stage's database, read at TT on the placement estimate, the
pins over 55 ps were all on one leaf net, ``clknet_2_1__leaf_u_spine.g_pair[1].u_stage.req_clk``,
the fourth leaf of the second pair's request-register gate: a BUFx12 at its north end drives 19
clock pins over 41 um (y 98.7 to 139.5 um), and they read 57 to 60 ps at TT (61 to 64 ps at SS),
where run r28's sign-off read up to 70.4 ps once routed. The same 19 pins were r28's misses. The
databases of r26 and r28 were not on this machine, so the step that made this leaf longer than
in r26 was not found. The tree stage now halves such a leaf (``split_slow_leaves``, 48 ps at SS
on the placement estimate). On the second tree only this leaf was split, and the worst register
clock pin at TT on the placement estimate went from 60.1 to 43.3 ps.

Reset synchronizer. With its two registers hung 30 ps ahead of the spine's mean, the tree
stage placed them on ``clknet_leaf_5_clk`` (460 ps against a target of 456 ps, 22 um away).

Clock trim on global routes. A first version of the trim ran in the global-route stage. On
that stage's estimate the slices' registers were 19.1 to 32.8 ps ahead of the spine's mean,
where the tree stage had estimated 8.5 and r28's routed top had given 6.9 to 16.7, so the
global routes' estimate is no guide for a trim of a few ps. The stage also stopped on a name
lookup. The trim moved to the last timing stage on the routed top (``eco_vt``, see
``r30_release.rst``), where it reads the extraction.

A trial of ``eco_vt`` on the tree stage's database found that the kit's Vt flavours of a cell
differ in their implant-layer obstructions (LVTN, RVTN and so on), so the stage's check of
outlines and shapes now compares pins and routing-layer shapes only: on those, all 424 cells
with flavours match.
