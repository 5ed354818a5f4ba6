# Comber-PPE

Comber-PPE is the sub-page partial promotion engine of a CXL memory expander. It sits between
the CXL transaction layer and four DDR5 memory controllers, looks up a 64-bit valid vector for
every 64 B access, reads raw lines or decompresses base-delta records, and promotes hot lines
into a sparse raw frame. It is built in ASAP7 at 1.06 GHz (0.943 ns) as four hardened slices
(`ppe_slice`, one per channel, mirrored in pairs) around a spine with the host port, read
merges, registers and a thermal sensor macro (`comber_ppe`).

![The whole engine from r23's GDS with r18's slice layout merged in, M8 and M9 left out, SRAMs and sensor as outlines (make top-picture-merged)](runs/images/r23_top_merged.png)

Both levels are laid out at full size through detailed routing, fill and GDS. In run r23 one
`make signoff` on one build folder (commit 5079991, `runs/r23_top_realigned.rst`) read
**SIGNOFF PASS** at both levels in `func` and `shift`, and every project script passed:
the layout and clock checks of both levels, the sensor band, the slice's orientation in the top,
the scan shift simulations and flat timing. The top passes setup by 49.7 ps at SS and hold by
6.4 ps at FF, and flat timing of both levels' netlists passes setup by 5.8 ps and hold by 2.5 ps.

The engine is nevertheless **not signed off** on the latest commit. A bench run added after r23
(`test=core_reset`) fails at both levels by design review finding V1. A channel command, write
beat and read beat can be transferred one edge after the slice's reset asserts. The fix is an
RTL change that needs new layouts of both levels, which has not been run. `signoff/pending`
lists the bench, coverage and mutants of both levels until then.

![The slice after detailed routing (r17; r18 drew the same picture)](runs/images/r17_slice_routed.png)

## RTL freeze

The RTL is frozen. An RTL change needs a reason from a report, a review finding or a failing
test, named in its commit and in the specification's list of changes since the freeze (one so
far: the channel handshakes, from the top's timing in r11). The outlines are fixed with it:

| outline | size | area |
|---|---|---|
| slice (`ppe_slice`) | 139.968 x 181.44 um | 25,395.8 um2 |
| die (`comber_ppe`) | 338.688 x 371.52 um, less a notch of 25.056 x 77.76 um in the middle of the south edge | 123,881.0 um2 (125,829.4 um2 of bounding box) |

## Targets and measured figures

Timing is at SS (0.63 V, 100 C) and FF with 5% OCV (10% on the SRAMs, whose timing views are
typical only, so every path through an SRAM is an estimate), 30 ps setup and 8 ps hold
uncertainty. Slice figures come from run r18's slice (`runs/`) and its sign-off run, which read
SIGNOFF PASS, unless the row names another run; bench figures come from `make bench`.

| target | specification | measured | run |
|---|---|---|---|
| slice setup, `func` and `shift` | met | met, worst +5.8 ps at SS in `func` | r18, sign-off |
| slice hold at FF and SS, both modes | met | met, worst +4.2 ps | r18, sign-off (r23's `make signoff` read the same) |
| slice slew (0.2 ns) | met | met, worst 0.1995 ns at SS (r15 had 23 pins over) | r17 and r18, sign-off |
| slice routing, DRC, LVS | clean | 0 overflow, 0 detailed-route violations; sign-off's routing, drc and lvs pass | r18, sign-off |
| slice gate-level simulation | passes | every test, from every seed, on both netlists | r18, sign-off |
| slice utilization | 54% | 58.6% | r18, `make checks-slice` |
| SLVT share | at most 35% of cells | 8.4% (slice), 4.2% (spine) | r18, r23 |
| clock budgets (specification, Clocking) | registers within 47.2 ps of their level's mean; slice mean at most 480 ps; each slice within 14 ps of the spine's mean | slice 236.3 to 326.6 ps, mean 282.6 ps (window 46.3 ps); spine 452.2 to 536.4 ps, mean 495.1 ps (window 42.9 ps); slices -3.0 to -13.9 ps from the spine's mean (r22: -42.8 to -55.2 ps) | r18, r23, `make checks-slice checks-top` |
| top setup, both modes | met | met, worst +49.7 ps at SS in `func` (a die port into a slice); r22: +12.8 ps | r23, sign-off |
| top hold, both modes | met | met, worst +6.4 ps at FF; 2,129 hold buffers (r22: 1,756) | r23, sign-off |
| top slew (0.32 ns) | met | met, no pin over at any corner | r23, sign-off |
| top clocks (port skew 5% of the period, clock slew 60 ps at TT) | met | met: port skew at most 42.8 ps at SS (limit 47.15); clock slew at most 55.5 ps at TT | r23, sign-off |
| top routing | clean | 0 overflow, 0 detailed-route violations; sign-off's routing check passes | r23, sign-off |
| top DRC and LVS | clean | the deck passes on the windows that each run drew (259 of 1,292 in r22); LVS passes | r23, sign-off |
| flat timing, both levels' netlists and parasitics | met | met: setup +5.8 ps at SS (inside a slice), hold +16.9 ps at SS and +2.5 ps at FF; r22: -7.4 ps hold at SS at 18 host write-data input registers | r23 with r18, `make flat-timing` |
| cells | about 110,000 (four slices and the spine) | 164,897 logic cells in all levels (38,188 in each slice at LANES 8, with 8,388 flops; 12,145 in the spine); the specification's Size section sets them against the estimate | r23, sign-off |
| SRAM macros and sensor | 24 and one | 6 in each slice (two window banks, two line-buffer banks, tags, vectors), the sensor at the centre of the spine | r23, `make checks-slice checks-top` |
| power at the bench's workload (TT) | no figure | slice 46.1 mW (36.1 mW of it the SRAMs, from their typical views, an estimate); whole engine 192.1 mW | r18 and r23, sign-off |
| host read bandwidth | at least 30.5 B/cycle | 31.97 B/cycle | bench `+test=workload` |
| host write bandwidth | at least 30.5 B/cycle | 32.0 B/cycle | bench `+test=workload` |
| vector-cache hit latency | at most 8 cycles | 7 cycles | bench `+test=workload` |
| coverage | 90% of lines and branches | not measured on the frozen RTL while `test=core_reset` fails; on a copy with V1's change, every line and all but one branch (`ppe_index_ctrl.sv` line 127, the fill's wait for a command slot, which that copy's timing no longer reaches), two unreachable arms excluded with reasons | `make bench`; `--only bench,coverage` on a copy with V1's change |
| channel between slices | 8 to 12 um | 8.64 um | r23, `make checks-top` |
| centre crossing (R10) | M5 and M7 under half the tracks | M5 34.4% across the spine, 40.0% across the keep-out; M7 11.5% and 16.6% | r23, `make checks-sensor-band` |
| static IR drop | 3% (VDD), 2% (sensor); the slice's share of the VDD budget is 1%, the top's 2% | slice 0.393% (2.75 mV); top 1.749% on VDD (12.2 mV at `u_slice0`), 1.656% on VSS, 0.055% on the sensor's supply | r18 and r23, sign-off |

## What is open

- The top's repair sessions load SS and FF together. With both loaded, the fast libraries warn
  that some arcs of the slow ones are missing (STA-1111) on this machine's kit; sign-off times
  one corner at a time, and the flow's figures have agreed with it since r22's change of
  uncertainty.
- The DRC deck ran on 259 of the top's 1,292 windows in each run (the sign-off run's draw); the
  other windows have not been checked.
- The balance of the slices against the spine is 0.1 ps inside its budget at `u_slice1`
  (-13.9 ps against 14 ps). The tree stage balances on the placement's estimate, and routing
  moved the spine's mean 6.8 ps later and spread the slice pins over 11 ps (r23's record).
- The slices' registers are about 487 ps behind the clock port, and the spine pads its tree to
  match them with 186 ps of series delay. A faster slice branch would shorten both trees; it has
  not been tried.
- Verification: `make bench` fails `test=core_reset` at both levels by design review finding
  V1. A channel command, write beat and read beat are transferred at edge 2 of a core reset,
  one edge after the slice's reset asserted, when the controller's ready is still up. The
  change that would fix it is written but not applied, because it needs new layouts of both
  levels. While that run fails, the
  command's `coverage` and `mutants` checks cannot run (`make bench mutants`), and
  `signoff/pending` lists all six items. The same commands on copies of the tree give the
  figures below.

  | figure | slice | top | run |
  |---|---|---|---|
  | mutants, default draw | 30 of 30, control 19 of 20 (survivor 105, argued) | 30 of 30, control 20 of 20 | `signoff run ... --only mutants -j 4` on the tree of 202207d |
  | mutants, seed 2 | 27 of 30, control 19 of 20 (3, 7, 13, 96, argued) | not run | the same with `--seed 2` |
  | coverage | 890 of 890 lines, 480 of 481 branches | 1,189 of 1,189 lines, 577 of 578 branches | `--only bench,coverage -j 4` on a copy of the latest commit with V1's change applied |

  The bench reaches 16 pending-update entries (`bench_table_entries_peak`), the flush's wait
  for the table on purpose, and checks the first access after each reset alone.
- Release 1.0 has not been made. It waits for finding V1's RTL change, new layouts of both
  levels from it and a clean `make signoff`. The written change clears the three channel
  registers from `!rst_n` directly, which the reset synchronizer asserts without the clock, so
  those registers would sample an asynchronous input. Gating the registered outputs with the
  slice's reset register instead avoids that, at the cost of a gate after three output
  registers. Neither has been run through the layout.
- RTL simulation started from random register values stops at the first edge on the SRAM
  wrappers' one-access assertions, which have no reset guard; the bench holds assertions off
  for the first two edges.

`signoff/pending` lists every sign-off item that is open, with its figure and cause.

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
