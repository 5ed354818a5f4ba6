======================================================================
r24 and r25: the slice with finding V1's gated channel outputs, stopped
======================================================================

Both runs are ``make all THREADS=8`` from an empty build folder, started for the release and
stopped by hand after the slice's global route, once the worst paths were read. Neither reached
detailed routing's end, and neither has a sign-off run. The figures are the stage logs'
(``build/ppe_slice/logs/*.log``) at SS with propagated clocks and the flow's placement or
global-route parasitics.

r24: one reset register gates the outputs (commit 8719417)
==========================================================

``ch_cmd_valid``, ``ch_wdata_valid`` and ``ch_rdata_ready`` were each their register ANDed with
the slice's reset register, the same register whose net resets every slice register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - TNS (ps)
     - Worst hold (ps)
   * - global route, after repair
     - -54.7 (``ch_rdata_ready``)
     - -76.5
     - +10.0

The repair table named ``ch_rdata_ready`` as the worst endpoint from its first to its last
row. With ideal clocks on the global-route database, the path reads: the reset register's
clock to QN 63.1 ps, four buffers of the reset net's tree (fanouts 2, 10, 19 and 4) to 257.2 ps,
the AND 27.8 ps, the output buffer and its wire 106.1 ps, arriving at 392.8 ps against the 368 ps
that the channel's 545 ps output budget leaves (-24.8 ps). ``ch_wdata_valid`` had +38.1 ps and
``ch_cmd_valid`` +110.8 ps on the same tree. The gate's reset input sat at a leaf of a net that
reaches all 8,388 registers, so the run was stopped in detailed routing.

r25: a boundary register gates the outputs, a second one resets the logic (commit 0d58cc8)
==========================================================================================

The boundary register now samples ``rst_n`` alone and drives only the three gates and a second
register, from which the slice's logic resets one edge later.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - TNS (ps)
     - Worst hold (ps)
   * - global placement
     - +0.2
     - 0
     - not reported
   * - detailed placement
     - -3.9
     - -8.3
     - not reported
   * - clock tree, after repair
     - -36.8 (``u_lookup.cmd_free[2]``)
     - -53.2
     - +9.2
   * - global route, after repair
     - -18.2 (``u_lookup.cmd_free[2]``)
     - -33.5
     - +8.2

The gated outputs kept their margin (after the tree: ``ch_rdata_ready`` +34.3 ps,
``ch_cmd_valid`` +113.7 ps). The worst endpoint was ``u_lookup.cmd_free[2]``: from
``ch_cmd_ready`` at its 545 ps budget, an input buffer, the AND that forms the acceptance, and a
ripple of XNORs and ORs through the four-operand add of the free-slot count, about 290 ps of
logic, into a register whose clock came 35 ps before the slice's mean. Repair left it and two
other endpoints after the tree and after global route. The r18 slice, whose RTL summed the same
count, read +5.3 ps after the tree and +3.1 ps after global route; the change of the reset moved
the placement enough to expose the path.

The run was stopped in detailed routing, and the count's RTL was changed so that the
acceptance only selects between the count with and without it (*Comber-PPE specification*,
changes since the freeze). The release run that follows starts from that RTL.
