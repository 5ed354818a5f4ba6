==============================
Comber-PPE integration notes
==============================

Comber-PPE is placed between the CXL transaction layer, which sits in the notch of its south
edge, and four DDR5 memory controllers at the die's west and east edges. This document states
what those neighbours, the sensor's supply and software must do, and the budgets that the
engine was built to. The ports themselves are specified in *Comber-PPE interface
specification*.

Shared core reset
=================

``rst_n`` is the reset of the whole core clock domain. The transaction layer's port logic
towards the engine and each controller's channel logic towards its slice must be reset by the
same ``rst_n``, each through its own synchronizer, so that credits and half-sent lines are
cleared on both sides of every port at once. In particular:

- the transaction layer drops its request and write-line credits, any write line that it has
  half sent and any read line that it has half received, and forgets its outstanding requests;
- a controller drops commands and write beats that it has not completed, any read data not yet
  accepted by the slice, and every read that it still owes;
- a controller performs every write whose command and both beats it accepted before ``rst_n``
  fell, because software relies on a flush being in DRAM after FLUSH_DONE.

The engine's slices finish their init sweep at least 256 cycles after ``rst_n`` rises, and they
send nothing before that. The neighbours' port logic must leave reset within that time. The
Murphi model of the messages assumes this order.

If a neighbour kept its state through the reset, the engine would see a request sent against an
old credit while it is still in reset, read data for a command from before the reset, or the
second half of an old write line completing a new one (design review R8).

CXL transaction layer
=====================

The transaction layer must:

- send a request only while it holds a request credit, and a write line only while it holds a
  write-line credit (8 and 4 after every reset, returned as pulses on ``host_req_credit`` and
  ``host_wd_credit``);
- send the two beats of a write line on consecutive cycles, send lines in the order of their
  WRITE requests, and send a line's first beat no earlier than the cycle of its request;
- set ``host_req_data[63:56]`` to zero;
- pulse ``host_rd_credit`` once for each free line of its read buffer, never holding more than
  255 credits out, and, after every core reset, send no read credit until it has received the
  first ``host_req_credit``;
- take both beats of a read line on consecutive cycles whenever it has given a credit, and match
  lines to requests by tag, since lines of different slices come in any order.

The read-credit rule matters because the transaction layer's port logic may leave reset a few
cycles before the engine's grant counter. A credit pulse sent in that window is lost, and with a
small read buffer both sides then wait for each other. The engine's first request credit leaves
only after the sweep, so no read credit can meet the reset.

Its registers at the host port must be adjacent to the notch walls: the engine's budget is
330 ps of input and output delay on every ``host_*`` port. The request ports and the lower half
of the write data are on the notch's west wall, the read data ports on its east wall, and the
upper half of the write data with ``clk`` and ``rst_n`` on its north wall.

Memory controllers
==================

Each controller must:

- take commands and write beats with valid and ready, in order, and accept that a write
  command's line may come any number of cycles after the command (never before it);
- return read data in command order, two beats per line and four for CH_READ2, beat 0 first;
- make commands to one address take effect in command order: a read after a write to the same
  line returns the written data even if that data arrives after the read command, a later
  write overwrites an earlier one, and a read before a write returns the old data;
- keep delivering read data while it waits for a write's data, or take the write's data while
  reads wait; the engine sends write data regardless of read data, and reads regardless of
  write data.

The engine relies on same-address order for the metadata line too: a dirty page's write-back is
followed, after a later miss, by a fill of the same line, which must return the written vector.
The engine's model of the messages uses a controller that executes every command in order; any
controller that keeps the rules above gives the same results.

The controllers stand at the die edge with 470 ps of input and output delay on every ``chN_*``
port. Channel N's pins are on the west (channels 0 and 2) or east (1 and 3) die edge, each on
the M4 track of its pin on slice N's outer edge. Each bus is in bit order with its valid and
ready between its two halves: ``chN_wdata`` and ``chN_cmd`` lie between the slice's two window
banks, and ``chN_rdata`` above them.

Sensor
======

The ``tv_sensor`` macro (24 x 18 µm) is placed at the centre of the spine. It needs:

- its own supply ``VDD_SNS`` at core voltage, from a dedicated bump over the sensor through M8
  and M9 straps, with a static IR-drop limit of 2% on that rail, at 0.5 mW;
- ``VSS`` shared with the core and joined in metal;
- a 4 µm keep-out for standard cells, and no signal routing below M5 over it.

The engine drives the sensor's clock from a clock gate in the core tree (one ``clk`` pulse in
16), and its enable and trim from ``clk`` registers. The project's LEF and Liberty views of the
sensor are written from its data sheet: clock to code and valid 150 ps (fast view) and 600 ps
(slow view), 200 ps setup and 100 ps hold on enable and trim, 2 fF pin load, 50 ps maximum input
transition. The analog team must confirm that the macro matches these views. ``throttle`` goes to
the CXL controller, which must capture it within 380 ps of output delay.

APB and software
================

APB runs on ``pclk`` (100 MHz, asynchronous to ``clk``) with 4.5 ns of input and output delay.
``presetn`` may be asserted independently of ``rst_n``. The APB pins are on the south edge west
of the notch, ``throttle`` and scan east of it.

Software must:

- after every core reset, write the region bases of every slice and then set ``CTRL.ENABLE``;
  until then the engine gives the host no credit;
- change bases only while ENABLE is 0 and the engine is idle;
- before a planned core reset, stop the host's traffic, wait until every request credit has
  come back, write ``CTRL.FLUSH`` and wait for ``STATUS.FLUSH_DONE``; cached vectors are lost
  otherwise;
- write FLUSH again only after FLUSH_DONE has risen.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Item
     - Budget
     - Note
   * - core clock
     - 0.943 ns, 30 ps setup and 8 ps hold uncertainty
     - 5 ns in scan shift
   * - ``host_*``
     - 330 ps input and output delay
     - neighbour adjacent
   * - ``chN_*``
     - 470 ps input and output delay
     - controllers at the die edge
   * - ``throttle``
     - 380 ps output delay
     -
   * - ``apb_*``
     - 4.5 ns on ``pclk``
     -
   * - static IR drop on ``VDD``
     - 3% in all
     - 1% inside each slice, 2% at the top
   * - static IR drop on ``VDD_SNS``
     - 2%
     -
   * - power assumed for the IR analysis
     - 3 mW per SRAM macro (24), 0.5 mW for the sensor
     - logic power from the testbench's workload activity
   * - layers
     - M1 to M6 in the slices, M7 at the top, power on M8 and M9
     - M7 carries no supply

The slice's own port budgets, derived from these and from the spine's wires, are given in the
specification's section on timing budgets. They hold in both orientations of the slice.
