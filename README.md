# Comber-PPE

Comber-PPE is the sub-page partial promotion engine of a CXL memory expander. It sits between
the CXL transaction layer and four DDR5 memory controllers, looks up a 64-bit valid vector for
every 64 B access, reads raw lines or decompresses base-delta records, and promotes hot lines
into a sparse raw frame. It is built in ASAP7 at 1.06 GHz (0.943 ns) as four hardened slices
(`ppe_slice`, one per channel, mirrored in pairs) around a spine with the host port, read
merges, registers and a thermal sensor macro (`comber_ppe`).

![The whole engine from release run r26's GDS with its slice layout merged in, M8 and M9 left out, SRAMs and sensor as outlines (make top-picture-merged)](runs/images/r26_top_merged.png)

Both levels are laid out at full size through detailed routing, fill and GDS.

**Release 1.0 is not signed off.** Its run, r26 (`runs/r26_release.rst`), built both levels
from an empty build folder on the RTL with finding V1's fix, and the sign-off command then read
**SIGNOFF FAIL** at both levels on three items, which `signoff/pending` lists with their causes:

- slice: hold at FF misses by 4.2 ps at 12 of 18,076 endpoints, on `ch_rdata` inputs (the
  routed ECO stages judge hold at SS only);
- top: port skew at SS is 55.8 ps against 47.15 ps (host write-data input registers early);
- top: one pin's slew at SS is 332.2 ps against 320 ps.

Setup passes at both levels (slice +2.0 ps, top +15.6 ps at SS), the top's hold passes
(+8.3 ps at FF), and so do the bench, coverage, mutants, gate-level simulation, equivalence,
crossings, routing, IR drop, LVS and the other groups; the top's `levels` group fails only
because the slice's run fails. The last run in which both levels read **SIGNOFF PASS** is r23 (commit 5079991,
`runs/r23_top_realigned.rst`), on the RTL before V1's fix.

![The slice after detailed routing in r26](runs/images/r26_slice_routed.png)

## Release 1.0

1.0 is the tag `v1.0` on the commit that holds run r26's record. It contains the RTL with finding
V1's fix and the lookup's command-count change, both levels' flows, constraints, sign-off
configurations and locked limits, the testbench with full line and branch coverage, the
project's checks, and the documents under `doc/`. `make signoff` rebuilds r26's databases from
these files, and `make handoff` then gives the files for chip integration
(run r26's MANIFEST is in `runs/r26_handoff_manifest.txt`).

Its sign-off state is **not signed off**, by the three items above. Of the project's own checks, the slice's layout and clock checks, the
sensor band, the slice's orientation in the top and both scan shift simulations passed. The
top's clock check failed on the spine's register window (55.8 ps before the mean against
47.2 ps), the same early registers as the port skew, and flat timing failed hold at FF by 3.4 ps
at the slice's own 12 endpoints. Each miss needs a new layout of the top, and the slice's hold
miss a new layout of both levels.

## RTL freeze

The RTL is frozen. An RTL change needs a reason from a report, a review finding or a failing
test, named in its commit and in the specification's list of changes since the freeze (three so
far: the channel handshakes, from the top's timing in r11; the slice's reset registers, from
finding V1 and the slice's global route; the lookup's command count, from the slice's layout). The outlines are fixed with it:

| outline | size | area |
|---|---|---|
| slice (`ppe_slice`) | 139.968 x 181.44 um | 25,395.8 um2 |
| die (`comber_ppe`) | 338.688 x 371.52 um, less a notch of 25.056 x 77.76 um in the middle of the south edge | 123,881.0 um2 (125,829.4 um2 of bounding box) |

## Targets and measured figures

Timing is at SS (0.63 V, 100 C) and FF with 5% OCV (10% on the SRAMs, whose timing views are
typical only, so every path through an SRAM is an estimate), 30 ps setup and 8 ps hold
uncertainty. Figures come from release run r26 (`runs/r26_release.rst`) and its sign-off runs on
one build folder unless the row names another run; r23's figures, the last run that read
SIGNOFF PASS at both levels (on the RTL before finding V1's fix), stand in brackets. Bench
figures come from `make bench`.

| target | specification | measured | run |
|---|---|---|---|
| slice setup, `func` and `shift` | met | met, worst +2.0 ps at SS in `func` (r18: +5.8) | r26, sign-off |
| slice hold at FF and SS, both modes | met | **missed at FF by 4.2 ps** at 12 of 18,076 endpoints (`ch_rdata` inputs); +17.6 ps at SS (r18: +4.2 at FF) | r26, sign-off |
| slice slew (0.2 ns) | met | met, worst 0.1997 ns at SS | r26, sign-off |
| slice routing, DRC, LVS | clean | 0 detailed-route violations; sign-off's routing, drc (54 of 266 windows drawn) and lvs pass | r26, sign-off |
| slice gate-level simulation | passes | every test, from every seed, on both netlists | r26, sign-off |
| slice utilization | 54% | 58.9% | r26, `make checks-slice` |
| SLVT share | at most 35% of cells | 8.0% (slice), 3.9% (spine) | r26, `make checks-slice checks-top` |
| clock budgets (specification, Clocking) | registers within 47.2 ps of their level's mean; slice mean at most 480 ps; each slice within 14 ps of the spine's mean | slice 231.6 to 314.9 ps, mean 273.1 ps (window 41.8 ps); spine 427.5 to 520.4 ps, mean 483.4 ps, **window 55.8 ps, missed** (r23: 42.9 ps); slices -11.9 to +2.2 ps from the spine's mean (r23: -3.0 to -13.9 ps) | r26, `make checks-slice checks-top` |
| top setup, both modes | met | met, worst +15.6 ps at SS in `func` (a die port into a slice) (r23: +49.7) | r26, sign-off |
| top hold, both modes | met | met, worst +8.3 ps at FF (r23: +6.4) | r26, sign-off |
| top slew (0.32 ns) | met | **missed at one pin**, 0.3322 ns at SS (r23: no pin over) | r26, sign-off |
| top clocks (port skew 5% of the period, clock slew 60 ps at TT) | met | **port skew 55.8 ps at SS, missed** (limit 47.15; 42.5 ps at TT, 34.8 ps at FF; r23: 42.8 ps); clock slew 57.4 ps at TT | r26, sign-off |
| top routing | clean | 0 detailed-route violations; sign-off's routing check passes | r26, sign-off |
| top DRC and LVS | clean | the deck passes on the windows that the run drew (259 of 1,292); LVS passes | r26, sign-off |
| flat timing, both levels' netlists and parasitics | met | **hold at FF missed by 3.4 ps** at the slice's 12 endpoints; setup +2.0 ps, hold +17.6 ps at SS, boundary paths +14.6 ps at FF (r23: all met) | r26, `make flat-timing` |
| cells | about 110,000 (four slices and the spine) | 163,565 logic cells in all levels (37,855 in each slice at LANES 8, with 8,389 registers; 12,145 in the spine); the specification's Size section sets them against the estimate | r26, sign-off |
| SRAM macros and sensor | 24 and one | 6 in each slice (two window banks, two line-buffer banks, tags, vectors), the sensor at the centre of the spine | r26, sign-off's macros check and `make checks-slice checks-top` |
| power at the bench's workload (TT) | no figure | slice 46.2 mW (36.1 mW of it the SRAMs, from their typical views, an estimate); whole engine 192.4 mW | r26, sign-off |
| host read bandwidth | at least 30.5 B/cycle | 31.97 B/cycle | bench `+test=workload` |
| host write bandwidth | at least 30.5 B/cycle | 32.0 B/cycle | bench `+test=workload` |
| vector-cache hit latency | at most 8 cycles | 7 cycles | bench `+test=workload` |
| coverage | 90% of lines and branches | 100%: 891 of 891 lines and 481 of 481 branches at the slice, 1,190 and 578 at the top, two unreachable arms excluded with reasons | `make bench`, r26's sign-off |
| mutants | 85% of 30, 70% of 20 in control logic | slice 30 of 30, control 19 of 20 (survivor 104, argued in the design review); top 30 of 30, control 20 of 20 | `make mutants`, r26's sign-off |
| channel between slices | 8 to 12 um | 8.64 um | r26, `make checks-top` |
| centre crossing (R10) | M5 and M7 under half the tracks | M5 33.0% across the spine, 39.1% across the keep-out; M7 11.5% and 16.8% | r26, `make checks-sensor-band` |
| static IR drop | 3% (VDD), 2% (sensor); the slice's share of the VDD budget is 1%, the top's 2% | slice 0.395% (2.76 mV); top 1.752% on VDD (12.3 mV at `u_slice0`), 1.659% on VSS, 0.055% on the sensor's supply | r26, sign-off |

## What is open

- Release 1.0's three sign-off misses, each in `signoff/pending` with its cause: the slice's hold
  at FF (-4.2 ps at 12 `ch_rdata` inputs; the routed ECO stages judge hold at SS only, and a hold
  round at FF after the slew stage is the fix, which needs new layouts of both levels), the top's
  port skew at SS (55.8 ps against 47.15; the paths and tree of r26 have not yet been read for the
  cause) and one top pin's slew at SS (332.2 ps against 320). The top's `levels` group and flat
  timing fail with the slice's hold; the top's clock check fails with the port skew.
- The per-pin SRAM clock buffer of the slice's tree stage was tried once and taken out: it made
  the SRAM clocks arrive 33 to 54 ps later than the 60 ps lead that the flow sets for their input
  hold, so the slew stage now mends a long SRAM clock wire instead (r26's record).
- The top's repair sessions load SS and FF together. With both loaded, the fast libraries warn
  that some arcs of the slow ones are missing (STA-1111) on this machine's kit; sign-off times
  one corner at a time.
- The DRC deck ran on 259 of the top's 1,292 windows and 54 of the slice's 266 (the sign-off
  runs' draw); the other windows have not been checked.
- The slices' registers are about 480 ps behind the clock port, and the spine pads its tree to
  match them with series delay. A faster slice branch would shorten both trees; it has not been
  tried.
- Mutant 104 (105 before V1's fix; `wd_credit` not reset) survives the default draw at the slice;
  the design review argues that no port shows it, and the command has not proved it. The seed-2
  draw's survivors 3, 7, 13 and 96 are argued there too (measured on the tree of 202207d; the
  seed-2 draw was not run again on the latest RTL).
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
