# Comber-PPE

Comber-PPE is the sub-page partial promotion engine of a CXL memory expander. It sits between
the CXL transaction layer and four DDR5 memory controllers, looks up a 64-bit valid vector for
every 64 B access, reads raw lines or decompresses base-delta records, and promotes hot lines
into a sparse raw frame. It is built in ASAP7 at 1.06 GHz (0.943 ns) as four hardened slices
(`ppe_slice`, one per channel, mirrored in pairs) around a spine with the host port, read
merges, registers and a thermal sensor macro (`comber_ppe`).

![The slice after detailed routing (r13)](runs/images/r13_slice_routed.png)

The design is **not signed off**. Both levels are laid out at full size through detailed
routing, fill and GDS, and each has had a whole sign-off run. The slice (r13, excerpt in
`runs/r13_signoff_ppe_slice.txt`) passes every check but slew: 30 pins are over the 0.2 ns limit.
The top (r12, routed against the slice views of r10) misses setup on the slices' channel inputs,
slew, IR drop and its gate-level runs; the channel inputs are fixed in r13's views, against which
the top has not been routed yet. Every open item is listed in `signoff/pending` with its figure.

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
uncertainty. Slice figures come from run r10 (`runs/`) and its sign-off run; bench figures from
`make bench`.

| target | specification | measured | run |
|---|---|---|---|
| slice setup at SS, `func` | met | -31.7 ps, 17 endpoints (SRAM read into the decompressor) | r10, sign-off |
| slice setup, `shift` | met | met | r10, sign-off |
| slice hold at FF and SS, both modes | met | met (worst +2.1 ps at FF in `func`) | r10, sign-off |
| slice slew (0.2 ns) | met | 380 pins over at SS, worst 0.428 ns | r10, sign-off |
| slice routing, DRC, LVS, antennas | clean | global route 0 overflow, detailed route 0 violations; sign-off's routing, drc, lvs and antenna checks pass | r10 |
| slice gate-level simulation | passes | every run with seed 3 stops 8 ns in on the APB slave's assertion (not yet diagnosed) | r10, sign-off |
| slice utilization | 54% | 58.0% | r10, `make checks-slice` |
| SLVT share | at most 35% of cells | 8.1% (slice) | r10 |
| slice clock skew and insertion | no figure in the specification | 84.3 ps; 277.6 to 361.8 ps | r10, `make checks-slice` |
| top global route | no overflow | 0 (16 extra iterations) | r11 |
| top setup and hold after global route (SS and FF, slice views) | met | setup -39.2 ps (channel ports into the slices), hold met | r11 |
| host read bandwidth | at least 30.5 B/cycle | 31.97 B/cycle | bench `+test=workload` |
| host write bandwidth | at least 30.5 B/cycle | 32.0 B/cycle | bench `+test=workload` |
| vector-cache hit latency | at most 8 cycles | 7 cycles | bench `+test=workload` |
| coverage | 90% of lines and branches | every line and branch, two unreachable arms excluded with reasons | `make bench` |
| channel between slices | 8 to 12 um | 8.64 um | `make checks-top` on the placed top |
| centre crossing (R10) | M5 and M7 under half the tracks | not measured on a routed top yet (`make checks-sensor-band`) | |
| static IR drop | 3% (VDD), 2% (sensor) | slice passes sign-off's `ir`; top not run | r10 |

## What is open

- The top's detailed route, fill, GDS and whole sign-off run, flat timing of the assembled
  engine, and the top's scan shift simulation. All the stages are written (`make top-gds`);
  the first detailed route of the top swung between 35 and 78 violations after its 14th pass
  and was stopped at 44 (r11).
- The slice's setup miss (-31.7 ps) and slew misses. `make slice-eco` repairs both on the
  extracted parasitics, but its detailed route stopped with DRT-1231 on a scan enable pin it had
  not touched.
- Slice utilization is 58.0% against 54%. The project's floorplan check allows 5 points around
  the target and so reports it as met; that allowance is itself an open item.
- The slice's gate-level runs with seed 3 stop on the APB slave's assertion 8 ns in. The cause is
  not diagnosed; the random initial state before the APB reset is the likely one.
- The specification gives no figure for clock skew or insertion delay, so `make checks-slice`
  reports the measured values and fails those two items.
- Four surviving mutants, all on the slice's write-line credits, are listed with their reasoning
  in the design review table.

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
