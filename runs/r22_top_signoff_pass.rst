==========================================================================
r22: the top's repair sessions time setup with the SDC's uncertainty
==========================================================================

Run r22 reruns the top from its tree stage against the slice of r18: the tree, routing and ECO
stages at commit 8959339, and the second slew round again at 56f8e8c (below). It closes the
three items that r21's sign-off left open (``r21_top_port_clocks.rst``).

Causes found in r21's files
---------------------------

- Setup. r21's ECO rounds read a worst setup slack of +27.0 ps, and the finish stage and
  sign-off read -2.2 ps at ``u_slice1/ch_wdata_ready``. The repair sessions give the slices' clock
  pins, and the 556 registers that capture from the slices' outputs, a hold uncertainty of 24 ps
  by ``set_clock_uncertainty -hold`` on those pins. An uncertainty set on a pin replaces the
  clock's for both checks, so those pins had no setup uncertainty at all: in one session on r21's
  second ECO database, the worst setup slack read -2.70 ps before that command and +27.30 ps after
  it, the SDC's 30 ps exactly. Every repair session up to r21 timed setup at those pins 30 ps
  short of sign-off. The sessions now set the SDC's setup uncertainty on the same pins again
  (``pin_hold_uncertainty`` in ``flow/comber_ppe/open.tcl``, which reads the value from the SDC's
  one ``set_clock_uncertainty -setup`` line and stops on an SDC without exactly one; it was seen
  to stop on a copy of the SDC without that line).
- Slew. r21's record put its 18 slew pins down to drivers sized up by the slew stage's margin.
  Its logs say otherwise: the 17 pins on ``net6685`` (driver ``place6685``, BUFx10, 62 loads) were
  over the limit at the detailed route's extraction (``place6682/A`` 340 ps), under 300 ps after
  the ECO rounds, and 345 ps after the slew stage routed every net again; neither the driver nor
  its loads had been sized. The margin could not have covered that.
- Clock slew and port skew. The tree builder left five registers of the ungated tree 46 to 65
  um from their leaf buffers where another leaf of the same tree stood 3 to 37 um away; one was
  ``u_spine.g_pair[1].u_stage.slice_cfg_valid[1]`` (68.7 ps of clock slew at TT), another
  ``u_spine.u_host_port.host_wd_credit``, the one port register over the port-skew limit.

Changes
-------

- Tree: after the tree is built, a register more than 30 um from its leaf buffer moves to the
  nearest leaf of the same tree where that one is at least 15 um nearer, counted round the notch
  (``reattach_distant_sinks``). Six registers moved, among them ``slice_cfg_valid[1]`` (64.9 to
  36.3 um) and ``host_wd_credit`` (59.6 to 10.3 um).
- ECO sessions read the SPEF before the SDC, whose port budgets count from the register nearest
  the mean arrival as the SDC is read, and again after it for its ``set_load``.
- Slew stage: the 20 ps margin is gone. A driver's size is judged on its own net and on the nets
  that feed it; the violating loads of one net go behind one buffer at their centre. A second
  round on the first round's extraction only swaps a driver for the same cell in a faster Vt,
  whose footprint and pins are its own, so no net is routed again.

Stages
------

- Tree: worst setup +17.5 ps before repair on the placement's estimate (r21: +47.3 ps, without
  the setup uncertainty at the slices' pins); 1,617 hold buffers; the request-pin gate moved up
  the tree as in r21. Global route: no overflow. Detailed route: no violation at the end.
- ``eco``: before repair setup +12.2 ps and hold +8.1 ps on the detailed route's extraction;
  repair_design took 18 nets (5 buffers), 9 nets changed, every net routed again, no violation.
  ``eco2``: +13.1 ps and +7.4 ps, 2 nets changed, no violation at the end.
- ``eco_slew`` round 1: 28 pins over 320 ps on eco2's extraction; 12 drivers sized up (among them
  ``place6685``, BUFx10 to BUFx24) and 16 loads of ``net6685`` put behind one buffer; every net
  routed again with no violation; its own extraction then showed two pins over, ``_13731_/Y``
  321.3 ps and ``_14022_/Y`` 320.6 ps.
- ``eco_slew2``: first written to size those two inverters up and route the changed nets (commit
  8959339). The detailed router stopped on DRT-1231 at an untouched pin
  (``word_q[23]/SE`` in ``u_regs``), lost every wire, and the route that followed, and a second
  one of every net, ended with 6 shorts where the request buses pass the notch's top. Rewritten
  (56f8e8c) to swap Vt only: both inverters went from RVT to LVT, and the stage's extraction shows
  no pin over the limit. Only this stage and those after it ran again.
- ``finish``: setup +12.8 ps and hold +28.0 ps at SS on its own extraction; 4,423 of 103,148 cells
  in SLVT (4.3%). The picture is ``images/r22_top_routed.png``.

Sign-off
--------

A first ``signoff run signoff/comber_ppe.toml -j 14 --record`` passed every check but
failed slack, clocks and electrical only because their pending rows had nothing left to hold;
with the rows removed, the second run read **SIGNOFF PASS comber_ppe: 29 passed**
(``r22_signoff_comber_ppe.txt``, figures in ``signoff.csv``), in about 24 minutes:

- slack: setup +12.8 ps at SS in ``func`` (``ch1_wdata_ready`` to ``u_slice1``), hold +6.5 ps at
  FF (a scan path in the host port's write-data queue); ``shift`` setup +3,367 ps.
- clocks: port skew of ``clk`` at most 42.2 ps at SS (limit 47.15 ps; ``in_wd_data_q[98]``),
  0 of 585 port registers over; clock slew at TT at most 53.9 ps (limit 60,
  ``u_spine.g_pair[1].u_stage.slice_req_page[10]``).
- electrical: no pin over its slew or capacitance limit at any corner; the worst slew is the
  sensor's ``code[0]`` input at its 0.05 ns limit at SS, shown rounded.
- ir: VDD 1.749% (12.2 mV at ``u_slice0``), VSS 1.656%, the sensor's supply 0.055%; power 192.1
  mW at TT, with the sensor's power an estimate as the tool notes.
- routing, drc (on the windows that the run drew), lvs, gatesim, bench, coverage, mutants,
  crossings, equiv and the rest: pass, as in the excerpt.

The project's own checks on the same database: ``make checks-top`` passes every floorplan item
and reports clock skew 170.2 ps at ``clk``'s registers with insertion 415.0 to 585.2 ps (r19:
295.3 ps, up to 719.7 ps), which it fails only because the specification gives no figure;
``make checks-sensor-band`` reads M5 34.4% across the spine and 39.7% across the keep-out, M7
11.4% and 16.4%. ``make flat-timing`` (``r22_flat_timing.txt``): setup met (+5.8 ps at SS,
inside a slice), hold at FF met (+1.5 ps), hold at SS -7.4 ps at 18 of the host port's
write-data input registers where the views read +28.0 ps (r19: -12.9 ps at 42). The top's tree
lines the slices' latest register up with the spine's mean, so the slices' registers, which are
most of the flat mean, see the clock earlier than the spine's do, and the flat port budgets
count from that earlier mean.

After the sign-off, the slew procedures were changed so that the slice's stage keeps the
procedures it ran in r18 and the top's stage asks for the new ones (6c92a77); the top was run
again from its slew stage with that commit, and both slew databases, the final DEF and the
final netlist came out byte for byte as signed off (SHA-256 compared), so the finish stage and
the views were up to date.

The slice's ECO stages, whose stamps those procedure files also feed, were run again from
r18's detailed route in a second work tree with the same commit: ``5_3_eco.odb`` and
``5_5_slew.odb`` came out byte for byte as in r18, and the finish stage and views were up to
date.
