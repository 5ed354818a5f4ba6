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

Each slice takes the reset at the first ``clk`` edge at which ``rst_n`` is low at its boundary
register, and its ``chN_cmd_valid``, ``chN_wdata_valid`` and ``chN_rdata_ready`` are low from
the cycle that this edge starts, so no channel transfer completes while the slice is in reset,
whenever the controller's channel logic sees the reset (*Comber-PPE interface specification*,
channel ports at a core reset).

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
  255 credits out, and, after every core reset, count every read credit given before the
  reset as dropped and send no read credit until it has received the first
  ``host_req_credit``;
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

Each slice is built to the budgets below, in both orientations. Clock figures are at SS in
``func``, the mean of early and late arrival with the derates, from the slice's clock pin. The
measured figures come from release run r30's slice, its sign-off run and ``make checks-slice``
(the slice has had a hold round at FF since r27).

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Slice budget
     - Budget
     - Measured
   * - ``ch_*`` inputs and outputs
     - 545 ps of the cycle outside the slice
     - setup met (+2.0 ps in all); hold met, +3.8 ps at FF (r26: -4.2 ps at 12 ``ch_rdata``
       inputs)
   * - ``req_*``, ``wd_*``, ``rd_*`` and the credits
     - 330 ps outside
     - met
   * - ``rst_n``, ``cfg_*``, ``stat_*``
     - 450 ps outside
     - met
   * - ``scan_*``
     - 450 ps in ``func``, 2.5 ns in ``shift``
     - met
   * - registers' mean arrival behind ``clk``
     - at most 480 ps; the top balances on the clock view's figure
     - 273.1 ps (165.4 ps at FF)
   * - registers about their mean
     - within 47.2 ps either way, skew at most 94.3 ps
     - 41.5 ps before, 41.8 ps after, skew 83.3 ps
   * - static IR drop on ``VDD`` inside the slice
     - 1% of the 3%
     - 0.395% (2.76 mV)
   * - power at the bench's workload, TT
     - no budget
     - 46.2 mW, of which 36.1 mW is the six SRAMs from their typical views (an estimate)

The engine's own clock, as the chip integrator sees it at ``clk``, is given below for release
1.1.1 (run r39) from ``make clock-arrivals``, one timing session per corner on the routed top with
its SPEF. Each register's arrival is the mean of its early and late arrival with the SDC's
derates, with ``clk`` driven by the SDC's BUFx4 model, which accounts for about 9 ps at SS before
the first buffer. The chip's own tree replaces that driver. A slice's registers are its pin's
arrival plus the slice's mean from its clock view. The slices are balanced at SS, so at FF their
registers come 12.4 to 17.8 ps after the spine's. The top's Liberty views give
``min_clock_tree_path`` and ``max_clock_tree_path`` that stop at the slices' clock pins (205.2
and 212.2 ps at SS, rising). They do not give the registers' insertion delay, so the chip's tree should
be balanced on the figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At ``clk``, release 1.1.1
     - SS
     - FF
   * - spine registers
     - 459.1 to 535.0 ps, mean 497.7 ps
     - 265.2 to 324.0 ps, mean 293.6 ps
   * - slice pins
     - 222.4 to 227.4 ps
     - 140.6 to 146.0 ps
   * - slices' registers, each slice's mean
     - 495.5 to 500.5 ps
     - 306.0 to 311.4 ps
   * - slices' registers, all
     - 454.0 to 542.3 ps
     - 280.1 to 340.0 ps
   * - port registers about the engine's mean
     - within 26.1 ps (limit 47.15 ps)
     - within 29.1 ps

The earliest spine register is the core reset synchronizer, which takes the clock 30 ps ahead
of the spine's mean on purpose (run r29). The port-register figures are the sign-off command's
port skew. The slices' earliest and latest registers use the clock view's pin slew (70 ps at
SS, 50 ps at FF), while the top drives the pins with 60 to 68 ps at SS.

Slice orientations
==================

The four slices are copies of one hardened ``ppe_slice``, and they share one LEF, one Liberty
view per corner, one netlist, one SPEF and one constraint set. The east copies are placed R0
and the west copies MY, mirrored about the vertical axis, so that each channel port faces its
own die edge and every spine pin faces the spine.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Instance
     - Corner
     - Orientation
     - Edges
   * - ``u_slice0``
     - SW
     - MY
     - channel 0 pins on the west edge, spine pins on the east edge
   * - ``u_slice1``
     - SE
     - R0
     - channel 1 pins on the east edge, spine pins on the west edge
   * - ``u_slice2``
     - NW
     - MY
     - channel 2 pins on the west edge, spine pins on the east edge
   * - ``u_slice3``
     - NE
     - R0
     - channel 3 pins on the east edge, spine pins on the west edge

The LEF gives the slice as it sits R0, with the spine edge at x = 0, and declares
``SYMMETRY X Y``, so a placement in MY is legal. A pin at x in the LEF lies at 139.968 − x from
the left edge of a MY copy, at the same y. The slice's pins are all horizontal M4 pins on its
east and west edges, so the mirror keeps each one on its M4 track, and the 8.64 µm grid of the
slices' offsets keeps the upper pair on track as well. The timing views, the netlist and the
SPEF do not depend on orientation. The top's GDS holds four references to the slice's cell,
the west ones mirrored about the y axis, so a flattened layout gets the mirror from it. A new
placement of the copies must keep the west copies MY and the east copies R0, or the channel
pins face the spine.

The top's GDS (``comber_ppe``) has one level of blocks below it. It defines ``ppe_slice`` once
and places it four times, places ``tv_sensor`` once as an empty cell (the project has the sensor's LEF, not its
layout), and places standard cells and the vias of its own DEF. Inside
``ppe_slice`` are the slice's standard cells, its vias (named ``ppe_slice_VIA_*``, so that
they cannot merge with the top's vias of the same name) and its six SRAMs as empty cells
(``fakeram*``). Every standard cell is defined once, with the kit's shapes, and both levels
share that definition. Up to run r28 the merge read the slice's GDS with its own copies of the
kit cells, and each of those cells ended up with its shapes twice (175 of 196 in r30's layout).
DRC and LVS passed all the same. The slice now enters the merge with its kit cells emptied
(``flow/common/gds_block.py``). ``make checks-handoff`` reads the hierarchy of the top's GDS
and fails unless the slice is one cell placed four times and each kit cell has exactly the
kit's shapes. ``make checks-gds-fault`` shows it failing on a top GDS merged the old way.
The SRAM and sensor cells must be replaced by their real layouts before tape-out.

``make checks-handoff`` holds the handed-off LEF to the routed top. It reads the LEF as text,
places every pin shape by each copy's orientation and requires the orientation to be allowed
by ``SYMMETRY``, each signal pin to lie on the top's tracks for its layer with a top wire of
its net on the placed shape, and each supply pin to be reached by the top's grid. On r22's top
with r18's slice LEF every copy passes.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item, per copy
     - ``u_slice0`` (MY)
     - ``u_slice1`` (R0)
     - ``u_slice2`` (MY)
     - ``u_slice3`` (R0)
   * - signal pins off the top's tracks
     - 0 of 1,214
     - 0 of 1,214
     - 0 of 1,214
     - 0 of 1,214
   * - signal pins with no top wire on them
     - 0 of 1,214
     - 0 of 1,214
     - 0 of 1,214
     - 0 of 1,214
   * - M6 shapes of VDD and of VSS under the top's stacks
     - 25 of 42 each
     - 25 of 42 each
     - 25 of 42 each
     - 25 of 42 each

The stacks land only where the top's M9 straps cross the slice's M6 straps, so no copy has
stacks on every one of its M6 shapes. ``make checks-handoff-fault`` runs the check on three
bad copies of the LEF (``SYMMETRY X`` alone, and ``req_valid`` moved up by one and by half an
M4 track), and it fails on each.

Hand-off views
==============

``make handoff`` writes ``build/handoff`` after ``make signoff``, from both levels' routed
databases and their sign-off runs, and fails without writing anything when a file is missing or
when a sign-off run judged another database than the one handed off. ``MANIFEST`` lists every
file with its sha256, and ``README`` beside it says what each file is.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Files
     - Contents
   * - ``NAME.gds``, ``NAME.lef``, ``NAME.v``
     - layout, abstract and netlist of ``ppe_slice`` and of ``comber_ppe``
   * - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - timing views at each corner
   * - ``NAME_ss.spef``, ``NAME_tt.spef``, ``NAME_ff.spef``
     - sign-off's extraction of the routed layout
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME.sdc``, ``sdc.tcl``
     - constraints of each mode: the mode's file sets the mode and reads the level's
       constraints, which read the sign-off installation's ``sdc.tcl`` beside them
   * - ``NAME_MODE_CORNER_effective.sdc``
     - the same constraints as sign-off read them at each corner, in plain SDC
   * - ``ppe_slice_ss.clock``, ``ppe_slice_ff.clock``
     - the slice's clock arrival at its registers, which the top's tree balances against
   * - ``tv_sensor/``
     - the sensor's LEF, Liberty at each corner and behavioural model, written from its data
       sheet

The ASAP7 kit has a single set of extraction rules, so there is one extraction and no
minimum or maximum RC corner. The three SPEF files of a level are that one extraction,
identical byte for byte, handed off one per corner because sign-off times each corner on its
own file. The maximum and minimum RC of the specification's corner table are therefore the
same extraction, and SS and FF differ only in their Liberty.

The port budgets count from the registers' mean clock arrival, which ``sdc.tcl`` measures on
the propagated tree. A mode's SDC therefore runs only in OpenSTA or OpenROAD, after the
Liberty, the netlist and the SPEF are read, and the SPEF must be read again after it. Read
that way on r18's slice and r22's top at SS in ``func``, with the kit's Liberty, the SDC gave
the sign-off slack: +5.82 ps setup and +29.63 ps hold on the slice, +12.97 ps setup (sign-off
+12.80 ps) and +28.00 ps hold on the top. TT, FF and ``shift`` were not read this way. For any
other timer, each effective file holds the resolved constraints. The effective files of one
mode differ between corners only in the register that the port delays refer to, which is the
register nearest the mean arrival at that corner, so each corner needs its own file.
