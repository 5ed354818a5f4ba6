=========================================
r11: the top through global routing
=========================================

Commit 6a9d612. The top is synthesized and placed again against the routed slice's views from
r10, then stitched, given its clock tree, routed globally and repaired, eight threads. Scratch
runs of the same stages against views written from the slice's clock-tree database came first
and are the cause of most of the changes below.

Scan
====

Three spine chains: 2,866 and 2,866 registers on ``clk`` (the ``sensor_clk`` registers count
with ``clk``, whose gate is open in shift) and 80 on ``pclk``. The two synchronizers' first
stages are each followed by their second stage.

Clock tree
==========

The stock tree builder, given the slice pins with their insertion delay from the view, put 108
delay buffers in series ahead of the spine's registers and about 27 ahead of the sensor's gate,
and clocked the sensor 333 ps after the registers that capture its code. The flow now builds
the spine's tree alone and gives the four slice pins a mirrored tree of their own, then puts
series buffers ahead of the spine's tree::

    clock tree: spine registers 313.1 ps, slice pins 220.4/219.7/220.4/219.7 ps, slice insertion 330.0 ps, slices lag by 236.9 ps
    clock tree: 10 BUFx12_ASAP7_75t_L in series on clk ahead of all but slice_clock_port
    clock tree: spine registers 528.5 ps, slice pins 208.7/208.1/208.7/208.1 ps, slice insertion 330.0 ps, slices lag by 9.8 ps
    clock tree: sensor_clk arrives at u_sensor/clk at 511.2 ps

With SS and FF loaded in one session, the generated ``sensor_clk`` took the slow corner's
latency at the fast corner too, and the sensor's enable and trim showed a hold miss of 288 ps
that repair could not close. Those pins' hold is now repaired in a session with FF alone: -33.5
ps before, +10.0 ps after, with 17 buffers.

Global route
============

All the write data on the notch's west wall left the 12.5 um strip of spine beside it short of
vertical tracks, and the router crossed the notch, where there are none: 1,640 overflows,
1,431 of them in the notch. With half the write data on the north wall, 209 were left, now in
the east strip under the read data. With the vertical layers (M3, M5, M7) keeping 0.15 in
reserve instead of 0.25, the global route has no overflow after 16 extra iterations::

    M2 14.08%  M3 33.28%  M4 21.28%  M5 19.35%  M6 2.88%  M7 6.64%   overflow 0
    after repair: worst slack max -39.2 ps, worst slack min 10.0 ps (SS and FF, slice views)

A trial with region adjustments on the strips only was stopped: the router reported capacity
underflow (GRT-0113, 65,522 tracks on blocked gcells) and would have routed through them.

The setup miss is on the channel ports into the slices: the die's 470 ps budget plus the edge
strip's buffer (about 60 ps) leaves less than the slice's 500 ps budget on ``chN_wdata_ready``.

Detailed route
==============

The first detailed route of the top went from 9,000 violations to 35 in 14 passes and then
swung between 35 and 78 (mostly M5 spacing and shorts) for the next passes. It was stopped
after 19 passes at 44, so that the landing's CI run had the machine, and the route was not
saved. Its database, fill, GDS and sign-off run are the next work; the stage now saves a
layout with violations left, so that sign-off's routing check can list them.
