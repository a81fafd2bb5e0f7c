# Tenaya-DLS

Tenaya-DLS is the dual-layer LCD split processor of a mastering-monitor SoC.
It takes 3840x2160 HDR frames at up to 120 Hz, derives a 960x540 rear
(backlight) image by repeated blurring and correction against the diffuser,
and divides each front pixel by the upsampled blur of the rear drive, so
that the colour front panel and the monochrome rear panel together show the
frame. It is one flat block, `tenaya_dls`, in ASAP7 at 1.1 GHz, with ten
SRAM macros, scan, memory BIST and an IEEE 1149.1 TAP.

![Routed layout of run C4, signal layers M2 to M7](runs/layout.png)

The block is **not signed off**. It is taken from RTL to GDS by the
project's own Yosys and OpenROAD scripts in one `make signoff` from a
fresh clone (run C4), whose sign-off run S-C4 passes 27 groups, every
mode at SS, TT and FF included, and fails one: the comparison of the
final netlist with the RTL (`rtl`). The same check passes on the layout
of run C3, made from the byte-identical synthesized netlist, and the
equivalence of C4's final netlist with that synthesized netlist is
proved, so `signoff/pending` lists the failure as a fault of the check
(`runs/r16_c4_clean_signoff.rst`). The routed database E-C3, which is
C3 after the ECO stage, passes every group (SIGNOFF PASS in run S-E-C3,
`runs/r15_eco_on_c3.rst`), but it was built over three commits and not
by one `make signoff`, so it does not meet the project's rule for
sign-off. The RTL is frozen (see below).

## Targets and results

The table below gives each target of the specification against the
latest measured figure and the run that produced it. Run C4 is one `make
signoff` from a fresh clone of commit dbd57b7 into an empty build folder,
and S-C4 is the sign-off run that ends it
(`runs/r16_c4_clean_signoff.rst`, figures in `runs/signoff.csv`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS, every mode | met | WNS +15.5 ps (func, bist), +632 ps (shift, capture) | S-C4 |
| Hold at SS, TT and FF, every mode | met | WNS +6.3 ps (FF), +14.5 ps (TT), +26.4 ps (SS) | S-C4 |
| Clock-pin slew at TT | at most 60 ps | 41.4 ps | S-C4 |
| Port registers from the mean clock arrival | 45.5 ps | 45.3 ps | S-C4 |
| Slew at SS (Liberty limit) | at most 320 ps | 0 pins over, worst 289 ps | S-C4 |
| Static IR drop at the workload | 2.4% per rail | 1.64% (11.4 mV) | S-C4 |
| Power at the workload | none | 97.1 mW, of it 73.9 mW in the macros | S-C4 |
| DRC, LVS, router | clean | clean (LVS traces metal only, the kit has no deck) | S-C4 |
| Equivalence, final netlist to synthesis | proved | 11,227 of 11,227 registers and 257 of 257 outputs proved | S-C4 |
| Equivalence, final netlist to RTL | proved | **fails**: 2 outputs and 3,190 registers unmatched or differing (see below) | S-C4 |
| Rear row at W = 960 (`row_cycles`) | at most 485 cycles | 482 | bench `+test=workload` |
| Front row at 3840 (`front_row_cycles`) | at most 3,878 cycles | 3,843 | bench `+test=workload` |
| Front latency (`front_latency`) | at most 13 cycles | 6 | bench `+test=workload` |
| BIST run (`bist_cycles`) | at most 2,999 cycles | 2,567 | bench `+test=bist` |
| BIST on the final netlist, each macro corrupted | reported at the right address | 82 of 82 runs pass | C4, `make bist-sim` |
| Scan shift on the final netlist | every chain flushes | 16 of 16 chains | C4, `make scan-sim` |
| Utilization of the L | 52% | 52.40% (251.4 x 251.4 um, die area 63,202 um2 by its bounding box) | C4, `scripts/check_floorplan.tcl` |
| SLVT share | at most 32% | 0.34% | C4, `scripts/check_vt.tcl` |
| Scan chains | 16, lengths within one flop | 16 chains of 701 to 702 | C4 |
| Coverage of lines and branches | 90% | 99.8% and 97.8% | S-C4 |
| Mutants caught | locked bars | 93.3% of all, 95.0% in control logic | S-C4 (`runs/r07_mutants.rst`) |
| Instances | about 48,000 (estimate) | 92,618 cells and 5,436 taps routed | C4, `runs/r01_first_synthesis.rst` |

The instance count is far over the estimate. The rear-row goal needs
LANES = 2, the products of the filters and the front solver cost more
cells than planned (`runs/r01_first_synthesis.rst`), and hold repair at
a 20 ps margin adds about 12,000 buffers.

## RTL freeze

The RTL is frozen at commit a5c4e83, which took the TAP start bit out of
the test reset (review row R3-1). From then on an RTL change needs a
reason from a report, a review or a failing test. At freeze the L was
sized from the placed database of run P7 for 52% utilization: W = H =
251.4 um, a bounding box of 63,202 um2 (the die-area goal of the
limits), an L of 47,402 um2 and an L core of 47,130 um2 (specification
9.1, `runs/r12_c2_outline_repair.rst`).

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`, with the
review of the architecture changes as rows R3-1 to R3-5), the bit-exact
reference model, the RTL, the testbench (eleven runs) with coverage and
mutants in CI, the mode constraints, synthesis, floorplan, power grid on
a 50 um bump checkerboard, scan insertion, placement, clock trees,
routing on M2 to M7, the final netlist, SPEF and GDS, the hand-off views,
and the project's own checks: the four-state reset run, the floorplan,
supply, pin and chain check, the SLVT check, the scan shift simulation
and the BIST simulation with corrupted macros.

Closed since run C3: the slew misses on the long `dma_spix_data` port
nets (repair now buffers every wire over 100 um, and C4 has no load over
289 ps at SS and one port net over 100 um, at 88 ps), the ECO stage on
the routed database (`runs/r15_eco_on_c3.rst`), and mutants 0, 10, 95
and 103, which new bench checks catch (`runs/r07_mutants.rst`).

Open: the `rtl` failure of S-C4 in `signoff/pending`. In its place
stand the equiv proof of C4's final netlist against the synthesized
netlist, which is byte for byte that of C3 (compared with `cmp`), the
rtl pass on C3's final netlist (7 of 7, with 175 of 35,941 points
resting on 20,000 random cycles), and the simulations of C4's final
netlist: the bench in S-C4's gate-level runs (22 of 22), `make scan-sim`
and `make bist-sim`. The full sign-off run on E-C3, whose netlist comes
from the same synthesized netlist, passes rtl with 7 of 7 items. The ECO stage's first choice, a route of the touched nets
alone, grew to 917,916 markers on C3 as it had on C2; the stage closes
only by routing every wire again on its guides, which costs a full
detailed route. C4 needed no repair, so its ECO stage passed the routed
database on unchanged. The port-register skew of C4 keeps 0.2 ps of its
45.5 ps limit. The kit has no antenna rules, so no antenna repair runs,
and no LVS deck, so LVS traces metal to the cells' pins. Mutants 29, 30
and 109 survive the draw, and `runs/r07_mutants.rst` argues that each
changes no output.

## Hand-off views

`make views` writes the views of the routed block into `build/views/`
from `build/route/final.odb` and the files of the same run.

| View | Path |
|---|---|
| Layout (GDS, SRAM macros as empty cells) | `build/views/tenaya_dls.gds` |
| Abstract (LEF) | `build/views/tenaya_dls.lef` |
| Timing models (Liberty, functional mode) | `build/views/tenaya_dls_SS.lib`, `tenaya_dls_TT.lib`, `tenaya_dls_FF.lib` |
| Netlist (without fill and tap cells) | `build/views/tenaya_dls.v` |
| Parasitics (SPEF) | `build/views/tenaya_dls.spef` |
| Constraints by mode | `build/views/tenaya_dls_func.sdc`, `tenaya_dls_bist.sdc`, `tenaya_dls_shift.sdc`, `tenaya_dls_capture.sdc`, with `tenaya_dls_common.tcl` |
| Pin order (port, edge, layer, x, y in um) | `build/views/tenaya_dls_pins.txt` |

The abstract covers M1 to M8 over the L and leaves the notch free. VDD
and VSS are pins on the M9 straps, where the bumps land. Each timing
model is written in a session of its own from the extracted parasitics,
with the clock ports undriven and without derates and clock uncertainty,
which the parent applies. The SRAM macros have a typical view only, so
the models' figures are estimates. The constraints source the sign-off
command's `sdc.tcl` and expect `::clock_tree_built` set to 1 with
propagated clocks.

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
| `signoff/` | sign-off configuration, locked limits, open items |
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
synthesizes and places the block, runs the floorplan, supply and SLVT
checks on the placed database, and runs `signoff run --early` on it. It
takes about 17 minutes on 8 cores.

`make signoff` rebuilds every result from the committed files: synthesis,
floorplan, power grid, placement, clock tree, global and detailed route,
the ECO stage on the routed database, finish (final database, netlist,
SPEF, GDS), the hand-off views, the project's own checks (four-state
reset run, floorplan and SLVT checks, scan shift and BIST simulations on
the final netlist), and the full sign-off run, whose figures go to
`runs/signoff.csv`. Run C4 took 2 hours 3 minutes on 8 cores, with
nothing for the ECO stage to repair, and detailed routing needs about
35 GB of memory.

The ECO stage (`make eco`) extracts the routed database and repairs slew,
capacitance, setup and hold only where one is missed. With nothing to
repair it passes the database on unchanged. Otherwise it reroutes the
touched nets, and routes every wire again on its guides when that route
grows past 50,000 markers, which adds about 50 minutes
(`runs/r15_eco_on_c3.rst`).

Other targets: `make sim` (every bench run), `make cases` (regenerate the
vectors), `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make views`,
`make scan-sim`, `make bist-sim`, `make layout-image` (the picture above,
copied to `runs/layout.png`), `make check_floorplan`, `make check-vt`,
`make four-state`.

`build/` holds every generated file. It may be a link to a cache folder,
and it is never committed. A stage is rebuilt when a file it reads is
newer than its output, or when the section of `flow/config.tcl` that it
reads has changed.
