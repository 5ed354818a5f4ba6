# Comber-PPE

Comber-PPE is the sub-page partial promotion engine of a CXL memory expander. It sits between
the CXL transaction layer and four DDR5 memory controllers, looks up a 64-bit valid vector for
every 64 B access, reads raw lines or decompresses base-delta records, and promotes hot lines
into a sparse raw frame. It is built in ASAP7 at 1.06 GHz (0.943 ns) as four hardened slices
(`ppe_slice`, one per channel, mirrored in pairs) around a spine with the host port, read
merges, registers and a thermal sensor macro (`comber_ppe`).

![The whole engine from run r28's GDS with its slice layout merged in, M8 and M9 left out, SRAMs and sensor as outlines (make top-picture-merged)](runs/images/r28_top_merged.png)

Both levels are laid out at full size through detailed routing, fill and GDS.

**The engine is not signed off.** The latest run, r28 (`runs/r28_release.rst`), built both
levels from an empty build folder on commit 7da92f6's flow. The sign-off command read
**SIGNOFF PASS** at the slice and **SIGNOFF FAIL** at the top, on two items that
`signoff/pending` lists with their causes:

- top: setup at SS misses by 2.0 ps at one endpoint, the clock-gating check of a register-file
  word's clock gate, fed from the core reset synchronizer;
- top: clock-pin slew at TT is 70.4 ps against 60 ps at 19 of 5,816 pins.

Release 1.0's three misses (run r26) are closed in r28: the slice's hold at FF (+3.8 ps, by a
new hold round at SS and FF after the slew stage), the top's port skew (30.3 ps at SS against
47.15, by aligning the port registers' clock gates on the same mean that the check uses), and the
top's slew (no pin over, by buffers beside input ports and above the notch). The project's own
clock check still fails on the specification's spine budgets (skew 98.0 ps against 94.3, window
52.7 ps against 47.2, two slices 14.0 and 16.7 ps from the spine's mean against 14), and flat
timing on the top's setup miss.

![The slice after detailed routing in r28](runs/images/r28_slice_routed.png)

## Release 1.0

1.0 is the tag `v1.0` on the commit that holds run r26's record (`runs/r26_release.rst`). It
contains the RTL with finding V1's fix and the lookup's command-count change, both levels'
flows, constraints, sign-off configurations and locked limits, the testbench with full line and
branch coverage, the project's checks, and the documents under `doc/`; `make handoff` gives the
files for chip integration (r26's MANIFEST: `runs/r26_handoff_manifest.txt`). **1.0 is not signed
off**: r26 missed the slice's hold at FF, the top's port skew and one top slew pin. The RTL has
not changed since 1.0; the flow has (r27 and r28), and no later commit is tagged, since r28 is
not signed off either.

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
uncertainty. Each row names the run that its figures come from: r28 (`runs/r28_release.rst`,
both levels from an empty build folder, the latest) or release run r26 (`runs/r26_release.rst`)
where r28 did not read the figure again; r28's slice is byte-identical to r27's. Bench figures
come from `make bench`.

| target | specification | measured | run |
|---|---|---|---|
| slice setup, `func` and `shift` | met | met, worst +2.0 ps at SS in `func` | r28, sign-off |
| slice hold at FF and SS, both modes | met | met, +3.8 ps at FF, +27.6 ps at SS (r26: **-4.2 ps at FF**) | r28, sign-off |
| slice slew (0.2 ns) | met | met, worst 0.1997 ns at SS | r26, sign-off |
| slice routing, DRC, LVS | clean | 0 detailed-route violations; sign-off's routing, drc (54 of 266 windows drawn) and lvs pass | r26, sign-off |
| slice gate-level simulation | passes | every test, from every seed, on both netlists | r26, sign-off |
| slice utilization | 54% | 58.9% | r26, `make checks-slice` |
| SLVT share | at most 35% of cells | 8.0% (slice), 3.9% (spine) | r26, `make checks-slice checks-top` |
| clock budgets (specification, Clocking) | registers within 47.2 ps of their level's mean; slice mean at most 480 ps; each slice within 14 ps of the spine's mean | slice mean 273.1 ps (window 41.8 ps); spine 449.1 to 547.1 ps, mean 494.4 ps, **skew 98.0 ps and window 52.7 ps, missed**; slices **-16.7** to -6.9 ps from the spine's mean (r26: window 55.8 ps) | r28, `make checks-slice checks-top` |
| top setup, both modes | met | **missed by 2.0 ps** at 1 of 14,123 endpoints (a register-file word's clock gate) (r26: +15.6) | r28, sign-off |
| top hold, both modes | met | met, worst +3.7 ps at FF (r26: +8.3) | r28, sign-off |
| top slew (0.32 ns) | met | met, no pin over (r26: one pin at 0.3322 ns) | r28, sign-off |
| top clocks (port skew 5% of the period, clock slew 60 ps at TT) | met | port skew 30.3 ps at SS, met (r26: 55.8 ps); **clock-pin slew 70.4 ps at TT at 19 pins, missed** (r26: 57.4 ps) | r28, sign-off |
| top routing | clean | 0 detailed-route violations; sign-off's routing check passes | r28, sign-off |
| top DRC and LVS | clean | the deck passes on the windows that the run drew (259 of 1,292); LVS passes | r26, sign-off |
| flat timing, both levels' netlists and parasitics | met | **setup at SS missed by 2.0 ps** at the top's own endpoint; hold +3.7 ps at FF, +27.6 ps at SS (r26: hold at FF -3.4 ps) | r28, `make flat-timing` |
| cells | about 110,000 (four slices and the spine) | 163,565 logic cells in all levels (37,855 in each slice at LANES 8, with 8,389 registers; 12,145 in the spine); the specification's Size section sets them against the estimate | r26, sign-off |
| SRAM macros and sensor | 24 and one | 6 in each slice (two window banks, two line-buffer banks, tags, vectors), the sensor at the centre of the spine | r26, sign-off's macros check and `make checks-slice checks-top` |
| power at the bench's workload (TT) | no figure | slice 46.2 mW (36.1 mW of it the SRAMs, from their typical views, an estimate); whole engine 192.5 mW | r28, sign-off |
| host read bandwidth | at least 30.5 B/cycle | 31.97 B/cycle | bench `+test=workload` |
| host write bandwidth | at least 30.5 B/cycle | 32.0 B/cycle | bench `+test=workload` |
| vector-cache hit latency | at most 8 cycles | 7 cycles | bench `+test=workload` |
| coverage | 90% of lines and branches | 100%: 891 of 891 lines and 481 of 481 branches at the slice, 1,190 and 578 at the top, two unreachable arms excluded with reasons | `make bench`, r26's sign-off |
| mutants | 85% of 30, 70% of 20 in control logic | slice 30 of 30, control 19 of 20 (survivor 104, argued in the design review); top 30 of 30, control 20 of 20 | `make mutants`, r26's sign-off |
| channel between slices | 8 to 12 um | 8.64 um | r26, `make checks-top` |
| centre crossing (R10) | M5 and M7 under half the tracks | M5 32.9% across the spine, 39.6% across the keep-out; M7 10.9% and 15.4% | r28, `make checks-sensor-band` |
| static IR drop | 3% (VDD), 2% (sensor); the slice's share of the VDD budget is 1%, the top's 2% | slice 0.395% (2.76 mV); top 1.752% on VDD (12.3 mV at `u_slice0`), 1.659% on VSS, 0.055% on the sensor's supply | r28, sign-off |

## What is open

- Run r28's two top sign-off misses, each in `signoff/pending`: setup -2.0 ps at the clock gate
  of `u_spine.u_regs.g_base_slice[3].g_base_word[3]` (the ECO rounds had left +5.1 ps; the last
  full route took it below zero; a stage of Vt swaps on the routed top is the planned fix and
  has not been run), and clock-pin slew at TT, 70.4 ps at 19 pins (not yet read for its cause).
- The specification's clock budgets at the top (`make checks-top`): skew, the spine's window
  and the balance of `u_slice0` and `u_slice1`, listed in `signoff/pending`. The tree stage
  balances on estimates in steps of about 24 ps, and routing moved the spine's mean 6 ps later.
- The route clean-up stage's incremental route can stop on DRT-1231, after which the router has
  lost every wire and routes every net from its guides (r28).
- The top's repair sessions load SS and FF together. With both loaded, the fast libraries warn
  that some arcs of the slow ones are missing (STA-1111) on this machine's kit; sign-off times
  one corner at a time.
- The DRC deck ran on the windows that each sign-off run draws (r28's top: see its record); the
  other windows have not been checked.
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
