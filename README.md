# Tenaya-DLS

Tenaya-DLS is the dual-layer LCD split processor of a mastering-monitor SoC.
It takes 3840x2160 HDR frames at up to 120 Hz, derives a 960x540 rear
(backlight) image by repeated blurring and correction against the diffuser,
and divides each front pixel by the upsampled blur of the rear drive, so
that the colour front panel and the monochrome rear panel together show the
frame. It is one flat block, `tenaya_dls`, in ASAP7 at 1.1 GHz, with ten
SRAM macros, scan, memory BIST and an IEEE 1149.1 TAP. Since release 1.0
it has the read-only register `CLIPPED`, the number of rear points that
clipped in the last correcting pass of a run, shows a start written to
`CTRL` to the read that follows the write, and takes the fabric reset on
the TAP side of the clock crossing through one synchronizer. Since
release 1.4 the `clk` side takes no TAP request while the TAP side's
reset busy flag is high, so no BIST run completes for a command
reported as aborted. It is built by the full flow from its RTL.

![Layout of run M1: the ten SRAM macros (u_ls line stores, u_ds delay stores, u_bs blur rows, u_ss statistics row), standard cells coloured by unit, and the notch](runs/layout.png)

## Releases

**Release 1.4** is commit ef4da99, and it is not signed off: every
group of the sign-off command passes except the rtl check, which stands
in `signoff/pending` as a fault of the command. Its RTL adds the reset
busy flag of the TAP side (specification 4.3, interface 5.1, review row
R6-1). A start updated at the first or second `tck` edge after an
`rst_n` pulse during which `tck` was stopped had started BIST and been
reported as aborted. One `make signoff` from a fresh clone of commit
6509ccc, whose RTL, constraints and flow are release 1.4's, into an
empty build folder (run M1, 1 hour 59 minutes) built it, with no ECO
(`runs/r26_m1_reset_busy.rst`). Its sign-off run S-M1r
at commit fe22d18, whose files differ from release 1.4's only in the
documents and run records, gives **SIGNOFF OPEN**: 27 groups pass, the
lock among them, and the rtl check is open. Later commits leave the
RTL, constraints, flow and sign-off configuration as they are. They add
the crossing run on gates to `tb/unit/tap_gate_run.sh`, restate the
abort sentences of interface 5.1 and integration notes 4, and record
runs T-M1q to T-M1u and the sign-off run S-M1b at commit 46860eb, which
again gives SIGNOFF OPEN with 28 groups passing. The rtl check proves
M1's database before scan insertion equal to the RTL (7 of 7) and fails
with its default draw on every database after it, although two other
draws pass M1's final database, the same configuration passes C6's
scan-inserted placement and equiv proves M1's final netlist equal to
its synthesized netlist. equiv, gatesim, the rtl check before scan, and
the scan shift and BIST simulations on the final netlist stand in for
it. The tenaya_dls rows of `runs/signoff.csv` hold the figures of
S-M1r. Every project check passes on M1: scan 16 of 16 chains, BIST 82
of 82 runs, four-state, floorplan, SLVT 0.24%, and the reset fan-out
check on the sources.

**Release 1.3** is commit a2ed6d5, and it is signed off, with the TAP
fault of row R6-1 in its RTL. Its RTL,
constraints and flow are those of release 1.2. Its sign-off
configuration names under [[retimed]] every RTL register that synthesis
merges into an equal register or replaces by a constant, which release
1.2's named only in part (`runs/r25_rtl_check_release.rst`). One `make
signoff` from a fresh clone of commit b2ecb2b, whose files differ from
this commit's only in the documents, into an empty build folder (run G1,
1 hour 56 minutes) built it, and its sign-off run S-G1 gives
**SIGNOFF PASS** with all 27 groups that apply in a clone passing. The
release run R-G1 (`signoff run signoff/tenaya_dls.toml --release`) at
this commit on G1's build gives **SIGNOFF PASS** with all 29 applicable
groups passing, the lock among them. G1's final netlist and DEF equal
those of C6, the database of release 1.2, byte for byte, and the release
run R-C6 on C6 at commit b2ecb2b passes as well
(`runs/r25_rtl_check_release.rst`).

**Release 1.2** (commit f3efc13) is not signed off. Run C6 built its
database (`runs/r24_c6_release.rst`), and its sign-off runs left the rtl
check open, listed as a fault of the command, which was the incomplete
[[retimed]] entry above.

**Release 1.1** (commit 6654caa) added `CLIPPED` alone, as an ECO on the
routed database of release 1.0, and is not signed off: its sign-off runs
left the rtl check open, and its held-net route needed six rounds
(`runs/r22_eco1_clipped.rst`, `runs/r23_eco1_held_route.rst`). Releases
1.2 to 1.4 need no ECO, so the ECO's patches (`eco/`), stages (`flow/eco.mk`,
`flow/eco1_*`) and configuration (`signoff/tenaya_dls_eco1.toml`) are
outside the build and CI. They run at commit b096e66, whose RTL is that
of release 1.0.

The tenaya_dls_eco1 rows of `runs/signoff.csv` hold the figures of
release 1.1's last sign-off run (S-E8r).

**Release 1.0** is commit b75317b. Run C5 built it with one `make
signoff` from a fresh clone into an empty build folder, and S-C5 gives
**SIGNOFF PASS** with all 28 applicable groups passing
(`runs/r19_c5_release.rst`).

## Targets and results

The table below gives each target of the specification against the
figures of release 1.3 (run C6 and its release run R-C6) and of release
1.4 (run M1 and its sign-off run S-M1r, which repeats the figures of
S-M1).

| Target | Limit | 1.3 | 1.4 |
|---|---|---|---|
| Setup at SS, every mode | met | WNS +5.4 ps (func, bist), +616 ps (shift, capture), R-C6 | WNS +2.5 ps (func, bist), +454 ps (shift, capture), S-M1r |
| Hold at SS, TT and FF, every mode | met | WNS +3.7 ps (FF), +16.9 ps (TT), +19.7 ps (SS), R-C6 | WNS +2.3 ps (FF), +11.1 ps (TT), +14.0 ps (SS), S-M1r |
| Clock-pin slew at TT | at most 60 ps | 42.1 ps, R-C6 | 36.9 ps, S-M1r |
| Port registers from the mean clock arrival | 45.5 ps | 38.0 ps, R-C6 | 36.4 ps, S-M1r |
| Slew at SS (Liberty limit) | at most 320 ps | 0 pins over, R-C6 | 0 pins over, worst 308 ps, S-M1r |
| Port nets over 100 um | none (specification 7) | 0 of 1,066, C6 | 0 of 1,066, M1 |
| Static IR drop at the peak workload | 2.4% per rail | 1.75% (VSS), 1.70% (VDD), R-C6, over the peak window (120.7 mW) | 1.77% (VSS), 1.65% (VDD), S-M1r, over the peak window (120.9 mW) |
| DRC, LVS, router | clean | clean, R-C6 | clean, S-M1r |
| Equivalence, final netlist to synthesis | proved | every register and output, R-C6 | every register and output, S-M1r |
| Equivalence, final netlist to RTL | proved | 257 of 257 outputs, 1,326 of 1,326 macro inputs, 11,420 of 11,596 registers proved, the rest by 20,000 random cycles, R-C6 | open (fault of the command): fails on every scan-inserted database of M1; before scan insertion 257 of 257 outputs, 1,326 of 1,326 macro inputs, 11,423 of 11,599 registers proved, the rest by 20,000 random cycles, T-M1b |
| Rear row at W = 960 (`row_cycles`) | at most 485 cycles | 482, R-C6 | 482, S-M1r |
| Front row at 3840 (`front_row_cycles`) | at most 3,878 cycles | 3,843, R-C6 | 3,843, S-M1r |
| Front latency (`front_latency`) | at most 13 cycles | 6, R-C6 | 6, S-M1r |
| BIST run (`bist_cycles`) | at most 2,999 cycles | 2,567, R-C6 | 2,567, S-M1r |
| BIST on the final netlist, each macro corrupted | reported at the right address | 82 of 82 runs, C6 | 82 of 82 runs, M1 |
| Scan shift on the final netlist | every chain flushes | 16 of 16 chains, C6 | 16 of 16 chains, M1 |
| Utilization of the L | 52% at placement | 52.51% placed, C6 | 52.59% placed, M1 |
| SLVT share | at most 32% | 0.28% placed, C6 | 0.24% placed, M1 |
| Scan chains | 16, lengths within one flop | 16 chains of 704 to 705, C6 | 16 chains of 705, M1 |
| Coverage of lines and branches | 90% | 99.9% and 98.5%, R-C6 | 99.9% and 98.5%, S-M1r |
| Mutants caught | locked bars | 93.3% of all, 95.0% in control logic, R-C6 | 93.3% of all, 95.0% in control logic, S-M1r |
| Instances | about 48,000 (estimate) | 92,832 cells and 5,436 taps routed, C6 | 93,540 cells and 5,436 taps routed, M1 |

The instance count is far over the estimate. The rear-row goal needs
LANES = 2, the products of the filters and the front solver cost more
cells than planned (`runs/r01_first_synthesis.rst`), and hold repair at
a 20 ps margin adds about 12,000 buffers.

## RTL freeze

The RTL was frozen at commit a5c4e83, which took the TAP start bit out
of the test reset (review row R3-1). From then on an RTL change needs a
reason from a report, a review or a failing test. Since then the RTL has
taken the `CLIPPED` register, the start shown to the next read (a read
right after a start returned the previous run's status), the TAP
side's single reset synchronizer (its registers could each take an
`rst_n` fall at a different `tck` edge) and the TAP side's reset busy
flag (a start updated just after an `rst_n` pulse with `tck` stopped ran
BIST and was reported as aborted). At freeze the L was sized from
the placed database of run P7 for 52% utilization: W = H = 251.4 um, a
bounding box of 63,202 um2 (the die-area goal of the limits), an L of
47,402 um2 and an L core of 47,130 um2 (specification 9.1,
`runs/r12_c2_outline_repair.rst`).

## What is closed and what is open

Closed: the specification, interface, integration notes and review
table (`doc/`), the bit-exact reference model, the RTL, the testbench
(eleven runs) with coverage and mutants in CI, the unit benches, the
reset fan-out check, the mode constraints and their stand-alone
versions, synthesis, floorplan, power grid on a 50 um bump checkerboard,
scan insertion, placement, clock trees, routing on M2 to M7, the ECO
stage's threshold swaps, the final netlist, SPEF and GDS, the hand-off
views with bounded timing models and their read-back, the project's
own checks, and every group of the sign-off command but the rtl check.

Open in release 1.4 (`runs/r26_m1_reset_busy.rst`):

- The rtl check of the sign-off command fails on every scan-inserted
  database of M1 with its default draw, and passes on the one before scan
  insertion, so the release is not signed off. On M1's final database
  two other draws (`--seed 2`, `--seed 3`) pass it, 7 of 7, so the
  failure lies in how the command pairs the registers, not in the
  netlist. The row in `signoff/pending` gives the runs, and equiv,
  gatesim, the check before scan and with the other draws, and the scan
  shift and BIST simulations on the final netlist stand in.
- The [[retimed]] list of the sign-off configuration names the RTL
  registers that synthesis removes, as found on C6, and serves M1's
  synthesis unchanged (run T-M1b). A change of the RTL or of synthesis
  that merges other registers fails the rtl check until the list is
  renewed from the check's list of points without a partner.
- Setup at SS has +2.5 ps and hold at FF +2.3 ps, thinner than C6's.
- Of `make unit` (about 18 minutes, 16 of them in the engine's bench),
  CI runs only the register and TAP benches (`make unit-ci`).
  `tap_gate_tb` drives `rst_n` pulses of 5 ns while `tck` runs, shorter
  than the minimum of interface 5.1, on the TAP side alone.
- The register block decodes the engine and BIST launch itself for the
  read multiplexer, with the same conditions as `seq_config` and
  `bist_ctrl`. `regs_tb` checks the two against each other only through
  its own stand-ins for those units, and the top-level bench through the
  full block.
- The reset busy flag is checked on gates with unit delays by
  `tap_cross_gate_tb` (`tb/unit/tap_gate_run.sh`), which joins both sides
  of the crossing. Each `rst_n` pin of the TAP side has a buffer of its
  own, in two orders, so that the capture flop sees the rise first in one
  netlist and last in the other. Clock-tree skew is not modelled.
- Mutants 29, 30 and 108 survive the draw. 108 is the fault that the
  earlier draw numbered 109, and `runs/r07_mutants.rst` argues that each
  changes no output.

## Not checked

- LVS: the kit has no LVS deck, so the sign-off command traces the GDS's
  metal and vias to the cells' pins and extracts no device.
- Antennas: the kit has no antenna rules, so no antenna check or repair
  runs.
- SRAM timing and power: the fakeram macros have one typical view, used
  at every corner with a 10% derate, so every path through a macro, the
  macros' power and the IR drop are estimates.
- RTL equivalence, in part: on M1's database before scan insertion
  (T-M1b), 176 of the rtl check's 36,104 compare points lie behind
  registers that synthesis removes and rest on 64 random runs of 20,000
  cycles, and 82 of them never changed in those runs, so no run
  exercised them. The scan-inserted databases are compared with it only
  through equiv.
- Metastability: no simulation models it. The TAP side's reset
  synchronizer and the reset busy flag are checked on gates with delays
  (`tb/unit/tap_gate_run.sh`), where each flop samples its input exactly
  at the edge.
- DRC: the deck ran on 136 of the die's 676 windows, and markers of
  the 16 rules that stock blocks also break are not judged (S-M1r).
- Scan: no ATPG was run, so there are no patterns and no fault coverage.
- Timing models: they cover the functional mode only, and they match
  flat timing in the environment of the constraints (their drivers,
  loads and 5% derates), where every figure of every port agrees within
  0.002 ps at SS, TT and FF (run V-M1, `runs/r26_m1_reset_busy.rst`).
  A parent with other drivers or derates was not tried.

## Hand-off views

`make views` writes the views of the routed block into `build/views/`
from `build/route/final.odb` and the files of the same run, and reads
the constraints and views back. In run V-M1, the views of M1, every figure
of the timing models lies within 0.002 ps of flat timing at SS, TT and FF
(2,068 figures of 517 ports a corner). `doc/integration.rst` is their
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
the netlist and SPEF, they give the worst setup and hold of S-M1 in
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
| `signoff/` | sign-off configuration, locked limits, open items, and the configuration of the ECO of release 1.1 |
| `eco/` | the RTL, model and bench changes of release 1.1 as patches, run at commit b096e66 |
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
the four-state reset simulation, the reset fan-out check and the
register and TAP unit benches (`make unit-ci`), runs `signoff run
signoff/tenaya_dls.toml --only lock,design,bench,mutants,coverage`,
synthesizes and places the block, runs the floorplan, supply and SLVT
checks on the placed database, and runs `signoff run --early` on it.
`.ci/run` took 20 min 47 s on 8 threads from a fresh clone of commit
39ee003, with an empty home folder.

`make signoff` rebuilds every result from the committed files: synthesis,
floorplan, power grid, placement, clock tree, global and detailed route,
the ECO stage on the routed database, finish (final database, netlist,
SPEF, GDS), the hand-off views with their read-back, the floorplan
picture, the project's own checks (four-state reset run, floorplan and
SLVT checks, scan shift and BIST simulations on the final netlist), and
the full sign-off run, whose figures go to `runs/signoff.csv`. Run M1
took 1 hour 59 minutes on 8 threads: 67 minutes from synthesis to the
final database, 41 of them in detailed routing, 23 for the views and the
project's checks, and 29 for the sign-off run. Detailed routing needs
about 29 GB of memory, so it must not share the machine with another
route.

The ECO stage (`make eco`) extracts the routed database. A late port
register or a hold miss under 2 ps on a path with setup to spare is
mended by threshold swaps of single cells, with no wire changed (run
M1: seven leaf buffers of the engine's DMA input registers). It repairs
slew, capacitance, setup and hold otherwise, and then reroutes the
touched nets, and routes every wire again on its guides when that route
grows past 50,000 markers, which adds about 50 minutes
(`runs/r15_eco_on_c3.rst`).

Other targets: `make sim` (every bench run), `make cases` (regenerate the
vectors), `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make views`,
`make views-readback` (the read-back alone),
`make scan-sim`, `make bist-sim`, `make layout-image` (the picture above,
copied to `runs/layout.png`), `make check_floorplan`, `make check-vt`,
`make four-state`, `make unit` (every unit bench in `tb/unit/`, about
18 minutes), and `make check-resets` (no asynchronously asserted reset
level is data to more than one register).

`build/` holds every generated file. It may be a link to a cache folder,
and it is never committed. A stage is rebuilt when a file it reads is
newer than its output, or when the section of `flow/config.tcl` that it
reads has changed.
