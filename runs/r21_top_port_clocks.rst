==========================================================================
r21: the top's tree with the port-register clock gates aligned
==========================================================================

Run r21 reruns the top from its tree stage (commit 833be5e), against the slice of r18, to close
the two items that r19's sign-off left open (``r19_top_notch_wall.rst``).

Tree
----

- Before the tree, the registers of each clock gate that lie beside the notch on the side where
  fewer of them are move to the mirror image of their place across it, with the gate if it sits
  on that side. The host port's request-pin gate and its one register west of the notch
  (``in_req_data_q[54]``) moved east; the other 57 registers were east already.
- After the tree, clock nets that still reach loads on both sides of the notch are split (3 nets).
- The clock gates of port registers move up the tree by the estimated difference between their
  registers' mean arrival and that of ``clk``'s registers, plus 20 ps, with the way round the
  notch counted in the choice of tree net. The request-pin gate moved to ``clknet_1_0_0_clk``
  (driver arrival 429 ps at the tree stage's estimate, target 427 ps, 87 um away); the
  write-data pin gate was within 15 ps and stayed.

A first try of this (run r20, stopped after its first ECO round) split the leaf of
``in_req_data_q[54]`` but left that register 106 ps after the mean behind a buffer fed round the
notch, which led to the first point above. A second try chose a split buffer's net west of the
notch for the gate, 51 um away in a straight line but round the notch in fact, which led to the
notch-aware distance.

On the detailed route's extraction at SS, the request-pin gate's 58 registers see the clock at
565.2 to 566.9 ps (mean 566.0), against 532.6 ps for all of ``clk``'s registers; in r19 they
were at 664.7 to 755.7 ps against 538.4 ps.

Routing
-------

The tree stage inserted 1,627 hold buffers (r19: 1,611); global route had no overflow. The
first detailed route left one violation, a VIA67 whose 54 nm M6 landing stood 69 nm from the
east wall, where M6's wide spacing wants 72 nm; the notch-wall tracks are now obstructed within
0.1 um of each wall (21 tracks), and the detailed route then ended with none. Every later stage
ended with none: ``eco`` (before repair setup +27.0 ps, hold -14.7 ps; 16 nets changed),
``eco2`` (nothing to repair, routes kept) and ``eco_slew``.

Slew stage
----------

With the 20 ps margin, the slew stage found 104 pins over 300 ps on eco2's extraction, resized
41 drivers and inserted one buffer, and its own extraction then showed 19 pins over the 320 ps
limit, against two in r19. The new violators (``place6682/A`` 345 ps and the ``A2`` pins of
about a dozen ``_12xxx_`` cells on the net it drives) are inputs whose drivers' loads grew when
the cells behind them were sized up: the sizing judges only the pins over the limit, not the
nets that feed the larger cells. The margin made the stage worse, and is to be taken out or
given a check of the fan-in nets. The finish stage read setup -2.2 ps and hold +28.2 ps at SS on
its own extraction, with 4,389 of 103,174 cells in SLVT (4.3%). The picture is
``images/r21_top_routed.png``.

Correction, from run r22's reading of this run's logs: the explanation above is wrong.
``place6682/A`` and the ``A2`` pins are loads of ``net6685``, whose driver and loads were not
sized here; the net was over the limit on the detailed route's extraction (340 ps), under 300 ps
on eco2's, and over again (345 ps) after this stage routed every net again. The setup figure
below was not caused by the sizing either: every repair session timed setup at the slices' pins
without the SDC's uncertainty (``r22_top_signoff_pass.rst``).

Sign-off
--------

``signoff run signoff/comber_ppe.toml -j 14 --record`` (``r21_signoff_comber_ppe.txt``,
figures in ``signoff.csv``):

- clocks: ``port_skew`` of ``clk`` at SS fails at 1 of 585 port registers,
  ``u_spine.u_host_port.host_wd_credit`` at 47.7 ps from the mean (limit 47.15 ps), against 56
  registers and 167 ps in r19; TT and FF pass. Clock slew at TT: 68.7 ps (limit 60) at one pin,
  ``u_spine.g_pair[1].u_stage.slice_cfg_valid[1]``, against 255 ps in r19.
- electrical: 18 pins over the slew limit at SS (worst ``place6682/A`` 0.341 ns), 16 at TT, 17
  at FF, from the slew stage above.
- slack: setup at SS in ``func`` -2.2 ps at 2 of 14,123 endpoints, ``ch1_wdata_ready`` into
  ``u_slice1``.
- routing, ir, lvs and the other checks: see the excerpt.
