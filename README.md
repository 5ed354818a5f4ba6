# Comber-PPE

Comber-PPE is the sub-page partial promotion engine of a CXL memory expander. It sits between
the CXL transaction layer and four DDR5 memory controllers, looks up a 64-bit valid vector for
every 64 B access, reads raw lines or decompresses base-delta records, and promotes hot lines
into a sparse raw frame. It is built in ASAP7 at 1.06 GHz (0.943 ns) as four hardened slices
(`ppe_slice`, one per channel, mirrored in pairs) around a spine with the host port, read
merges, registers and a thermal sensor macro (`comber_ppe`).

![The whole engine from r22's GDS with r18's slice layout merged in, M8 and M9 left out, SRAMs and sensor as outlines (make top-picture-merged)](runs/images/r22_top_merged.png)

![The slice after detailed routing (r17; r18 drew the same picture)](runs/images/r17_slice_routed.png)

Both levels are laid out at full size through detailed routing, fill and GDS, and each reads
**SIGNOFF PASS** in a whole sign-off run of the machine's `signoff` command, in `func` and
`shift`: the slice in run r18 (rebuilt from a clean build folder) and the top in run r22
(`runs/r22_top_signoff_pass.rst`), against that slice's views. The top passes setup by 12.8 ps
at SS and hold by 6.5 ps at FF, port skew (42.2 ps against 47.15 ps) and clock slew (53.9 ps
against 60 ps at TT), slew, routing, DRC (on the windows that the run drew), LVS and static drop
(1.749% on VDD against the top's 2% share). The project's own flat timing of both levels'
netlists still misses hold at SS at some of the host port's input registers (below), and
`signoff/pending` holds no layout or timing item; it lists the bench, coverage and mutants of
both levels, which a failing test holds open (below).

![The top after routing and its ECO stages (r22)](runs/images/r22_top_routed.png)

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
| slice hold at FF and SS, both modes | met | met, worst +4.2 ps | r18, sign-off |
| slice slew (0.2 ns) | met | met, worst 0.1995 ns at SS (r15 had 23 pins over) | r17 and r18, sign-off |
| slice routing, DRC, LVS | clean | 0 overflow, 0 detailed-route violations; sign-off's routing, drc and lvs pass | r18, sign-off |
| slice gate-level simulation | passes | every test, from every seed, on both netlists | r18, sign-off |
| slice utilization | 54% | 58.6% | r18, `make checks-slice` |
| SLVT share | at most 35% of cells | 8.4% (slice), 4.0% (spine) | r18, r22 |
| clock skew and insertion | no figure in the specification | slice 92.1 ps, 256.7 to 348.8 ps; top 170.2 ps, 415.0 to 585.2 ps | r18, r22, `make checks-slice checks-top` |
| top setup, both modes | met | met, worst +12.8 ps at SS in `func` (`ch1_wdata_ready`); r21: -2.2 ps | r22, sign-off |
| top hold, both modes | met | met, worst +6.5 ps at FF | r22, sign-off |
| top slew (0.32 ns) | met | met, no pin over at any corner; r21: 18 pins over | r22, sign-off |
| top clocks (port skew 5% of the period, clock slew 60 ps at TT) | met | met: port skew at most 42.2 ps at SS (limit 47.15), 0 of 585 port registers over; clock slew at most 53.9 ps at TT; r21: 1 register over, 68.7 ps | r22, sign-off |
| top routing | clean | 0 overflow, 0 detailed-route violations; sign-off's routing check passes | r22, sign-off |
| top DRC and LVS | clean | the deck passes on the 259 of 1,292 windows that each run drew; LVS passes | r22, sign-off |
| flat timing, both levels' netlists and parasitics | met | setup +5.8 ps at SS; hold +1.5 ps at FF, -7.4 ps at SS at 18 host write-data input registers (the views read +28.0 ps there; r19: -12.9 ps at 42) | r22 with r18, `make flat-timing` |
| host read bandwidth | at least 30.5 B/cycle | 31.97 B/cycle | bench `+test=workload` |
| host write bandwidth | at least 30.5 B/cycle | 32.0 B/cycle | bench `+test=workload` |
| vector-cache hit latency | at most 8 cycles | 7 cycles | bench `+test=workload` |
| coverage | 90% of lines and branches | not measured on the frozen RTL while `test=core_reset` fails; on a copy with V1's change, every line and all but one branch (`ppe_index_ctrl.sv` line 127, the fill's wait for a command slot, which that copy's timing no longer reaches), two unreachable arms excluded with reasons | `make bench`; `--only bench,coverage` on a copy with V1's change |
| channel between slices | 8 to 12 um | 8.64 um | r22, `make checks-top` |
| centre crossing (R10) | M5 and M7 under half the tracks | M5 34.4% across the spine, 39.7% across the keep-out; M7 11.4% and 16.4% | r22, `make checks-sensor-band` |
| static IR drop | 3% (VDD), 2% (sensor); the top's share of the VDD budget is 2% | slice passes sign-off's `ir`; top 1.749% on VDD (12.2 mV at `u_slice0`), 1.656% on VSS, 0.055% on the sensor's supply | r18, r22, sign-off |

## What is open

- Flat timing (r22 with r18): hold at SS misses by up to 7.4 ps at 18 of the host port's
  write-data input registers (r19: 12.9 ps at 42). With the slices' netlists loaded, the port
  budgets count from the mean arrival of every register, most of them inside the slices. The
  top's tree lines the slices' latest register (the view's `max_clock_tree_path`, 333.1 ps) up
  with the spine's mean, and the slices' registers span 213.9 to 333.1 ps of insertion, so
  their mean leads the spine's: the flat figures read 35.4 ps less hold at those registers than
  the views do. Hold at FF and setup are met flat. Balancing the tree to the slices' mean
  register instead, or more hold margin at those input registers at SS alone, would answer it;
  neither has been tried.
- The top's repair sessions load SS and FF together. With both loaded, the fast libraries warn
  that some arcs of the slow ones are missing (STA-1111) on this machine's kit; sign-off times
  one corner at a time, and the flow's figures have agreed with it since r22's change of
  uncertainty.
- The DRC deck ran on 259 of the top's 1,292 windows in each run (the sign-off run's draw); the
  other windows have not been checked.
- The specification gives no figure for clock skew or insertion delay, so `make checks-slice`
  and `make checks-top` report the measured values and fail those items.
- Stage stamps: `flow/common/eco_route.tcl` and `flow/common/eco_slew.tcl` changed after r18
  (procedures that only the top's stages call), so a build folder from r18 runs the slice's ECO
  stages again. Run from r18's database with commit 6c92a77, they gave the same `5_3_eco.odb`
  and `5_5_slew.odb`, byte for byte, so the slice's finish stage and views stayed up to date.
- Verification: `make bench` fails `test=core_reset` at both levels by design review finding
  V1. A channel command, write beat and read beat are transferred at edge 2 of a core reset,
  one edge after the slice's reset asserted, when the controller's ready is still up. The
  change that would fix it is not applied, since the RTL is frozen. While that run fails, the
  command's `coverage` and `mutants` checks cannot run (`make bench mutants`), and
  `signoff/pending` lists all six items. The same commands on copies of the tree give the
  figures below.

  | figure | slice | top | run |
  |---|---|---|---|
  | mutants, default draw | 30 of 30, control 19 of 20 (survivor 105, argued) | 30 of 30, control 20 of 20 | `signoff run ... --only mutants -j 4` on the tree of 202207d |
  | mutants, seed 2 | 27 of 30, control 19 of 20 (3, 7, 13, 96, argued) | not run | the same with `--seed 2` |
  | coverage | 890 of 890 lines, 480 of 481 branches | 1,189 of 1,189 lines, 577 of 578 branches | `--only bench,coverage -j 4` on the latest commit with V1's change applied |

  The bench reaches 16 pending-update entries (`bench_table_entries_peak`), the flush's wait
  for the table on purpose, and checks the first access after each reset alone.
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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level and the sensor's views, under `build/handoff` |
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
