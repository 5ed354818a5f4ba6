=========================================
r12: the top routed, and its sign-off run
=========================================

Commit bdf4b80, eight threads, with the slice's views from r10. The stages up to global route
are those of r11, with one change in the floorplan.

Pins beside the spine's straps
==============================

r11's detailed route was stopped at 44 violations, 40 of them on M5. The first DRC report of this
run's trial (pass 4) put them on the M5 pins of the south edge and of the notch's north wall::

    violation type: Metal Spacing
        srcs: net:VDD net:apb_prdata[9]
        bbox = (152.1840, 0.3120) - (152.2200, 0.3710) on Layer M5

The spine's M5 straps come in VDD and VSS pairs every 4.32 um and end 0.3 um inside the die
edge and the notch's wall. Pins had been spread evenly over the wall's tracks, and some sat under
a pair (``apb_paddr[10]`` between the two straps at 148.03 um), where no wire can leave them. The
pin placement now leaves out every M5 track within 0.18 um of a strap's centre. The detailed
route also writes its violation list every fourth pass and stops after 40 passes.

Routing
=======

Global route: 0 overflow, setup -36.4 ps after repair (the channel inputs into the slices), hold
+9.1 ps. Detailed route, 75 minutes::

    pass   0     4    7   10   40
    left 8917   76   13   10    5

The five left are M2 spacing to the notch's obstruction on its west wall (x 156.803 to 156.816
um), on three nets whose hold buffers stand within 0.11 um of the wall. The new ECO stage routed
those nets again twice and left 2 (51 minutes). These are the router's own spacing to an
obstruction over empty die, not metal against metal, and sign-off's routing check is the judge.
A keep-off strip for cells along the notch's walls is the fix for the next run.

Sign-off
========

The whole run (excerpt in ``r12_signoff_comber_ppe.txt``) started with no top row in the pending
list. Its misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -52.1 ps at SS in ``func``, 23 endpoints, all channel inputs of the slices
     - r10's views; r13's views give these pins 24 to 190 ps less setup time
   * - electrical
     - 19 pins over 0.32 ns at SS, worst 0.356 ns at a hold buffer's input
     - long wires after hold repair; no repair on the extracted top yet
   * - ir
     - 3.44% on VDD and 3.32% on VSS, worst inside u_slice0
     - bumps every 43.2 um; the specification allows 3% on VDD and the locked limit 2%
   * - routing
     - 1 M2 spacing violation, net9626 against the notch's obstruction
     - the one the ECO left (its own count was 2)
   * - drc
     - 212 M6.W.2 and 210 M7.W.2 markers (maximum width 0.64 um), in 259 of 1,292 windows
     - by their places, the pads of the supply via stacks, as wide as the 1.6 um M8 and M9 straps
   * - levels
     - the slice's run of r10 failed
     - r13's slice fails only slew
   * - record
     - no top row in ``signoff.csv``
     - the top is recorded once routed against r13's slice
   * - structure, crossings, gatesim
     - 11 unread inputs; the clk to pclk handshake, the resets and the scan inputs had no entry;
       every gate-level test stopped at the first edge on a slice assertion
     - mended since: the ports are reserved or ignored by the interface specification and listed
       under ``[[allow]]``, the crossings are listed from the run's drafts, and the bench holds
       assertions off for the first two edges, because the slices' registered reset starts at
       random there. A run of these three checks alone on this layout then passed.

LVS, equivalence, clocks, hold, the constraint checks, power and the bench pass.

The top's own checks on this layout pass: outline, notch, channel (8.64 um), slice and sensor
places, keep-out, no wire below M5 over the sensor, pin sides, layers, SLVT 4.0% of 31,089
cells. The R10 band is met: M5 takes 33.7% of the tracks across the spine and 39.9% across the
keep-out, M7 11.9% and 17.0% (``make checks-sensor-band``, which fails on a copy with the keep-out
filled). The scan shift simulation passes through every chain of the routed top and slices
(3,220 shift cycles). Register clock skew at SS is 186.4 ps from the slice pins (185.6 to 199.2 ps
once extracted, against 1 ps estimated at the tree) to the spine's latest register.

Flat timing
===========

``make flat-timing`` read both levels' final netlists and the sign-off runs' parasitics (the
slice of r10 once for each copy), in ``func`` and ``shift`` at SS and FF (excerpt in
``r12_flat_timing.txt``)::

    mode   corner check        WNS          TNS  failing    worst slice copy  boundary     spine
    func   SS     setup      -31.7       -578.4       76     -31.7 u_slice3      -15.1       9.0
    func   FF     hold        -1.3         -1.3        1       5.0 u_slice0       -1.3       2.6

Setup inside the slices is r10's own miss, which r13 closes. Across the boundary flat timing is
35 ps better on setup than the views (-15.1 against -50.5 ps), and 7.9 ps worse on hold: the
views showed +6.6 ps where ``ch3_rdata[242]`` into ``u_slice3`` misses by 1.3 ps at FF. The
channel inputs need more hold margin inside the slice than its own 10 ps repair margin left.
