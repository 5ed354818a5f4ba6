==========================================================================
r23: the top's tree balances on the slices' mean register
==========================================================================

Run r23 reruns the top from its tree stage against r18's slice, with the tree balanced on the
slice's mean register arrival. It then gives both levels one ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on the same build folder. That run read **SIGNOFF PASS** at both levels,
and every project script passed (``r23_make_signoff.txt``, ``r23_flat_timing.txt``). The top's
flow stages ran at commit 72869d1, and ``make signoff`` ran at commit 5079991.

Cause
-----

Flat timing on r22 missed hold at SS by 7.4 ps at 18 of the host port's write-data input
registers, where the views read +28.0 ps. The top's tree lined the slice's latest register
(``max_clock_tree_path``, 333.1 ps at SS) up with the spine's mean. The slice's port budgets,
and the flat run's die-port budgets, count from the mean register instead. A new clock view of
the slice (``ppe_slice_ss.clock``, written by the views stage from the routed slice) gives that
mean as 282.6 ps, so the slices' registers came about 50 ps before the spine's. In flat timing
the slices hold 85% of the registers and pull the reference early, which the host port's input
hold paid. The same offset cost the top's setup on every die port into a slice (r22's worst,
+12.8 ps at ``ch1_wdata_ready``).

Change
------

The tree stage reads the mean from the slice's clock view instead of ``max_clock_tree_path``
(``flow/comber_ppe/cts.tcl``). The clock figures join the hand-off views, and the
specification's Clocking section derives the clock budgets that ``make checks-slice`` and
``make checks-top`` now hold.

::

   r22 clock tree: spine registers 317.3 ps, slice pins 219.9/219.3/219.8/219.2 ps, slice insertion 333.1 ps, slices lag by 235.4 ps
   r23 clock tree: spine registers 317.3 ps, slice pins 219.9/219.3/219.8/219.2 ps, slice registers' mean 282.6 ps behind the pin, slices lag by 184.8 ps
   r23 clock tree: spine registers 488.3 ps, slice pins 208.2/207.5/208.1/207.4 ps, slice registers' mean 282.6 ps behind the pin, slices lag by 2.1 ps

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r22
     - r23
   * - flat hold at SS, ``func`` and ``shift``
     - -7.4 ps, 18 endpoints failing
     - +16.9 ps
   * - flat hold at FF, ``func`` / ``shift``
     - +1.9 / +1.5 ps
     - +2.5 / +2.5 ps
   * - flat setup at SS (inside a slice) / FF
     - +5.8 / +197.4 ps
     - +5.8 / +200.0 ps
   * - top setup at SS, sign-off
     - +12.8 ps (die port into a slice)
     - +49.7 ps (die port into a slice)
   * - top setup, die ports into slices / slices to die ports
     - +12.8 / +98.0 ps
     - +49.7 / +56.0 ps
   * - top hold at FF, sign-off
     - +6.5 ps
     - +6.4 ps
   * - top hold at the slices' pins at FF, from the die ports / from the spine
     - +34.4 / +65.9 ps
     - +24.9 / +41.8 ps
   * - hold buffers in the top
     - 1,756
     - 2,129 (511 of them on the channel read-data inputs)
   * - port skew at SS / clock slew at TT
     - 42.2 / 53.9 ps
     - 42.8 / 55.5 ps
   * - series delay ahead of the spine's tree
     - 10 buffers, 230 ps
     - 8 buffers, 186 ps
   * - spine registers (``make checks-top``)
     - 494.3 to 577.2 ps, mean 537.3 ps
     - 452.2 to 536.4 ps, mean 495.1 ps
   * - each slice's registers' mean against the spine's
     - -42.8 to -55.2 ps (fails the 14 ps budget)
     - -3.0 to -13.9 ps
   * - static drop on VDD / power at TT
     - 1.749% / 192.1 mW
     - 1.749% / 192.1 mW

The spine's registers now come 42 ps earlier, so the die ports into the slices gained setup
and the slices' outputs to the die ports gave it up. The realignment also took hold margin from
the die's channel inputs into the slices at FF, where the repair added 511 buffers. The spine's
inputs from the slices gained hold and needed 140 fewer buffers.

The budgets for the balance (14 ps) were derived before r23 was routed. ``u_slice1`` comes in
0.1 ps inside its budget. The tree stage balances on the placement's estimate. Routing made
the spine's mean 6.8 ps later than that estimate, and spread the slice pins from 207.4 to 208.2
ps at placement to 198.6 to 209.5 ps. The lower pair got faster and the upper pair slower, so the
mirror-image branches are no longer equal. No margin for this was set in the tree stage.

Tree depth
----------

The spine's registers sit 495 ps behind the clock port on the mean. Most of that depth is what
the slices need. The slice branch reaches the pins at about 204 ps, through three BUFx12 over
about 170 µm of M5, and the slice's own tree adds its mean of 282.6 ps. That makes about 487 ps,
which the spine must match. The spine's own tree, from its root buffer to its registers, is 271
ps deep on the mean. Of that, the clock gates' subtrees take 124.5 ps below the gate. The series
delay ahead of the tree (186 ps in 8 buffers) makes up the rest. The intended offsets add no
depth to the mean. Port-register gates are moved up the tree so their registers come up to
20 ps early, and the sensor's gate is 30 ps ahead. Imbalance is the spine's own spread, 42.9 ps
before the mean and 41.3 ps after it (skew 84.2 ps). The latest registers are the register file's
base words, behind their gates, and the earliest is a pair stage's configuration register. A
faster slice branch would take depth off both trees at once, because the series delay only
pads the spine to the slices. That has not been tried. Figures come from an STA session on
r23's final database at SS, with derates, counting the mean of early and late arrival.

Stages
------

Elapsed times of the top's stages in r23, at 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - cts
     - 1 min 17 s
     - before repair setup +48.4 ps, hold -46.2 ps; 2,025 hold buffers (r22: 1,617)
   * - groute, sensor_hold
     - 4 min 3 s, under 1 min
     - no overflow; setup +42.6 ps; 88 and 16 hold buffers
   * - droute
     - 10 min 33 s
     - 0 violations
   * - eco
     - 12 min 36 s
     - routed, before repair +42.8 ps and +7.4 ps; 13 nets changed, 0 violations
   * - eco2
     - 51 s
     - +50.5 ps setup, +6.4 ps hold
   * - eco_slew, eco_slew2
     - 10 min 6 s, 56 s
     - 8 pins over, 16 nets changed, 0 violations; 0 pins over after
   * - finish, gds
     - 28 s, 22 s
     - setup +49.7 ps, hold +25.4 ps at SS; 4,406 of 104,027 cells in SLVT (4.2%)

``make signoff`` took 49 min 59 s in all. The slice's stages were up to date from r18 and its
sign-off took about 18 min, the top's sign-off about 20 min, and the checks, scan shift
simulations and flat timing about 12 min. Earlier in this session the slice's ECO stages ran
again in the main build folder (22 min), because the procedure files that their stamps hash had
changed after r18. Their databases came out as r18's, and the finish stage stayed up to date.

Sign-off and checks
-------------------

::

   SIGNOFF PASS ppe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS comber_ppe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check_floorplan: 0 failed, 0 open, 1 not judged      (slice; the chains are judged by the scan simulation)
   check_clocks: 0 failed, 0 open, 0 not judged         (slice, skew 90.3 ps, window 46.3 ps)
   check_top_floorplan: 0 failed, 0 open, 0 not judged
   check_clocks: 0 failed, 0 open, 0 not judged         (top)
   check_slice_orientation: 0 failed, 0 open, 0 not judged
   SCAN PASS                                            (slice and top)
   flat_timing: 0 failed

The sensor band reads M5 34.4% and 40.0%, M7 11.5% and 16.6%. Both levels meet the new outline
goals (25,395.8 and 125,829.4 µm²). The clock checks were each seen to fail on bad inputs. For
skew and window, every buffer between the latest register and its clock gate was swapped for
RVT (slice 129.2 ps of skew, top 100.4 ps). For insertion, every buffer of the tree was
swapped. r22's top fails the balance items by 43 to 55 ps. ``make checks-faults`` on r23's databases, after
the sign-off, printed ``faults: 18 shown, 0 not shown``, the two clock faults of each level among them. Flat timing's new verdict failed on
r22's sessions (``flat_timing: 2 failed``).

Not checked
-----------

The DRC deck ran on the windows that each sign-off run drew, not on the whole top. The top's
views give ``min_clock_tree_path`` and ``max_clock_tree_path`` of 182.2 and 194.8 ps at SS.
These stop at the slices' clock pins, which are macro pins in the top's timing, so they are not
the registers' insertion delay (integration notes, Budgets).
