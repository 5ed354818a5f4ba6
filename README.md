# Comber-PPE

Comber-PPE is the sub-page partial promotion engine of a CXL memory expander. It sits between
the CXL transaction layer and four DDR5 memory controllers, looks up a 64-bit valid vector for
every 64 B access, reads raw lines or decompresses base-delta records, and promotes hot lines
into a sparse raw frame. It is built in ASAP7 at 1.06 GHz (0.943 ns) as four hardened slices
(`ppe_slice`, one per channel, mirrored in pairs) around a spine with the host port, read
merges, registers and a thermal sensor macro (`comber_ppe`).

![The whole engine from run r39's GDS with its slice layout merged in, M8 and M9 left out, SRAMs and sensor as outlines (make top-picture-merged)](runs/images/r39_top_merged.png)

Both levels are laid out at full size through detailed routing, fill and GDS.

**Release 1.1.1 is signed off.** Run r39 (`runs/r39_clean_signoff.rst`) ran `make signoff
THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout of 14282de into an empty build folder: the
sign-off command read **SIGNOFF PASS** at both levels (28 groups at the slice, 29 at the top),
and again with `--release` on the same databases (29 and 30 groups), and the project's layout,
clock, crossing, GDS, scan shift and flat timing checks passed, flat timing in both modes.
`signoff/pending` is empty. Release 1.1.1 mends two faults of release 1.1 (the design review's
findings V2 and V3: WRITEs lost when a flush ended, and write-line credits held back with
`CTRL.ENABLE`) and times `scan_en` in shift mode at both levels; Releases lists its changes.

Commit f6288b6 adds two cases to the bench, with no RTL, constraint or flow change: a core reset
while the engine holds unspent host read credits, and the HI base words' unused bits. Run r40
(`runs/r40_bench_signoff.rst`), `make signoff` from a clean checkout of f6288b6 into an empty
build folder, read **SIGNOFF PASS** at both levels with `--record` and `--release`, with the new
cases in the gate-level runs, and the project's checks passed; its figures equal r39's.

![The slice after detailed routing, from r28; the slices of r30, r31, r36, r38 and r39 are byte-identical](runs/images/r28_slice_routed.png)

## Releases

**1.1.1** is run r39's layout, built by `make signoff` from a clean checkout of 14282de and signed
off there with `--record` and `--release`; 14282de's flow is 07a728a's, and its later commits
change documents only. Its RTL is 00c461e's: the spine holds the flush command until every request that the
host port took before the FLUSH write has retired at its slice, and write-line credits wait for
`CTRL.ENABLE` only until the engine is first enabled after a reset; the slices' RTL is 1.1's.
The bench adds `flush_queued` and `enable_owed`, which fail on release 1.1's RTL. Against 1.1 it
changes these constraints and flow steps, each with its reason in `runs/`:

- shift mode times `scan_en` at both levels, where it was held constant (r36);
- the top's placement builds `scan_en` a two-level buffer tree of its own, and the slice's views
  keep `scan_en`'s setup arcs, so the top's sign-off times it into the slices (r36, r37);
- `eco_vt`'s clock trims start each register outside the 38 ps target from its own leaf, and
  run until nothing is left to try (r37, r38);
- the first slew round buffers every input port whose loads lie across the notch (r37, r38).

The slice's routed database and netlist are release 1.1's, byte for byte (its GDS differs in the
write date in its header), and its Liberty views add `scan_en`'s setup arcs; the top was laid
out again. `make handoff` gave the files for chip integration from r39's databases and
sign-off runs (its MANIFEST: `runs/r39_handoff_manifest.txt`).

**1.1** is commit 52a9158, run r31. Its RTL is that of 1.0. Against 1.0 it adds these flow
changes, each with its reason in `runs/`:

- the slice's hold round at SS and FF after the slew stage (r27);
- the top's port-register clock gates aligned on the same mean that the port check uses, buffers
  beside input ports and above the notch, and the placement limits at the notch's west corner
  (r27, r28);
- in the top's tree stage, a leaf net with too much clock slew is split, and the core reset
  synchronizer takes the clock 30 ps ahead of the spine's mean (r29);
- a last timing stage on the routed top, `eco_vt`, trims the clock balance and window and
  repairs setup by Vt swaps only, so that no net is routed after the last repair (r30);
- the slice's GDS merged into the top's with each kit cell defined once, and a check of the
  hierarchy.

It also adds the bench's checks of APB transfer lengths, and four fixes of the bench that a
sweep over seeds found (the design review's Other seeds).

The flow of 1.1 was first signed off in run r30 on commit b44e39e, but that run was not
straight: the top's last timing stage was fixed and run again from the same routed database
before sign-off. r31 then ran `make signoff` straight through on 4016f23, whose flow, RTL and
settings are those of b44e39e, and every database it wrote is byte-identical to r30's. The
later commits up to 52a9158 change only the bench and documents. `make handoff` on 52a9158
gave the files for chip integration from r31's databases and sign-off runs (its MANIFEST:
`runs/r31_handoff_manifest.txt`).

**1.2 is in progress and not released.** It changes no RTL and was built on release 1.1's RTL. It shortens both levels' clock
trees and raises the repair margins (setup to 16 ps, hold to 12 to 13 ps, and a floor of +10 ps
for `eco_vt`), behind the make setting `CLOCK_TREE=1.2`. The default, 1.1, keeps release 1.1's
clock trees and margins, and is release 1.1.1's flow.
In the slice, the tree takes larger clusters on BUFx16f leaves, no dummy loads, a buffer at the
`clk` pin and SLVT above the leaves; the builder's surplus delay buffers are taken out, slow or
long tree nets are split, the SRAM clock pins get buffers of their own, and clock gates whose
registers come late move up their branch. At the top, the slices' branch takes BUFx12f with its
long runs on M7. On release 1.1's placement the first of these settings brought the slice's
registers from 289.6 to 221.6 ps behind the pin and the slice pins from 207 to 153 ps behind the
port, both on the placement estimate (run r32, with the level tables of
`scripts/clock_tree_levels.tcl`).

Two runs of 1.2 have not signed off. The proving run r33 (`runs/r33_proving_run.rst`) brought
the slice's hold round to route clean and the top to its Vt stage, where OpenROAD crashed. r34
(`runs/r34_release.rst`) ran `make signoff` from an empty build folder on 721bcfa, which is
5df1453 with the default set to 1.2 and was to become release 1.2 (it is kept off main); it read
SIGNOFF FAIL at both levels. The slice passed 27 groups and failed `electrical` on 7 pins over the slew limit at SS,
left by its slew stage; its registers came 227.7 ps behind the pin, 28.5 ps before and 43.5 ps
after their mean (r31: 41.5 and 41.8), with setup +17.8 ps at SS, hold +10.8 ps at FF, clock
power 2.92 mW (4.27) and power 44.86 mW (46.22). The top's Vt stage no longer crashed, but the
close of its incremental global route took the routes off 17 clock nets, which the sign-off
found open; before that, the spine's latest registers were 48.6 ps after its mean, beyond the
specification's 47.2 ps, on leaves behind a wire buffer that the tree builder put on a long net
of the spine's tree. Commits 4329bfa, 4d785d8 and e076b7d mend the slice's tree and slew stage
and the top's Vt stage. Run r35 (`runs/r35_slice_tree_trial.rst`) laid out the slice with the
first two: after detailed routing its registers lay 23.8 ps before and 32.7 ps after their mean
(230.6 ps) and the slowest clock pin saw 43.2 ps at SS, but its first ECO round's route stopped
at 119 violations below the upper SRAMs, also when every net was routed again. The spine's late
leaves and the slice's ECO markers are not yet mended.

**1.0** is commit 2ff6f66, run r26 (`runs/r26_release.rst`). **It was not signed off.** r26
missed the slice's hold at FF, the top's port skew and one top slew pin. Its tag `v1.0` is not
in the landed repository.

## RTL freeze

The RTL is frozen. An RTL change needs a reason from a report, a review finding or a failing
test, named in its commit and in the specification's list of changes since the freeze (five so
far: the channel handshakes, from the top's timing in r11; the slice's reset registers, from
finding V1 and the slice's global route; the lookup's command count, from the slice's layout;
the spine's hold of the flush command and the write-line credits with ENABLE at 0, from findings
V2 and V3 and the bench's `flush_queued` and `enable_owed`). The outlines are fixed with it:

| outline | size | area |
|---|---|---|
| slice (`ppe_slice`) | 139.968 x 181.44 um | 25,395.8 um2 |
| die (`comber_ppe`) | 338.688 x 371.52 um, less a notch of 25.056 x 77.76 um in the middle of the south edge | 123,881.0 um2 (125,829.4 um2 of bounding box) |

## Targets and measured figures

Timing is at SS (0.63 V, 100 C) and FF with 5% OCV (10% on the SRAMs, whose timing views are
typical only, so every path through an SRAM is an estimate), 30 ps setup and 8 ps hold
uncertainty. Every layout figure below comes from run r39 (`runs/r39_clean_signoff.rst`),
release 1.1.1: its sign-off runs with `--record`, or `make signoff`'s own checks. Its slice is
byte-identical to release 1.1's (r31) and r36's. The bench, coverage and mutant figures come
from the RTL of 00c461e, which r39 laid out, as the last column says. Release 1.1's figures
stand in `runs/r31_release.rst`.

| target | specification | measured in r39 | from |
|---|---|---|---|
| slice setup, `func` and `shift` | met | met, worst +2.0 ps at SS in `func`; in `shift` +1,624.6 ps, from `scan_en` to a clock gate | sign-off |
| slice hold at FF and SS, both modes | met | met, +3.8 ps at FF, +27.6 ps at SS | sign-off |
| slice slew (0.2 ns) | met | met, worst 0.1999 ns at SS | sign-off |
| slice routing, DRC, LVS | clean | 0 detailed-route violations; sign-off's routing, drc and lvs pass | sign-off |
| slice gate-level simulation | passes | every run on both netlists | sign-off |
| slice utilization | 54% | 59.0% of the core, standard cells and SRAMs together. The outline was set for 55.5% at placement (r06); the figure now also holds the clock tree, the repair and hold buffers and the port buffers, so it lies above the target, which sets the outline and is not a ceiling | `make checks-slice` |
| SLVT share | at most 35% of cells | 8.4% (slice), 4.0% (top's own cells, 4,219 of 104,679), fill, taps and ties counted | the finish stages' logs |
| clock budgets (specification, Clocking) | registers within 47.2 ps of their level's mean; slice mean at most 480 ps; each slice within 14 ps of the spine's mean | slice mean 273.1 ps, window 41.8 ps, skew 83.3 ps; spine 459.1 to 535.0 ps, mean 497.7 ps, window 38.6 ps before and 37.4 ps after, skew 76.0 ps; slices -2.2 to +2.8 ps from the spine's mean | `make checks-slice checks-top` |
| top setup, both modes | met | met, worst +25.4 ps at SS (`ch3_rdata[159]` into `u_slice3`); in `shift` +2,425.7 ps, from `scan_en` into `u_slice2`'s pin against the slice's 2.5 ns | sign-off |
| top hold, both modes | met | met, worst +6.8 ps at FF, +29.7 ps at SS | sign-off |
| top slew (0.32 ns) | met | met, no pin over | sign-off |
| top clocks (port skew 5% of the period, clock slew 60 ps at TT) | met | port skew 26.1 ps at SS, 29.1 ps at FF; clock-pin slew 51.2 ps at TT | sign-off |
| top routing | clean | 0 detailed-route violations; sign-off's routing check passes | sign-off |
| top DRC and LVS | clean | the deck passes on the windows that the run drew; LVS passes | sign-off |
| top GDS | one slice cell, each kit cell once | `ppe_slice` defined once and placed four times; each of 191 kit cells defined once with the kit's shapes | `make checks-handoff` |
| flat timing, both levels' netlists and parasitics | met | met: `func` setup +2.0 ps at SS, hold +6.8 ps at FF and +27.6 ps at SS; `shift` setup +2,392.7 ps at SS | `make flat-timing` |
| cells | about 110,000 (four slices and the spine) | 163,626 logic cells in all levels (37,855 in each slice at LANES 8, with 8,389 registers; 12,206 in the spine); the specification's Size section sets them against the estimate | sign-off |
| SRAM macros and sensor | 24 and one | 6 in each slice (two window banks, two line-buffer banks, tags, vectors), the sensor at the centre of the spine | sign-off's macros check and `make checks-slice checks-top` |
| power at the bench's workload (TT) | no figure | slice 46.2 mW (36.1 mW of it the SRAMs, from their typical views, an estimate); whole engine 192.7 mW (an estimate, for the same reason) | sign-off |
| host read bandwidth | at least 30.5 B/cycle | 31.97 B/cycle | bench `+test=workload` |
| host write bandwidth | at least 30.5 B/cycle | 32.0 B/cycle | bench `+test=workload` |
| vector-cache hit latency | at most 8 cycles | 7 cycles | bench `+test=workload` |
| coverage | 90% of lines and branches | 892 of 892 lines and 482 of 483 branches at the slice, 1,227 of 1,227 and 588 of 589 at the top; the branch missed is the flush's wait for the table (the design review's Coverage); two unreachable arms excluded with reasons | `signoff run ... --only design,bench,coverage` on f7b44d8 |
| mutants, default draw | 85% of 30, 70% of 20 in control logic | slice 30 of 30, control 19 of 20 (survivor 104); top 30 of 30, control 20 of 20 | `signoff run ... --only mutants` in the CI rehearsal on 0daf0af |
| mutants, seed 2 | as above | slice 27 of 30 (survivors 3, 7 and 14), control 19 of 20 (96); top 30 of 30, control 18 of 20 (93 and 99) | `signoff run ... --only mutants --seed 2` on f7b44d8 |
| channel between slices | 8 to 12 um | 8.64 um | `make checks-top` |
| centre crossing (R10) | M5 and M7 under half the tracks | M5 34.8% across the spine, 39.4% across the keep-out; M7 10.3% and 15.0% | `make checks-sensor-band` |
| static IR drop | 3% (VDD), 2% (sensor); the slice's share of the VDD budget is 1%, the top's 2% | slice 0.395% (2.76 mV); top 1.752% on VDD (12.3 mV) | sign-off |

## What is open

`signoff/pending` holds no item.

These are known limits and weaknesses:

- Thin margins in r39: slice setup +2.0 ps at SS and hold +3.8 ps at FF (release 1.1's
  slice), top hold +6.8 ps at FF, flat hold +6.8 ps at FF. The clock window had 0.9 ps to spare
  in r31 and 2.4 ps in r36 before the trims' rounds were changed; in r39 it has 8.6 ps, and the
  worst clock pin sees 51.2 ps at TT against 60. A new layout can lose them.
- Release 1.1's top was laid out by the flow that chained `scan_en`'s buffers in r36 and very
  likely has such a chain too; its database is not on this machine, so that was not checked,
  and no run of release 1.1 timed `scan_en`'s setup.
- The flush's wait for the table (`ppe_index_ctrl.sv` line 137) is no longer reached by any
  test, since the spine sends the flush command only once every request has retired and the
  table drains before the command arrives; the case that was written to reach it still passes
  on a replay that no longer shows the wait (the design review's Coverage).
- The bench's reference model reads a one-line escape record that starts at byte 32 to 56 of
  its line from the next line's bytes, where the RTL and the specification read zeros. No
  test draws such a record.
- The sign-off command takes twelve bench runs at most, so `flush_queued` and `enable_owed`
  run after `flush` and `registers` in the same runs, each after a core reset.
- The trims of `eco_vt` are greedy. In r30's first run of the stage, a parent buffer swapped
  for an early register moved a large subtree and took the window from 49.0 to 57.2 ps. Each
  swap is now kept only where the furthest register gets no further, which is a local test. In
  r37 two swaps for the early reset synchronizer moved register-file words on its leaf outside
  the target where the rounds of that time could no longer reach them; each round now starts
  every register outside the target from its own leaf, but the search stays local.
- In r28 the route clean-up's incremental route stopped on DRT-1231 at an untouched scan-enable
  pin, after which the router had lost every wire and routed every net again. The stage now
  routes a moved cell's neighbours with it, and no stage after `eco_vt` routes, but the
  DRT-1231 case was not met again in r30 or r31 (their clean-up had nothing to mend), so the change is
  not proven.
- The step that lengthened the leaf of r28's 19 pins over r26 was not found, since neither
  run's database was on this machine. The tree stage now splits any such leaf.
- The top's repair sessions load SS and FF together. With both loaded, the fast libraries warn
  that some arcs of the slow ones are missing (STA-1111) on this machine's kit. Sign-off times
  one corner at a time.
- The DRC deck ran on the windows that each sign-off run draws (the top in r30 and r31: 259 of
  1,292); the other windows have not been checked.
- The shorter clock trees were built on release 1.1's RTL (up to 63da34e) and have not run on
  the repaired RTL. In release 1.1 the slices' registers are about 480 ps behind the clock port, and the spine
  pads its tree to match them with eight series buffers. The shorter trees of `CLOCK_TREE=1.2`
  are not signed off. r34's slice failed its slew items and its top lost 17 clock routes in the
  Vt stage; both causes are mended on main, but the slice's mend has not run in a layout and the
  top's ran only on r34's database. r34's spine's latest registers were 48.6 ps after the mean,
  on leaves behind a wire buffer in the spine's tree, which is not yet mended. r35's slice, with
  late clock gates moved up their branch, stopped in its first ECO round at 119 routing
  violations below the upper SRAMs, which a route of every net from its guides did not clear
  either. The slice's registers stay above the plan's 200 ps behind the pin (223.8 ps at best,
  in r33; r32 and r34 record the attempts).
- Mutant survivors: 104 in the default draw at the slice, and in the seed-2 draw 3, 7, 14 and 96
  at the slice and 93 and 99 at the top. The design review argues for each that no port shows
  it under the interface specification. Top mutant 17 of the seed-2 draw
  (`u_apb_reset_sync.stage_q` stuck at 1) shortens the first APB transfer after `presetn` from
  six `pclk` cycles to five. It survived the bench of r30, and `+test=apb_reset` now catches it,
  since the interface specification gives the six cycles.
- Sign-off runs each test at one seed. All twelve also pass at seeds 1 to 120 (the design
  review's Other seeds), but no make target repeats that sweep.
- RTL simulation started from random register values stops at the first edge on the SRAM
  wrappers' one-access assertions, which have no reset guard. The bench holds assertions off
  for the first two edges.

## Using the repository

The project needs these installed tools: `signoff` (the sign-off command, which judges every
level), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), the ASAP7 platform,
Verilator 5, Icarus Verilog, KLayout, and Debian's `rumur` for the protocol models.

| command | what it does |
|---|---|
| `make` | both levels from synthesis to GDS, with the views and pictures of each (several hours) |
| `make ci` | the test command: the testbench, coverage and mutants at both levels, the four-state check, the slice flow through placement with its floorplan check, and the early sign-off of both levels |
| `make signoff` | `make`, then `signoff run` at each level and the project's own checks (scan shift, layout targets, flat timing) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level and the sensor's views, under `build/handoff`, from the routed databases and sign-off runs that `make signoff` leaves |
| `make checks-slice`, `make checks-top`, `make checks-faults` | the project's own layout checks, and each one on its bad input |
| `make scan-sim-slice`, `make scan-sim-top`, `make scan-sim-fault` | scan shift simulation of the laid-out netlists |
| `make flat-timing` | flat timing of both levels' netlists and parasitics |
| `make clock-levels`, `make clock-arrivals` | where each level's clock tree spends its insertion delay at SS, and the engine's register arrivals behind `clk` at SS and FF (both also run in `make signoff`) |
| `make signoff CLOCK_TREE=1.2` | the same with release 1.2's clock trees and repair margins; the default, 1.1, keeps release 1.1's and is release 1.1.1's flow |
| `make model` | the two Murphi models (outside CI) |

`build/` holds every generated file; nothing in it is committed.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `comber_ppe.sv`, `spine/`, `slice/`, `common/` (SRAM wrappers, clock gate, synchronizers) |
| `tb/`, `tests/` | the self-checking top-level testbench and its reference model; the four-state check; the scan shift simulation |
| `model/` | Murphi models of the messages and of the lookup pipeline |
| `models/`, `views/` | simulation models of the SRAMs and the sensor; the sensor's LEF and Liberty |
| `constraints/` | SDC of each level, both modes |
| `flow/` | ORFS synthesis and the project's own OpenROAD stages for each level, through GDS |
| `scripts/` | the project's own checks of layout targets and flat timing |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review table |
| `runs/` | the table of runs, their records and layout pictures |
