=========================
Comber-PPE design review
=========================

*Comber-PPE architecture* was reviewed against the requirements before design work started,
by working concrete cases through it: area and pin counts against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and the design's own
hazards. Every finding below came with a failing case, and every one was fixed in the plan. A
second review of the corrected ordering rules and of the reset sequence, partly by model
checking, found S1 to S6. The plan for release 1.2's clock trees was reviewed too, and its
findings J1 to J5 are given after the second review.

Tests are named as the testbench runs them (``tb/comber_ppe_tb.sv``, ``+test=`` name, then the
case label that the run prints). Model runs are the targets of ``make model``, described in the
specification's section on models. Layout figures name their run in the table of runs.

The bench results come from the sign-off command's ``bench``, ``coverage`` and ``mutants``
checks on the RTL as it stands. At the top (``signoff run signoff/comber_ppe.toml --only
lock,design,bench,coverage``) all twelve runs pass, 16 of 16 bench items, and coverage passes 5
of 5 items. The slice's configuration runs the same bench with the slice as the four
``u_sliceN`` and passes the twelve runs too. Figures below are from the latest top-level bench
run. Both models pass with the rules as built, and each run with an old rule fails with its
counterexample. Coverage and the mutant survivors are given at the end.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 22 24 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Alternating WRITEs and raw READs on one slice, one line every two cycles each way, need
       four line accesses every two cycles from a single-port line buffer pair that gives
       two, so the slice runs at half rate.
     - high
     - The stores are split by direction. The decoder window takes all read data and the line
       buffer only lines bound for the channel, each as two banks of beats.
     - ``+test=slice_rate``: "slice rate: alternating WRITE and raw READ", "slice rate: WRITE
       and compressed READ"; ``+test=workload``: "workload: steady window"; the SRAM wrappers
       assert one access a cycle in every run
     - pass; slice 2 moves 0.823 lines a cycle raw and 0.825 compressed (bench floor 0.476)
   * - R2
     - READ Q misses on index 7 while WRITE P, one cycle behind, has already read tag P.
       After the fill the WRITE still counts as a hit and sets its bit on Q's vector. A
       second request to Q behind the miss fills Q again over the first one's update.
     - high
     - A miss squashes the younger lookups and replays them after the fill.
     - ``+test=miss``: "miss: R2 WRITE to the victim page behind a miss", "miss: R2 second
       request to the missing page" (data, and one fill per page); model run ``pipeline``
     - pass; model passes
   * - R3
     - A stream of READ_PROMOTEs to different pages holds a table entry each for a DRAM round
       trip; at 50 cycles the 16 entries allow 0.28 requests a cycle.
     - high
     - The table holds only decided updates. The promotion keeps its copy in the line buffer
       and commits through the lookup again, or is dropped.
     - ``+test=promote``: "promote: promotion stream against a slow memory" (read latency 48,
       fails unless more than 16 record reads are at the channel at once), "promote: WRITE
       between a promotion's read and its commit"
     - pass; 19 record reads at once, 0.332 lines a cycle
   * - R4
     - Page P's entry holds bit 3 and drains at the edge where a WRITE merges bit 5. The drain
       writes the old vector and frees the entry, and bit 5 is lost.
     - high
     - A merge after the drained vector was taken makes the entry drain again.
     - ``+test=table``: "table: merge at every offset from a drain" (gaps 1 to 9, 0 to 3
       lookups between); model run ``pipeline``
     - pass; model passes
   * - R5
     - 13 entries that cannot drain, then three WRITEs to new pages on consecutive cycles.
       Intake is decided before allocation, so the third finds no entry.
     - high
     - A WRITE or commit is issued only if the entries in use and the writers in flight stay
       below 16.
     - ``+test=table``: "table: full table, merge and drain" (six rounds of WRITEs to 24
       resident pages of slice 1, each with a READ behind it, merges into pages already in
       the table, then a READ of every written line), replayed from the channel commands;
       "table: 14 + 3 burst and its neighbours" (13 to 16 WRITEs, then 3); the table's
       assertion that every allocation finds an entry; model runs ``pipeline_full_table``
       and ``pipeline_no_intake_stop``
     - pass; every round reaches 16 entries, 30 cycles of intake stop and 5 merges at an
       occupancy of 16 in all (``bench_table_entries_peak``, ``bench_table_stop_cycles``,
       ``bench_table_full_merges``); model passes, and fails without the rule ("no free
       pending-update entry")
   * - R6
     - At one line every two cycles each way per slice, a 50/50 mix reads the single-port tag
       and vector SRAMs every cycle, so the table never drains and the slice falls to two
       thirds of that rate.
     - high
     - A slice sustains one line every two cycles in total; the host port's rate each way is
       carried by four slices. Drains use cycles with no lookup.
     - ``+test=slice_rate`` (all cases); ``+test=workload``: "workload: steady window" (goals
       ``bench_read_bytes_per_cycle`` and ``bench_write_bytes_per_cycle`` at least 30.5)
     - pass; 32.0 B a cycle read and 32.0 written, hit latency 7 cycles
   * - R7
     - The tag SRAM keeps random contents through a reset, so an entry can look valid and
       dirty: a hit returns garbage, a write-back overwrites another page's metadata, and in a
       four-state run the first command is unknown.
     - high
     - Each slice writes all 256 tags invalid before its first credit. A reset drops cached
       vectors, so software flushes first.
     - the four-state Icarus run (``make xcheck``) with unknown SRAM contents and an access
       right after reset; ``+test=core_reset``: "core reset: APB access in the first cycle
       after the reset", "core reset: after a flush"; gate-level runs from random memory
     - four-state run passes (2,306 samples, no unknown control output) and fails on a copy
       with ``throttle`` undriven; bench passes; gate-level not yet run (no final netlist)
   * - R8
     - The transaction layer holds request credits, a read line is half returned, or a write
       line half sent when ``rst_n`` falls. Afterwards the layer has too many credits, the
       next read gets old data, or the next line is completed by the old half.
     - high
     - ``rst_n`` also resets the transaction layer's port logic and the controllers' channel
       logic (integration notes).
     - ``+test=core_reset``: "core reset: random point", "core reset: host write line half
       sent", "core reset: channel write line half sent", "core reset: read line half
       returned", "core reset: channel N outputs from the reset edge" (N = 0 to 3, an 8-cycle
       reset and a one-cycle pulse each), "core reset: read credits held by the engine are
       dropped"; model runs ``messages`` and ``messages_plan_reset``
     - pass, since the change for finding V1; before it the channel cases transferred at edge 2
       of every reset; model passes, and fails without the rule ("request sent while the slice
       is in reset")
   * - R9
     - Page P's entry with bit 5 waits while the flush writes back P and invalidates the
       index. The entry then writes an invalid index, and a later READ refills P without
       bit 5.
     - high
     - The flush stops intake and lets the pipeline and the table empty before it walks the
       indices.
     - ``+test=flush``: "flush: in mid-traffic, round 0" and "round 1" (round 1 starts with
       entries pending, every written line read back); model run ``pipeline``
     - pass; model passes
   * - R10
     - The centre crossing counted M7, which the power grid also used, and left out tags,
       scan and the bases: about 730 signals on 771 tracks at half.
     - medium
     - Top power only on M8 and M9, configuration over a narrow register bus, and the crossing
       counted bit by bit: about 660 signals on 1,276 tracks at half.
     - global route of the top: no overflow, under half the M5 and M7 tracks in the sensor
       band (a trial global route, not yet a stage of the flow)
     - r07: 656 nets cross the band, on 33.0% of the M5 and 6.6% of the M7 tracks across the
       spine, with no overflow in the band; the route overflows by 26,783 beside the notch
       (open, see the specification's floorplan)
   * - R11
     - A 143 µm slice is 529.6 rows high, so the upper slices' pins land up to 40 nm off the
       top's M4 and M6 tracks.
     - medium
     - Heights and vertical offsets are multiples of 8.64 µm, widths of 0.432 µm.
     - top floorplan check in CI (``scripts/check_top_floorplan.tcl``, ``make
       floorplan-check``): every slice pin on a top track; the slice's floorplan check at the
       four placements
     - r07: all 4,856 slice pins on the top's tracks, and the check fails on a slice moved
       by 0.024 µm; r06: no slice pin off the top's tracks at the four placements
   * - R12
     - With credit loops of four to six cycles through the spine, buffering each merge input
       for the full host rate takes 4,000 to 6,000 flops, and the spine grows to 15,500 to
       18,000 cells against 14,000.
     - medium
     - Read data is pulled. The final merge grants a line only against a host read credit
       and fixes its arrival, so the merges hold only pipeline registers.
     - synthesis of the top with the slices as black boxes; ``+test=workload`` and
       ``+test=backpressure``, with the merges' assertion that two beats never meet
     - r03 and r07: 12,861 spine cells against 14,000; bench passes
   * - R13
     - A register divider makes ``sensor_clk`` arrive 100 to 150 ps after ``clk``, so the
       600 ps code launch leaves about 40 ps of setup at SS.
     - low
     - ``sensor_clk`` comes from a clock gate in the core tree, which leaves about 200 ps.
     - sign-off timing of the sensor interface at SS with the slow sensor view;
       ``+test=registers``: "registers: sensor code capture", "registers: one conversion
       every 16 cycles"
     - r07: +245.3 ps at placement, an estimate with ideal clocks; bench passes (a 3-cycle
       reading is converted in 3 of 16 phases); sign-off not yet run

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 22 24 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - After a core reset the slices finish their sweep and the host gets credits while the
       region bases are still zero. The first miss reads metadata from line 0 of the channel
       and a later write-back writes there.
     - high
     - ``CTRL.ENABLE`` withholds the host's credits. Software writes the bases, then sets it.
     - ``+test=core_reset``: "core reset: requests before the bases are loaded" (no credit
       and no command for sweep + 300 cycles); model run ``messages_plan_enable``
     - pass; model fails with the old rule ("channel command issued before the region bases
       were loaded") and passes with the fix
   * - S2
     - A WRITE to page A line 3 is pending when READ B, on A's index, reads the SRAMs. A's
       entry drains in the next cycle while B misses, and the miss, deciding from its own
       read that A is clean, fills B without a write-back. A's bit 3 is lost.
     - high
     - On every miss the whole table drains first, then the index is read again and the
       write-back decided from that read.
     - ``+test=miss``: "miss: victim with a pending update draining" (gaps 1 to 11, a fast
       channel on odd gaps); ``+test=table``: "table: miss behind a WRITE burst, fast
       channel"; model run ``pipeline_plan_miss``
     - pass; model fails with the old rule ("flush done with a stale metadata line") and
       passes with the fix
   * - S3
     - 32 promotion copies wait for their commits and the next READ_PROMOTE of a compressed
       line waits for a slot in the command stage. The commits need that stage, so the slice
       stops for good.
     - high
     - A request is issued only once its promotion slot and window sectors are reserved, and
       commits may be issued while it waits.
     - ``+test=promote``: "promote: 64 promotion hits, a miss, then a WRITE", "promote:
       promotion stream against a slow memory"; the bench's watchdog; model run
       ``pipeline_plan_reserve``
     - pass; model deadlocks with the old rule and passes with the fix
   * - S4
     - A WRITE that read the SRAMs before its page's entry drained merges into the entry in
       the cycle the entry is freed, since it has already passed the check. Its bit is lost.
     - high
     - An entry is freed only after every lookup that read before its drain has written its
       own update, and not in a cycle with a merge. A merge after the drained vector was taken
       makes it drain again.
     - ``+test=table``: "table: merge at every offset from a drain"; model run
       ``pipeline_plan_free``
     - pass; model fails with the old rule ("stale vector at a lookup") and passes with the
       fix
   * - S5
     - FLUSH_DONE rises while a metadata write-back still waits for ``chN_cmd_ready``, or a
       promotion's record read is outstanding. A core reset right after drops the write-back,
       and the page reads old data.
     - high
     - The walk starts only when no promotion is outstanding, and done is set only after the
       channel has accepted every write command and its data.
     - ``+test=flush``: "flush: WRITE queued while ch0_cmd_ready is low" (then a core reset
       and a read), "flush: WRITE data held back by ch1_wdata_ready", "flush: metadata
       write-back held at the channel", "flush: READ_PROMOTE outstanding at a slow channel",
       "flush: WRITE and READ_PROMOTE queued behind cmd_ready"; model runs
       ``pipeline_plan_flush`` and ``messages_plan_flush``
     - pass; models fail with the old rule ("flush done while a promotion is outstanding",
       "read returned stale data") and pass with the fix
   * - S6
     - The transaction layer's port logic leaves reset a few cycles before the engine's grant
       counter and sends a read credit, which the counter drops. With a one-line read buffer
       host and engine then wait for each other.
     - high
     - The host sends no read credit after a reset until it has received the engine's first
       request credit.
     - ``+test=core_reset``: "core reset: host leaves reset before the engine, one read
       credit", "core reset: host leaves reset after the engine, one read credit"; model run
       ``messages_plan_read_credit``
     - pass; model deadlocks with the old rule and passes with the fix

Review of the clock-tree plan
=============================

The plan for release 1.2, which shortens both levels' clock trees without touching the RTL, was
reviewed before the work began. It found J1 to J5. Runs are those of the table of runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 14 18

   * - ID
     - Finding
     - Severity
     - Fix
     - Closed by
     - Result
   * - J1
     - Chip integration balances its clock on the engine's register arrivals from the
       integration notes. A shorter tree moves them, and the notes would still give 1.1's.
     - high
     - The slice budget table and the ``clk`` table are rewritten from the release run's checks
       at SS and FF, with an FF session on the final top, and the release record gives the
       change in insertion delay.
     - release run of 1.2
     - open: 1.2 is not yet released
   * - J2
     - SLVT in the top's tree would leave ``eco_vt`` nothing to swap toward when it closes the
       routed top's window and balance.
     - medium
     - The top's tree, series and slice-branch buffers stay LVT at the tree stage. The slice
       branch is shortened by buffer size and layers (BUFx12f, M7 and M6) instead.
     - r33, r34
     - open: neither run signed off. In both the branch stayed LVT at the tree stage, and the
       slice pins came 141 ps after the port in r33 and 140.5 ps in r34 (tree stage's
       estimate, r31: about 210 ps). r34's Vt stage still had range: its trims took
       ``slice_clock_port`` and three spine leaves to SLVT
   * - J3
     - The margin targets cannot come from a shorter tree alone, since the repair rounds stop at
       5 ps of setup and 3 to 5 ps of hold and ``eco_vt`` keeps any swap above zero.
     - high
     - With ``CLOCK_TREE=1.2`` setup is repaired to 16 ps, hold to 12 ps (13 ps in the slice's
       routed hold round), and ``eco_vt`` keeps a swap only while setup at SS and hold at FF
       stay above +10 ps.
     - r33, r34
     - open: neither run signed off. r34's slice sign-off read setup +17.8 ps at SS and hold
       +10.8 ps at FF (r31: +2.0 and +3.8); its top's Vt stage ended at +38.1 ps and +10.9 ps on
       the flow's extraction. The top's ECO round keeps the setup margin since commit 12e4489
   * - J4
     - A release run on a commit whose default still builds 1.1 would sign off the old trees.
     - high
     - The new trees enter behind ``CLOCK_TREE``. With the default the tree stage of each level
       rebuilt r31's database byte for byte (r32), and the later changes act only with 1.2 or
       where a stage of 1.1 would have stopped. A proving run with the setting comes first,
       then the commit that changes the default, and the release run on that commit.
     - r33, r34, then the release run of 1.2
     - open: r34 ran on 721bcfa, the commit that makes 1.2 the default, to be both the proving
       run and the release run; it did not sign off, so that commit stays off main and main's
       default stays 1.1
   * - J5
     - The spine's mean follows the slice pins' arrival plus the slice's mean, so a faster slice
       alone does not shorten the spine's tree.
     - medium
     - Both are shortened: the slice's own tree and the slices' branch at the top. The series
       buffers follow from the tree stage's balance.
     - r33, r34
     - open: in r33's top's first pass, with its slice's clock view (223.2 ps), the series buffers
       fall from 8 to 3 and the spine's mean to 362.9 ps on the tree stage's estimate
       (r31: 486.5 ps at sign-off). In r34, with 227.7 ps, three series buffers again, and the
       spine's mean 360.3 ps in the routed top's Vt stage; not yet signed off

Findings from verification
==========================

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 22 24 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - V1
     - A channel's write data and commands wait, then its readies return at the edge before
       ``rst_n`` falls, and the controller's channel logic runs for one edge into the reset.
       The slice's boundary register takes the reset at edge 1, but its channel registers load
       normally at edge 1 and clear only at edge 2, so ``chN_cmd_valid``, ``chN_wdata_valid``
       and ``chN_rdata_ready`` are still high at edge 2 and a command, a write beat and a read
       beat are transferred while the slice is in reset.
     - medium
     - Each of the three outputs is now its register gated by the slice's boundary reset
       register, so it is low from the cycle that edge 1 starts, and the slice's logic resets
       from a second register one edge later (*Comber-PPE specification*, changes since the
       freeze). A change that cleared the three registers from ``rst_n`` at edge 1 also passed
       every run in a scratch build. It was not taken, because those registers would then
       sample the reset's asynchronous assertion beside the boundary register, and a fall
       close to an edge could reach them one edge apart, which brings the transfer back.
       Gating with the single reset register that also drives the logic missed the channel
       budget by 54.6 ps in the slice's global route, behind its buffer tree.
     - ``+test=core_reset``: "core reset: channel N outputs from the reset edge", and the port
       monitor in every run
     - pass at all four channels, for the 8-cycle reset and the one-cycle pulse alike
       (``make bench``, RTL); fails before the change
   * - V2
     - Software follows the flush procedure (traffic stopped, every request credit back, then
       FLUSH) while eight WRITEs still wait in slice 1's ingress queue behind misses to a slow
       channel. The slice stops its queue at the command and walks without them, so
       FLUSH_DONE rises with their lines not in DRAM, and a core reset then drops them.
     - high
     - The spine holds the flush command until every request that the host port took before
       the FLUSH write has retired at its slice and every WRITE line has left the router, and
       holds later requests until the flush ends (*Comber-PPE specification*, Flush)
     - ``+test=flush +then=flush_queued``
     - pass (``signoff run --only design,bench``, RTL); fails on release 1.1 with
       "FLUSH_DONE read 1 with 10 of the 12 WRITEs taken before the FLUSH write not in DRAM"
   * - V3
     - ``CTRL.ENABLE`` is cleared while eight WRITEs are owed their lines. No write-line credit
       comes back, so four lines can never be sent, and a FLUSH written next never ends.
     - high
     - Write-line credits wait for ENABLE only until the engine is first enabled after reset
       (*Comber-PPE interface specification*, Credits)
     - ``+test=registers +then=enable_owed``
     - pass (RTL); fails on release 1.1 with "4 of 8 write lines unsent 1000 cycles after
       their WRITEs" and "FLUSH_DONE not set 2500 cycles after the flush started"

The run's first error reads ``transferred at edge 2 of a core reset (rst_n 0), after the
slices' reset asserted at edge 1: channel 0: command write beat read beat; channel 1: command;
channel 2: write beat read beat``. A probe on ``u_slice0``, outside the bench, shows at that edge
the slice's reset register high and ``ch_cmd_valid``, ``ch_wdata_valid`` and ``ch_rdata_ready``
high with both readies and ``ch_rdata_valid``. With the testbench's default controller, whose
readies and ``rdata_valid`` fall at edge 1, no transfer happens, which is why no earlier run
saw it. The interface specification now gives the outputs edge by edge and what the controller
may rely on.

Resets
======

Each reset alone is applied in mid-traffic, and the first access after it ends is checked.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Reset
     - Run and case
     - First access after it ends
   * - ``rst_n`` alone
     - ``+test=core_reset``: "core reset: random point", "host write line half sent", "channel
       write line half sent", "read line half returned" (traffic on all four slices,
       ``presetn`` high)
     - APB write of the bases in the first ``pclk`` cycle, and a host request in the cycle
       after the first ``host_req_credit``; the run fails otherwise, and on a copy of the bench
       that starts either a cycle late
   * - ``rst_n`` alone, one-cycle pulse
     - ``+test=core_reset``: "one-cycle pulse while lines are returned, point 0" to "3"
     - APB write in the first ``pclk`` cycles after it, not checked to the cycle
   * - ``presetn`` alone
     - ``+test=apb_reset``: "presetn 0 pclk edges into a write" to "3" (host traffic running,
       ``rst_n`` high)
     - APB read whose setup phase is in the first ``pclk`` cycle after ``presetn`` rises,
       checked to the cycle at its start and held to six ``pclk`` cycles in all; host traffic
       checked against the reference throughout

Full table
==========

The bench sees the table only through the channel. In "table: full table, merge and drain"
every request is a hit that gives one command and ``ch1_cmd_ready`` stays high, so each lookup
is issued exactly 3 edges before its command is launched (stage A ends at edge 4, ``ch_cmd`` is
launched at edge 7). The READs of the written lines at the end of a round follow one every two
cycles, the host port's read rate, so that no READ waits for one of the 32 read descriptors,
which the replay does not model. The bench then replays the table edge by edge with the rules
of the specification's pending-update table: a WRITE's update enters the table 2 edges after its
issue, a cycle with no lookup drains the lowest pending entry, a drained entry is freed one edge
later unless a merge arrives, and an allocation takes the lowest free entry. It also keeps the
RTL's registered occupancy count (rule 5), and a request reaches the slice 2 edges after its
``host_req_credit`` is launched. The replay fails the run if an update would find all 16
entries in use, if a WRITE is issued with the count at 16, if a request waits at the slice
while the count is below 16 or the request is not a WRITE, if a round stays below 16 entries,
or if the table has not drained 40 cycles after the last read. In all six rounds every cycle in
which a request waits is one of intake stop, so the replay follows the table exactly.

We checked the replay once against the RTL's own entry bits, through a probe that is not part
of the bench: the two agree at all 845 edges of the six rounds. The replay fails on a copy of the
RTL whose intake stop is left out ("finds all 16 entries in use", with wrong read data as
well), on a copy with seed-2 mutant 21 (below, "waited ... with the occupancy count at 15"), and
on a copy of the case with 12 WRITE pages a round ("held at most 10 entries"). The
same probe read at most 7 entries in "table: 14 + 3 burst and its neighbours" and 11 in "table:
merge beside a drain, table part full". The sustained runs of ``+test=slice_rate`` fill the
table too, but nothing there checks it.

Other seeds
===========

Sign-off runs each test at the seed that its name gives. We also ran all twelve tests at
``+seed=1`` to ``120``, and ``+test=core_reset`` and ``+test=apb_reset`` up to ``300``, with the
bench built as the sign-off command builds it. Every run passes. Before the changes below, 52
of the 480 runs at seeds 1 to 40 failed, and every failure was in the bench's stimulus or its
monitor. No run showed the RTL breaking the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run and case
     - Failure and cause
     - Change
   * - ``+test=core_reset``: "core reset: random point" (seeds 3 and 64)
     - At seed 3, "the first APB access after rst_n rose started in pclk cycle 53". A reset of
       5 to 8 ``clk`` cycles fell and rose between two ``pclk`` edges, so the monitor's count
       of ``pclk`` edges ran on from the previous reset. Seed 64 then also showed a ``pclk``
       edge in the very picosecond of the rise, which the monitor counted after the rise and
       the APB master before it.
     - A fall of ``rst_n`` or ``presetn`` restarts its count at once, and the edges are
       counted by the thread that raises ``pclk``. The access is then in the first ``pclk``
       cycle at every seed that we ran.
   * - ``+test=core_reset``: "channel N outputs from the reset edge" (seeds 12, 17, 18, 30, 33
       and 36)
     - At seed 12, "test error: before the reset channel 2 has a command waiting 0". The slice
       was idle with every reservation free, and under random traffic its next request came
       just after the 12 cycles for which the case held ``chN_cmd_ready``.
     - ``chN_cmd_ready`` is held until a command waits, up to 400 cycles. The checks from
       edge 2 of the reset are unchanged.
   * - ``+test=decompress``: "decompress: every line of every page" (18 seeds)
     - At seed 7, "test error: no record of encoding class 2 was read from a page of slot code
       15". Each slot code has one page of random records, which could miss a class.
     - Lines 0 to 7 of each of those pages hold one record of every class that fits the slot
       and stay compressed.
   * - ``+test=table``: "table: full table, merge and drain" (27 seeds)
     - At seed 1, "request 82 (op 0, page 3fda6c3d86) waited at edge 23908 with the occupancy
       count at 12". The READs at the end of a round went back to back and took all 32 read
       descriptors, a wait that the specification's reservation rule gives and the replay
       leaves out.
     - Those READs follow one every two cycles. The replay's checks are unchanged.

With these changes the twelve runs and coverage still pass at both levels, with coverage
unchanged (892 of 892 lines and 483 of 483 branches at the slice, 1,191 and 580 at the top).
The four mutant draws keep their verdicts: at the top 30 of 30 and 20 of 20 in the default draw
and 30 of 30 and 18 of 20 (survivors 93 and 99) at seed 2, and at the slice 30 of 30 and 19 of
20 (survivor 104) and 27 of 30 (survivors 3, 7 and 14) and 19 of 20 (survivor 96). Seed-2 slice
mutant 21 is still caught by "table: full table, merge and drain".

Coverage
========

Coverage is the sign-off command's ``coverage`` check over all twelve runs at both levels, and
CI runs it in ``make bench``. Its bar is 90% of the RTL's lines and of its branches, the
command's own, which neither limits file raises. The four slice instances count as one. The
runs on the RTL with the flush and write-line credit repairs (``--only design,bench,coverage
-j 4`` on f7b44d8) give these figures.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Lines
     - Branches
   * - slice
     - 892 of 892 (100%)
     - 482 of 483 (99.8%)
   * - top
     - 1,227 of 1,227 (100%)
     - 588 of 589 (99.8%)

The branch missed at both levels is the flush's wait for the table (``ppe_index_ctrl.sv`` line
137, ``S_FLUSH_DRAIN`` while an entry is still in use). Since the spine sends the flush command
only once every request has retired at its slice, the table drains in the cycles between the
last retirement and the command, and no run now reaches the arm. The case "flush: entries still
pending when the pipeline is empty", which was written to reach it, still passes, because its
replay of the table counts the entries in use at the edge after the pipeline empties (7 in its
own run), which was the earliest edge of the walk before the repairs and now comes before the
command. This is a weakness of that case, not a result: it no longer shows that the walk waits
for the table. Before the repairs
every line and branch was covered (the figures below).

The earlier runs (``build/tbwork/cov-slice-before`` and ``build/tbwork/cov-top-before``) gave
878 of 881 lines and 478 of 481 branches at the slice, and 1,177 of 1,180 lines and 575 of 578
branches at the top. The point that they also missed is the third arm of the compressed page
address's upper bits (``rtl/slice/ppe_lookup.sv`` line 323), taken when the compressed base
plus page × 72 carries twice past bit 42. Slice 3's compressed base now sits just under 2^42.
In ``+test=decompress`` the case "decompress: highest pages, compressed address carries twice"
adds the two highest local pages of slice 3, and "decompress: every line of every page" then
reads all their lines.

The flush's wait for the table (``rtl/slice/ppe_index_ctrl.sv`` line 137, ``S_FLUSH_DRAIN``
while an entry is still in use) was reached only when a flush happened to land on a slice with
entries pending. In ``+test=flush`` the case "flush: entries still pending when the pipeline is
empty" now reaches it on purpose. A stream of WRITEs to 12 resident pages of slice 2, each with
a READ behind it, is running when FLUSH is written, so most pages have pending entries when
intake stops. The pipeline is empty 4 edges after the last lookup, and the table replay counts
the entries still in use at the next edge, when the walk may start. The run fails if there are
none, and it does on a copy of the case whose WRITEs are READs. In its own run the replay
counted 7 entries there. We also built the bench with Verilator's line and branch coverage
outside the sign-off command and ran ``+test=flush`` alone: the arm's branch point counts 9
cycles over the four slices (``BRDA:137,0,1,9``), and 2 before the case was added, both in
"flush: in mid-traffic, round 1".

With the change for finding V1 alone, ``make bench`` (the command's ``--only
lock,design,bench,coverage``) covered 891 of 891 lines and 480 of 481 branches at the slice
and 1,190 of 1,190 lines and 577 of 578 branches at the top. The branch missed there was the
else arm of ``ppe_index_ctrl.sv`` line 127, the metadata fill waiting in ``S_MISS_FILL``, which
earlier runs had reached only by chance timing. ``+test=miss`` now reaches it on purpose at
every slice: "miss: fill waits for a read descriptor" makes four pages resident, holds the
channel's read data, takes all 32 read descriptors with READ hits, and then sends a WRITE to an
unused index, whose fill must wait for a descriptor. Holding ``ch_cmd_ready`` low does not reach
the arm, because a miss returns its own command slot, so a slot is always free in
``S_MISS_FILL``. The case fails if the fill reaches the channel while the descriptors are held,
and checks the count of fills, the order of accesses and the data against the reference model;
in scratch copies, releasing the data early and changing one expected bit each made it fail at
all four slices. With Verilator's branch coverage outside the sign-off command, ``+test=miss``
alone counts 256 cycles in the arm over the four slices (``BRDA:127,0,1``), against 0 without
the case. ``make bench`` then covers 891 of 891 lines and 481 of 481 branches at the slice, and
1,190 of 1,190 lines and 578 of 578 branches at the top.

The two points left cannot be reached from the engine's ports.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - File
     - Line
     - Reason
   * - ``rtl/slice/ppe_index_ctrl.sv``
     - 189, 190
     - The state register has 13 codes in 4 bits and nothing assigns 13 to 15, so the
       ``default`` arm, which sends such a code back to ``S_RUN``, is never taken.
   * - ``rtl/slice/ppe_ingress.sv``
     - 53
     - The host port already takes op 3 as READ, so no slice of this engine receives op 3.
       The slice keeps its own mapping because its port accepts all four codes. The runs send
       op 3 at the host port, where the mapping is covered.

Both are written as ``[[coverage.exclude]]`` entries (module, the line's text and the reason
above) in the two sign-off configurations. The figures above are counted with them.
The entry for line 53 matches the whole line, so it also removes the covered arm of its ``?:``.

Surviving mutants
=================

While finding V1's case failed, the command's ``mutants`` check could not run (it stops with
"with no mutant on, run test=core_reset of comber_ppe_tb does not pass"), so the first rows below
come from the same command, ``signoff run signoff/NAME.toml --only mutants -j 4``, on the tree of
commit 202207d, which holds every new case but the channel reset cases and the first-access
checks. The last two rows are ``make mutants`` on the RTL with the change for V1. The
change adds lines, so the draw numbers some mutants one lower than before. Floors are 85% of 30
mutants and 70% of 20 control mutants.

.. list-table::
   :header-rows: 1
   :widths: 30 14 24 32

   * - Copy and draw
     - Level
     - All modules
     - Control logic
   * - 202207d, default draw
     - slice
     - 30 of 30 (100%)
     - 19 of 20 (95%), survivor 105; 96 set aside by rule and redrawn
   * - 202207d, default draw
     - top
     - 30 of 30 (100%)
     - 20 of 20 (100%)
   * - 202207d, seed 2
     - slice
     - 27 of 30 (90%), survivors 3, 7, 13
     - 19 of 20 (95%), survivor 96
   * - with the change for V1, default draw
     - slice
     - 30 of 30 (100%)
     - 19 of 20 (95%), survivor 104 (105 before the change); 95 set aside by rule and redrawn
   * - with the change for V1, default draw
     - top
     - 30 of 30 (100%)
     - 20 of 20 (100%), 2 others proved equivalent

Before these cases the default draw left slice survivors 8, 19 and 105 and top survivor 9, all on
the slice's write-line credits. Mutants 8, 19 and top 9 return a credit in nearly every cycle, so
the spine's 6-bit count of that slice's credits wraps through zero about once in 64 cycles and
holds a WRITE back for one cycle. ``+test=backpressure``: "back-pressure: WRITE streams, no wait
for a write-line credit" sends 1000 WRITEs to each slice, one every two cycles, and requires every
request credit 2 edges after its request. It catches all three (scratch copies of mutants 8 and
19 gave 15 or 16 late credits in 1000 at every slice).

Mutant 105 (104 with the change for V1; ``ppe_wdata_port.sv`` line 250, line 256 with the
change; ``wd_credit`` not reset) is left, and we hold that no port can show it. ``wd_credit``
then goes on following the slice's credit logic while the slice's registers are reset. Through
the spine's reset these pulses are dropped, except when ``rst_n`` falls and rises between two
clock edges: the synchronizer then releases the spine while the slice's registers are still
reset, for one edge before the change for V1 and for two edges with it, since the slice's logic
now resets from a second register. The spine can then count one credit more for each such edge,
at most 34 for that slice's 32 line slots. It never gains more, because every reset clears the
count. A slice holds at most 17 host lines (8 WRITEs under request credits up to stage C, one
in stage D, 8 write descriptors), and at most three credits are on their way back (the slice's
count drains one a cycle and lines commit one every two cycles, plus the pair stage and the
router register), so the count stays between 12 and 34. It never reaches zero and never wraps
in its 6 bits, so ``has_wd_credit`` is high in every cycle with or without the mutant and no
output differs. The command has not proved it, and no run has counted the extra credits.

For the seed-2 draw, mutant 21 is now caught and the other four stay. Each argument is given in
full.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Argument or test
   * - 21
     - ``ppe_put.sv`` line 96: the drain choice of entry 0 after a drain inverted
     - The earlier argument does not hold. After entry 0 drains, the next drain cycle writes
       entry 0 once more and keeps it held one edge longer, so a full table frees its entry a
       cycle late and the next WRITE waits with room. "table: full table, merge and drain" now
       fails it ("waited ... with the occupancy count at 15"), in a scratch copy and in the
       seed-2 run.
   * - 3
     - ``ppe_window.sv`` line 361: ``read_single_q`` loads in every cycle without a read
     - ``read_go`` comes only from host grants, at least two cycles apart (the slice's grant
       assertion and the spine's grant spacing), so the cycle before every read has no read and
       loads the register. ``line_rd_q`` moves only at a read, so it is the same in that cycle,
       and ``line_single`` at that entry was written at the descriptor's push, a channel round
       trip and a grant earlier, and is written again only after the entry is read and retired.
       The register thus holds the right value in the cycle after the read. It is used only then:
       the entry loads with ``read_valid_q``, and the lanes take ``entry_next`` only with
       ``chunk_next[0]``, which is the same stage of the grant shift register.
   * - 7
     - ``ppe_wdata_port.sv`` line 112: ``flight_valid_q`` not reset
     - The synchronizer holds the core reset for at least two edges, even for a pulse between
       two edges, so the slice's registers are reset at two consecutive edges at least. At the
       first, the descriptor, send and commit positions clear, so ``send_valid`` and ``issue``
       are low and the second loads ``flight_valid_q`` with 0. A stale flight that matches the
       cleared commit position at the second edge only writes the pair's data, whose count and
       valid are reset at that edge. After the reset the flag is 0 in both designs.
   * - 13
     - ``ppe_sram_vec.sv`` line 11: chip enable of the vector SRAM stuck at 1
     - Writes are unchanged, since a write has the enable in both designs. The extra reads in
       idle cycles change only the output register. Its two users read it in the cycle after
       their own read: stage R after the lookup's issue, and ``S_VICTIM`` after ``S_READ``.
       Everything loaded from it in other cycles (``c_vector``, the ahead bit) is used only with
       a valid lookup in C.
   * - 96
     - ``ppe_index_ctrl.sv`` line 262: ``victim_vector`` loads in every state but ``S_VICTIM``
     - From ``S_READ`` until the write-back's descriptor is pushed, lookups are stopped
       (``lookup_enable`` only in ``S_RUN``), the table has nothing pending, so no drain, and the
       index controller touches the SRAMs only in ``S_READ`` and ``S_WRITE``. The vector SRAM's
       output therefore still holds the victim's vector at the end of ``S_WB_ADDR`` and ``S_WB``,
       where the mutant loads it. The metadata line takes ``victim_vector`` in the cycle after
       the write-back command goes (``S_WAIT_FILL``, or ``S_WRITE`` in a flush walk, whose write
       leaves the output at the old word), and it is the victim's vector in both designs.

On the RTL of release 1.1 the seed-2 draw leaves slice survivors 3, 7, 14 and 96 and top
survivors 17, 93 and 99, and the default draw leaves slice survivor 104. Slice mutants 3, 7, 96
and 104 are those argued above, and 14 is mutant 13 (the vector SRAM's enable), one number higher
in this draw. A scratch copy of the bench that logged every output port at every edge gave the
same log with and without each of these eight mutants in all twelve runs, except for mutant 17.
The three top mutants are argued below. None of the other seven can be caught by a test that
holds to the interface specification. Mutant 17 is now caught, since the specification gives the
length of the first APB transfer after ``presetn`` and the bench checks it.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Argument or test
   * - 93
     - ``ppe_window.sv`` line 364, slice 3: ``read_offset_q`` loads in every cycle without a read
     - The argument for 3 holds for every register under that enable. ``read_offset_q`` is used
       only through ``entry_load``, in the cycle after the read, where it holds the entry's
       offset in both designs.
   * - 99
     - ``ppe_sensor_if.sv`` line 69: ``converted_en_q`` inverted
     - The inversion is on the register's output, which its hold path feeds back, so between
       loads the register changes in every cycle. Its only reader is ``new_code``, and only
       with ``check_q``, which is ``gate_open_q`` two edges later. The register loads at the
       first of those edges and changes once more at the second, so ``new_code`` sees the
       enable of the conversion, as in the design. A core reset clears ``check_q`` with it, so
       the value before the first load is never read.
   * - 17
     - ``ppe_reset_sync.sv`` line 10: ``stage_q`` of the APB reset synchronizer stuck at 1
     - Caught. The APB slave then leaves reset at the first ``pclk`` edge after ``presetn``
       rises instead of the second, and its reset is still asserted asynchronously. The only
       difference at a port is the length of a transfer whose setup phase is in the first
       ``pclk`` cycle after ``presetn`` rises, which takes six ``pclk`` cycles in the design and
       five with the mutant. The interface specification now gives the six cycles (First access
       after each reset), and ``+test=apb_reset`` requires them at each of its four points. In
       ``signoff run signoff/comber_ppe.toml --only mutants --seed 2`` on the bench of commit
       27ac7f8, that run fails on the mutant ("the first APB access after presetn rose took 5 pclk
       cycles including the setup phase, expected 6"), and every other mutant of the draw keeps
       its verdict.

Two one-line faults in the spine passed every run of the bench of release 1.1.1. Neither is in
the command's draws above. Each now has a case that fails on it, run on a scratch copy of the
RTL with the fault and the bench built as the command builds it, and that passes on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Case and result
   * - ``ppe_read_grant.sv`` line 56: ``host_credits_q`` not reset
     - The count of host read credits then keeps, through a core reset, the credits that the
       host gave before it, against the interface specification (Credits). ``+test=core_reset``:
       "core reset: read credits held by the engine are dropped" resets the engine while it
       holds all 16 credits of the host's buffer; the host then gives one credit and returns
       each line's credit 60 cycles after the line. With the fault the engine sends lines
       against the old credits, and the run fails ("read line with tag 553 sent without a host
       read credit", eight times).
   * - ``ppe_regs.sv`` line 127: bits [31:30] of a HI base word loaded as 01
     - The HI words' bits [31:30] are unused and read 0 (interface specification, Registers).
       The bases were read back with those bits masked, so the fault showed at no checked bit.
       ``+test=registers``: "registers: region bases read back" now writes 01, 10 and 11 into
       them and compares all 32 bits. With the fault the run fails ("APB read of 104 gave
       57d0ad36, expected 17d0ad36 under mask ffffffff").
