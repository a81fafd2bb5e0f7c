# Tenaya-DLS

Tenaya-DLS is the dual-layer LCD split processor of a mastering-monitor SoC.
It takes 3840x2160 HDR frames at up to 120 Hz, derives a 960x540 rear
(backlight) image by repeated blurring and correction against the diffuser,
and divides each front pixel by the upsampled blur of the rear drive, so
that the colour front panel and the monochrome rear panel together show the
frame. It is one flat block, `tenaya_dls`, in ASAP7 at 1.1 GHz, with ten
SRAM macros, scan, memory BIST and an IEEE 1149.1 TAP. Release 1.1 adds
the read-only register `CLIPPED`, the number of rear points that clipped
in the last correcting pass of a run, made as an ECO on the routed
database of release 1.0.

![Floorplan of run C5: the ten SRAM macros (u_ls line stores, u_ds delay stores, u_bs blur rows, u_ss statistics row), standard cells coloured by unit, and the notch](runs/layout.png)

## Releases

**Release 1.1** is commit 6654caa, and it is not signed off. It is
release 1.0's database with the `CLIPPED` ECO (specification 3.6 and 10,
interface 3.5): the patches in `eco/` change a copy of the RTL, model
and bench, the frozen synthesis script synthesizes the copy, and `make
eco1` copies the changed cones into C5's final database, clocks and
stitches the new flops, repairs, routes and finishes it. Run E2 made it
from copies of C5's final files, and its sign-off run S-E2 under
`signoff/tenaya_dls_eco1.toml` gives **SIGNOFF FAIL** with 25 groups passing, among
them equiv, frozen, drc, routing, electrical, clocks, ir and mutants.
Setup at SS misses on the ECO's own outputs `ahb_hrdata` [15:14] by
21.9 ps and the goal on `nets_rerouted` is missed, since E2 routed every
wire again. The runs are recorded in `runs/r22_eco1_clipped.rst`.

Since that release, the ECO stage routes only the ECO's nets and keeps
every other wire of C5 (specification 10.3). Runs E6 and E7 held the
start wires as special wiring, against which the router checks no corner
spacing, and their sign-off runs failed routing and drc on about 200
corner-spacing misses. Run E8 holds the start nets near the ECO's guides
as FIXED wires, which the router checks every rule against and leaves
in place, and runs the router's own check on the merged wires. In its
sign-off run S-E8, routing, drc and the goals failed only on the pending
rows of E6 and E7, under which nothing failed any more, and those rows
are removed. Frozen, slack (setup +14.4 ps and hold +3.0 ps, met in
every mode and corner), equiv, lvs, electrical, clocks, ir, gatesim and
mutants pass, and the rtl check stays open as a fault of the command
(`runs/r23_eco1_held_route.rst`, section 8). The route needed six rounds
of about 35 min, and the router's check still named two held nets
after the last, so S-E8 judged those wires as they were. Run again
with `--record` and only the rtl row pending (S-E8r), it gives
**SIGNOFF OPEN** with 28 groups passing and rtl open. Every project check passes on
E8 (scan 16 of 16 chains, BIST 82 of 82, four-state, floorplan, SLVT
1.00%).

**Release 1.0** is commit b75317b. Run C5 built it with one `make
signoff` from a fresh clone into an empty build folder, and S-C5 gives
**SIGNOFF PASS** with all 28 applicable groups passing. `signoff run
--release` passes on the same build (R-C5). The scan-mode constraints
were corrected since (clk and tck timed as one pair in shift and
capture, run H-C5, `runs/r20_scan_hold.rst`), and the timing models were
bounded by flat timing (run V-C5b, `runs/r21_bounded_models.rst`). The
release run on C5 at this commit's configuration (R-C5c) gives
**SIGNOFF PASS** with 29 groups passing and every figure of S-C5
(`runs/r23_eco1_held_route.rst`, section 6). The runs of release 1.0 are
recorded in `runs/r19_c5_release.rst`.

## Targets and results

The table below gives each target of the specification against the
figures of release 1.0 (run C5 and its sign-off run S-C5, whose figures
are in `runs/signoff.csv`) and of release 1.1 (run E2, its views V-E2
and its sign-off runs S-E2a, stopped before its end, and S-E2). The
ECO's rows of `runs/signoff.csv` now hold the figures of S-E8r
(`runs/r23_eco1_held_route.rst`).

| Target | Limit | 1.0 | 1.1 |
|---|---|---|---|
| Setup at SS, every mode | met | WNS +19.2 ps (func, bist), +632 ps (shift, capture), S-C5 | **-21.9 ps** (func, bist) at `ahb_hrdata` [15:14], +628 ps (shift, capture, V-E2), S-E2 |
| Hold at SS, TT and FF, every mode | met | WNS +7.0 ps (FF), +15.6 ps (TT), +28.0 ps (SS), S-C5 | WNS +7.1 ps (FF), +15.0 ps (TT), +26.0 ps (SS), S-E2 |
| Clock-pin slew at TT | at most 60 ps | 43.6 ps, S-C5 | 45.1 ps, S-E2 |
| Port registers from the mean clock arrival | 45.5 ps | 44.4 ps, S-C5 | 44.8 ps, S-E2 |
| Slew at SS (Liberty limit) | at most 320 ps | 0 pins over, worst 291 ps, S-C5 | 0 pins over, S-E2 |
| Port nets over 100 um | none (specification 7) | 0 of 1,064, C5 | 1 of 1,066, E2 |
| Static IR drop at the workload | 2.4% per rail | 1.64% (VSS), 1.47% (VDD), S-C5 | 1.64%, S-E2 |
| DRC, LVS, router | clean | clean, S-C5 | drc, routing and every LVS item clean, S-E2 |
| Equivalence, final netlist to synthesis | proved | every register and output, S-C5 | every register and output of the patched synthesis, S-E2 |
| Equivalence, final netlist to RTL | proved | 257 of 257 outputs, 11,374 of 11,548 registers proved, the rest by 20,000 random cycles, S-C5 (and R-C5c) | fails in S-E2 and again alone on E2 (`signoff/pending`, tool) |
| Rear row at W = 960 (`row_cycles`) | at most 485 cycles | 482 | 482, S-E2 bench |
| Front row at 3840 (`front_row_cycles`) | at most 3,878 cycles | 3,843 | 3,843 |
| Front latency (`front_latency`) | at most 13 cycles | 6 | 6 |
| BIST run (`bist_cycles`) | at most 2,999 cycles | 2,567 | 2,567 |
| BIST on the final netlist, each macro corrupted | reported at the right address | 82 of 82 runs, C5 | 82 of 82 runs, E2 |
| Scan shift on the final netlist | every chain flushes | 16 of 16 chains, C5 | 16 of 16 chains, E2 |
| Utilization of the L | 52% at placement | 52.40% placed, 54.89% routed without fill, C5 | **55.06%** routed without fill, E2 |
| SLVT share | at most 32% | 0.34% placed, C5 | 1.05% routed, fill counted, E2 |
| Scan chains | 16, lengths within one flop | 16 chains of 701 to 702, C5 | 16 chains of 704 to 705, E2 |
| Coverage of lines and branches | 90% | 99.8% and 97.8%, S-C5 | 99.8% and 97.8%, S-E2 |
| Mutants caught | locked bars | 93.3% of all, 95.0% in control logic, S-C5 | 93.3% of all, 95.0% in control logic, S-E2 |
| ECO size | goals of specification 10.4 | n/a | 982 cells added (at most 1,050), 224 removed (300), 0 moved (0), **39,664** nets rerouted (1,800), S-E2 |
| Instances | about 48,000 (estimate) | 92,620 cells and 5,436 taps routed, C5 | 93,378 cells, S-E2 |

The instance count is far over the estimate. The rear-row goal needs
LANES = 2, the products of the filters and the front solver cost more
cells than planned (`runs/r01_first_synthesis.rst`), and hold repair at
a 20 ps margin adds about 12,000 buffers.

## The ECO of release 1.1

The table compares the release 1.0 database with its ECO as released,
run E2 (`runs/r22_eco1_clipped.rst`), and as the stage made it in runs
E6 and E8 (`runs/r23_eco1_held_route.rst`).

| Figure | C5 (release 1.0) | E2 (release 1.1) | E6 | E8 |
|---|---|---|---|---|
| Cells added, removed, moved | n/a | 982 added, 224 removed, 0 moved, 97 start cells resized by the SLVT swaps (S-E2) | 973 added, 224 removed, 1 moved (S-E6), 31 start cells resized in repair and 17 swapped to SLVT | 971 added, 224 removed, 0 moved, 0 resized (S-E8) |
| Nets rerouted | n/a | 39,664 of the start nets (S-E2): every wire was routed again | 1,987 (S-E6): 1,784 routed, 114 of them start nets, and the nets of removed cells | 1,959 (S-E8, at most 2,100): 1,748 routed, 120 of them start nets, and the nets of removed cells |
| Setup WNS at SS | +19.2 ps (S-C5) | -21.9 ps at `ahb_hrdata` [15:14] (S-E2) | +1.5 ps (S-E6) | +14.4 ps (S-E8) |
| Hold WNS at FF | +7.0 ps (S-C5) | +7.1 ps (S-E2) | +5.6 ps (S-E6) | +3.0 ps (S-E8) |
| Static IR drop | 1.64% (S-C5) | 1.64% (S-E2) | passed (S-E6) | 1.64% (S-E8) |
| Routing and DRC in sign-off | clean | clean | 213 corner-spacing misses on M2 and M3 (routing), 104 of the deck | clean (S-E8) |
| Scan shift, BIST on the final netlist | 16 of 16, 82 of 82 | 16 of 16, 82 of 82 | 16 of 16, 82 of 82 | 16 of 16, 82 of 82 |
| Detailed route | 49 min on 8 threads, every net | 40 min on 14 threads, every net | 50 min on 14 threads in three rounds, the ECO's nets only | six rounds of 26 to 40 min on 14 threads, the ECO's nets only |

## RTL freeze

The RTL is frozen at commit a5c4e83, which took the TAP start bit out of
the test reset (review row R3-1). From then on an RTL change needs a
reason from a report, a review or a failing test. At freeze the L was
sized from the placed database of run P7 for 52% utilization: W = H =
251.4 um, a bounding box of 63,202 um2 (the die-area goal of the
limits), an L of 47,402 um2 and an L core of 47,130 um2 (specification
9.1, `runs/r12_c2_outline_repair.rst`).

## What is closed and what is open

Closed: the specification, interface, integration notes and review
table (`doc/`), the bit-exact reference model, the RTL, the testbench
(eleven runs) with coverage and mutants in CI, the mode constraints and
their stand-alone versions, synthesis, floorplan, power grid on a 50 um
bump checkerboard, scan insertion, placement, clock trees, routing on
M2 to M7, the final netlist, SPEF and GDS, the hand-off views with
bounded timing models and their read-back, and the project's own checks,
all for release 1.0. For release 1.1, the `CLIPPED` RTL, model and bench
as patches in `eco/`, whose lock, design and bench checks CI runs, the
review of the change (review rows R4-1 to R4-7), and the ECO stage from
the two syntheses to a routed, finished database.

Open in release 1.1 (`runs/r22_eco1_clipped.rst`,
`runs/r23_eco1_held_route.rst`):

- The held-net route does not converge by itself. Each round routes
  every ECO net again from its guides and can leave a marker of its own,
  and E8 took six rounds of about 35 min on 14 threads, two more than
  `make eco1` allows, with the router's check still naming two held
  nets after the last (section 8 of `runs/r23_eco1_held_route.rst`).
  The stage falls back to routing every wire again after four rounds. A
  round that keeps the wires of the last round and routes only the nets
  in its markers has not been written yet.
- The first round of E8 stopped on a pin without an access point
  (DRT-1231) of a held FIXED net. That net is held as a special net in
  the next round, which cost one round.
- The rtl check fails on the ECO's database (S-E2, S-E8, and again
  alone on E7), on registers and outputs that the ECO does not touch,
  while it passes on C5's database (R-C5c). It is listed as a fault of
  the command, and equiv and gatesim stand in.
- No `--release` run of the ECO: it must fail while the rtl row is
  open. `runs/signoff.csv` holds the ECO figures of S-E8r.
- No single clean `make signoff` of one commit has built both releases:
  E2 to E8 started from copies of C5's final files (review row R4-2).

Open in release 1.0: the flow's own ECO stage routes the touched nets
with every net's guides in place, which grew to 917,916 markers on C3,
so it closes only by routing every wire again (`runs/r15_eco_on_c3.rst`).
C5 needed no repair. Mutants 29, 30 and 109 survive the draw, and
`runs/r07_mutants.rst` argues that each changes no output.

## Not checked

- LVS: the kit has no LVS deck, so the sign-off command traces the GDS's
  metal and vias to the cells' pins and extracts no device.
- Antennas: the kit has no antenna rules, so no antenna check or repair
  runs.
- SRAM timing and power: the fakeram macros have one typical view, used
  at every corner with a 10% derate, so every path through a macro, the
  macros' power and the IR drop are estimates.
- RTL equivalence: 174 of 35,941 compare points of S-C5 rest on 20,000
  random cycles, not on a proof.
- DRC: the deck ran on 136 of the die's 676 windows, and markers of
  the 17 rules that stock blocks also break are not judged.
- Scan: no ATPG was run, so there are no patterns and no fault coverage.
- Timing models: they cover the functional mode only, and they match
  flat timing in the environment of the constraints (their drivers,
  loads and 5% derates), where every figure of every port agrees within
  0.002 ps at SS, TT and FF (run V-C5b, `runs/r21_bounded_models.rst`).
  A parent with other drivers or derates was not tried.

## Hand-off views

`make views` writes the views of the routed block into `build/views/`
from `build/route/final.odb` and the files of the same run, and reads
the constraints and views back. `make eco-views` writes the same views
of the ECO'd block into `build/eco1/views/`, with the ECO's chain file;
in run V-E2 every figure of its timing models lies within 0.002 ps of
flat timing at SS, TT and FF, and in run V-E8 (the views of E8) within
0.004 ps. `doc/integration.rst` is their
datasheet for chip integration.

| View | Path |
|---|---|
| Layout (GDS, SRAM macros as empty cells) | `build/views/tenaya_dls.gds` |
| Abstract (LEF) | `build/views/tenaya_dls.lef` |
| Timing models (Liberty, functional mode), late | `build/views/tenaya_dls_SS.lib`, `tenaya_dls_TT.lib`, `tenaya_dls_FF.lib` |
| Timing models, early (`read_liberty -min`) | `build/views/tenaya_dls_SS_early.lib`, `_TT_early.lib`, `_FF_early.lib` |
| Netlist (without fill and tap cells) | `build/views/tenaya_dls.v` |
| Parasitics (SPEF) | `build/views/tenaya_dls.spef` |
| Constraints by mode | `build/views/tenaya_dls_func.sdc`, `tenaya_dls_bist.sdc`, `tenaya_dls_shift.sdc`, `tenaya_dls_capture.sdc`, with `tenaya_dls_common.tcl` |
| Stand-alone constraints by mode and corner | `build/views/tenaya_dls_MODE_CORNER.sdc` (12 files) |
| Sequential Liberty for the scan modes | `build/views/liberty/asap7sc7p5t_SEQ_*.lib` |
| Pin order (port, edge, layer, x, y in um) | `build/views/tenaya_dls_pins.txt` |
| Scan chains | `build/views/tenaya_dls_scan_chains.txt` |
| Clock insertion delay per corner | `build/views/tenaya_dls_clocks_SS.txt`, `_TT.txt`, `_FF.txt` |
| Read-back of constraints and models | `build/views/readback.txt` |

The abstract covers M1 to M8 over the L and leaves the notch free. VDD
and VSS are pins on the M9 straps, where the bumps land. The timing
models take the arcs of every clocked port from flat timing of the
netlist and SPEF, one corner a session. A parent reads the late and the
early model of a corner with `read_liberty -max` and `-min` and derates
their clock-to-output arcs by 5%, while their checks carry the block's
own derates. `make views` fails when any figure of a model lies more
than 2 ps in the parent's favour. The mode constraints source the sign-off
command's `sdc.tcl` and expect `::clock_tree_built` set to 1 with
propagated clocks. The stand-alone constraints need neither: each budget
is resolved against the clock port with the reference register's
latency at its corner, and each exception keeps its reason. Read back on
the netlist and SPEF, they give the worst setup and hold of S-C5 in
every mode at SS and FF.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review (reStructuredText) |
| `model/` | bit-exact reference model, its checks, the vector generator |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, unit benches, simulation models |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `constraints/` | one SDC per mode and the merged flow SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and make fragments |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations of both releases, locked limits, open items |
| `eco/` | the RTL, model and bench changes of release 1.1, as patches |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the installed tools below and downloads nothing.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenSTA | floorplan, placement, clock tree, routing, timing |
| Verilator 5, Icarus Verilog 13 | testbench and unit benches |
| Python 3 | reference model and vector generation |
| KLayout | layout picture, and the GDS once routing lands |
| ASAP7 platform of OpenROAD-flow-scripts | libraries, LEF and macros, read where installed |

## Use

`make test` is the test command that CI runs. It checks the model, runs
the four-state reset simulation, runs `signoff run
signoff/tenaya_dls.toml --only lock,design,bench,mutants,coverage`,
applies the patches of release 1.1 to a copy and runs `signoff run
signoff/tenaya_dls_eco1.toml --only lock,design,bench` on it
(`make eco-signoff-function`), synthesizes and places the block, runs
the floorplan, supply and SLVT checks on the placed database, and runs
`signoff run --early` on it. It took about 17 minutes on 8 cores before
the ECO's bench was added, which takes about 5 minutes more.

`make signoff` rebuilds every result from the committed files: synthesis,
floorplan, power grid, placement, clock tree, global and detailed route,
the ECO stage on the routed database, finish (final database, netlist,
SPEF, GDS), the hand-off views with their read-back, the floorplan
picture, the project's own checks (four-state reset run, floorplan and
SLVT checks, scan shift and BIST simulations on the final netlist), and
the full sign-off run, whose figures go to `runs/signoff.csv`. Run C5
took 2 hours 4 minutes on 8 cores, with nothing for the ECO stage to
repair, and the views' read-back added since takes about 10 minutes
more (run V-C5). Detailed routing needs about 35 GB of memory, so it
must not share the machine with a sign-off run (runs C6 and the first
route of E2 were stopped by the out-of-memory handler).

`make signoff` then makes release 1.1 on that final database: the
patched copy and its synthesis (`make eco-source`, `make eco-synth`),
the patch (`make eco-patch`), the ECO stage (`make eco1`: patch, route,
threshold swaps and the frozen finish stage, into `build/eco1/route`),
its views (`make eco-views`), the project's checks on its netlist
(`make eco-checks`), a picture of the new cells and the nets that the
ECO routed (`make eco-image`) and its own sign-off run. The ECO stage of
run E6 took about 4 minutes for the patch, 50 for the held-net route in
three rounds (14 threads, about 20 GB), 3 for the threshold swaps and 5
for finish. If its fourth round still leaves markers, every wire
is routed again, which takes about 40 minutes more on 14 threads and
35 GB.

The ECO stage (`make eco`) extracts the routed database and repairs slew,
capacitance, setup and hold only where one is missed. With nothing to
repair it passes the database on unchanged. Otherwise it reroutes the
touched nets, and routes every wire again on its guides when that route
grows past 50,000 markers, which adds about 50 minutes
(`runs/r15_eco_on_c3.rst`).

Other targets: `make sim` (every bench run), `make cases` (regenerate the
vectors), `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make views`,
`make views-readback` (the read-back alone),
`make scan-sim`, `make bist-sim`, `make layout-image` (the picture above,
copied to `runs/layout.png`), `make check_floorplan`, `make check-vt`,
`make four-state`, `make unit` (every unit bench in `tb/unit/`),
`make check-resets` (no asynchronously asserted reset level is data to
more than one register), and for the ECO `make eco-source`, `make eco-synth`,
`make eco-patch`, `make eco1`, `make eco-views`, `make eco-checks`,
`make eco-signoff-function`.

`build/` holds every generated file. It may be a link to a cache folder,
and it is never committed. A stage is rebuilt when a file it reads is
newer than its output, or when the section of `flow/config.tcl` that it
reads has changed.
