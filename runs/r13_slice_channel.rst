==============================================
r13: the slice with decoupled channel handshakes
==============================================

Commit 19725fb, eight threads, from synthesis in a build folder of its own (the top's run r12
kept reading r10's slice). Two changes came from the top's global route in r11, where the
channel inputs into the slices missed setup by up to 39 ps:

- ``ch_wdata_ready``, ``ch_rdata_valid`` and ``ch_cmd_ready`` drove the load enables of up to
  314 registers in their own cycle, so r10's view gave setup times of +41.8 to +61.4 ps at those
  pins, where a pin that goes straight into a register has -60 to -90 ps. The write port and the
  command unit now keep an output pair with a registered select, and ``beat_q`` loads on every
  edge.
- The slice's channel budget rose from 500 to 545 ps. The spine's tree and the slice's pin tree
  share only the ``clk`` port, so the top's 5% derates on them cost about 43 ps that the slice's
  own run cannot see (specification, Timing budgets).

The slice ECO, which repairs slew and setup on the extracted parasitics, is now a stage of the
flow. Cells placed before the repair are locked while the new ones are legalized, and a
DRT-1231 stop would route that net again. A trial of the stage on r10's database (four
threads, outside the flow's record) routed 224 nets again with 0 violations.

Results
=======

The flops grew by 256 (the write port's second output register), to 8,388 in four chains of
2,097. The views' setup times at the channel pins::

    pin              r10 (ps)   r13 (ps)
    ch_wdata_ready      +61.4       +8.4
    ch_rdata_valid      +54.5     -136.4
    ch_cmd_ready        +41.8      +17.4
    ch_rdata[100]       +50.1      -71.9

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Note
   * - detailed placement
     - +4.3
     - +8.6
     - r10: -3.3
   * - global route, repaired
     - +3.1
     - +5.5
     - 0 overflow; 2,500 hold buffers from the tree stage
   * - detailed route, extracted
     - -25.0
     - +29.1 (SS)
     - 0 violations after 62 minutes
   * - ECO
     - +5.1
     - +29.1 (SS)
     - 124 slew misses repaired, 123 buffers, 36 cells resized, 229 nets routed again, 0 violations
   * - sign-off
     - +4.7
     - +4.2
     - every mode and corner

The whole sign-off run (excerpt in ``r13_signoff_ppe_slice.txt``) passes every check but
``electrical``: 30 pins at SS are over the 0.2 ns slew limit (380 in r10), worst 0.377 ns at a
repair buffer's input and 0.362 ns at the ``rd_data[51]`` port. The ECO estimated the new
buffers' wires before they were routed, and the routed wires came out longer. A second round of
repair on the new extraction, or a slew margin in the first, is the next step. Utilization is
58.6%, SLVT 8.4% of 54,134 cells, register clock skew 92.1 ps and insertion 256.7 to 348.8 ps at
SS (``make checks-slice``).

The run found one flow fault: a clean build stopped at the views, whose folder no stage made.
``run_stage`` now makes each output's folder.

Not done: the top was not routed against these views, so the channel paths at the top are still
those of r12 (r10's views).
