.. ------------------------------------------------------------------
.. r26_m1_reset_busy.rst
.. The TAP reset busy flag, run M1 and its sign-off
.. ------------------------------------------------------------------

==========================================================
The TAP reset busy flag, run M1 and its sign-off
==========================================================

Release 1.3 started BIST for a TAP start that it then reported as
aborted, when the start was updated at the first or second ``tck`` edge
after an ``rst_n`` pulse during which ``tck`` was stopped (review row
R6-1). This record gives the mend, the tests that failed before it, the
trial that a crossing check stopped, and run M1, the full build of the
mended RTL with its sign-off.

1 Cause and mend
================

The TAP side's capture flop holds the pulse, and its two-flop
synchronizer passes it to the TAP side's registers at the third edge
after the pulse. The ``clk`` side leaves reset three or four ``clk``
cycles after ``rst_n`` rises. A start updated at the first or second
edge (``tck`` stopped in Exit1-DR, Exit2-DR or Update-DR) therefore
raised a request that a ``clk`` side already out of reset took, and the
TAP side dropped it at the third edge and recorded the abort.

``rst_n`` now also sets a chain of four flops on ``tck``, the reset busy
flag, which clears one stage an edge and falls at the fourth edge after
``rst_n`` rises. The ``clk`` side reads it through a two-flop
synchronizer of its own and takes a request only while it is low. The
first edge at which the TAP side takes the reset is the third at the
latest, and the flag falls at the fourth at the earliest, so the ``clk``
side never sees a request that the TAP side drops. The TAP side's
registers, its outcomes while ``tck`` runs and the minimum lengths of
``rst_n`` are unchanged (specification 4.3 and 4.4, interface 5.1).

The tests, each on the RTL of release 1.3 and on the mended RTL:

=================================  ==============================  ==========================
Test                               Release 1.3 RTL                 Mended RTL
=================================  ==============================  ==========================
``tb/unit/tap_run.sh``             FAIL, 11 of 1,667,182 checks:   PASS, 1,648,079 checks
                                   edges 1 and 2 and the nine
                                   stop-state cases, status 0100
                                   with one run
``make sim``, ``+test=resets``     BENCH FAIL, 5 errors: edges 1   BENCH PASS, 1,113,995
                                   and 2 and the three stop        cycles
                                   states, BIST_STATUS 00000001
``tb/unit/tap_gate_run.sh``        not run                         PASS, 513 trials
``tap_gate_run.sh``, crossing      FAIL, 288 of 1,290 trials       PASS, 1,290 trials,
run on gates, ``rst_n`` buffers    (865 of 12,214 checks), every   12,214 and 12,202
in both orders                     one with ``tck`` stopped        checks
``make check-resets``              not run                         pass
=================================  ==============================  ==========================

The unit bench stops ``tck`` in each of the three states for 50, 275
and 500 ``clk`` cycles after the block leaves reset. The resets run
reads ``BIST_STATUS`` on AHB-Lite 20 cycles after the update edge and
after the poll. On the mended RTL every case reads aborted with no run,
and the start sent again runs and is acknowledged. The other ten runs of
``make sim`` pass.

2 Trial with a shared first stage
=================================

The first form of the flag was three stages behind the capture flop
itself, cleared with it (commit 6d87fd6). Its run M0 was stopped in
global routing, after the crossing check on its clock-tree database
failed:

.. code-block:: text

    FAIL  crossings    12 of 13 items passed, 56 s
            fail reset/rst_n: rst_n to u_tap.u_command_tck.u_fabric_reset.stage1_reg: stage 1 of 2
            (u_tap.u_command_tck.u_fabric_reset.stage1_reg) must feed one flip-flop of its own clock and
            nothing else, and feeds u_tap.u_command_tck.u_fabric_reset.settle[0]_reg,
            u_tap.u_command_tck.u_fabric_reset.u_sync.stage1_reg

A chain of its own whose first stage is cleared and loads 1 equals the
capture flop, and Yosys merged the two in a test module, which gives
the same fan-out. The flag's flops are therefore set by ``rst_n`` and
shift in zeros (commit 6509ccc). The crossing check passed on the power
grid's and the clock tree's databases of M1 (15 of 15 and 13 of 13
items), and the rtl check on the power grid's database with the
[[retimed]] list unchanged (run T-M1b, section 5).

3 Run M1
========

Run M1 is ``make signoff THREADS=8`` in a fresh clone of commit
6509ccc, with ``build/`` a link to an empty folder. The stages report:

.. code-block:: text

    place: utilization 52.59% of the L (cells 11441 um2, macros 13343 um2, core 47130 um2)
    cts: setup wns -2.4 ps tns -23 ps at SS, hold wns 8.7 ps at FF
    cts: clk reaches its registers at 393 to 454 ps at SS, mean 438 ps
    grt: setup wns -1.4 ps tns -1 ps at SS, hold wns 18.8 ps at FF, overflow 0
    drt: 0 violations after detailed routing
    drt: runtime 2455 s
    eco: before repair setup 2.5 ps at SS, hold 2.4 ps at FF, 0 slew and 0 capacitance misses
    eco: port skew swaps at level 1, 7 buffers, skew 39.6 ps at SS, 0 later than 43.0 ps
    finish: setup wns 2.5 ps tns 0 ps at SS, hold wns 2.2 ps at FF, extracted

Synthesis gave 80,529 cells (80,283 in C6), and placement 93,540 with
the taps excluded (92,832 in C6). Global route read -1.4 ps of setup,
against +7.8 ps in C6, and detailed routing was started on it since the
flow's extracted setup had come out within 3 ps of the global route's
in C6. The ECO stage swapped seven leaf buffers of the engine's DMA
input registers to SLVT for port skew (nine in C6), and changed no wire.

The project's checks on M1's final netlist and databases:

.. code-block:: text

    four_state: 200 cycles, no control output unknown after reset
    check_floorplan: all checks pass in build/pnr/place.odb
    check_vt: 85993 instances, LVT 84953, RVT 833, SLVT 207 (0.24%, limit 32%)
    scan_shift: 16 of 16 chains pass, lengths 705..705, delays 705..706 cycles, 906 shift cycles
    bist_sim: 82 of 82 runs pass, cycles 2567 (AHB start), 2569 (TAP start)
    readback: func SS setup 2.522 hold 13.987
    readback: func FF setup 175.295 hold 2.307

4 Sign-off run S-M1
===================

The sign-off run that ends ``make signoff`` (``signoff run
signoff/tenaya_dls.toml -j 8 --record``, 33 minutes, bench of commit
6509ccc) passed 26 groups and failed rtl:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 346 s
    PASS  slack        90 of 90 items passed, 703 s
    PASS  power        4 of 4 items passed, 1252 s
    PASS  gatesim      22 of 22 items passed, 1280 s
    PASS  ir           2 of 2 items passed, 1408 s
    PASS  clocks       32 of 32 items passed, 1420 s
    PASS  drc          3 of 3 items passed, 1713 s
    PASS  mutants      2 of 2 items passed, 1714 s
    FAIL  rtl          3 of 6 items passed, 1718 s
            fail outputs: 14 of 257 outputs differ from the RTL: ahb_hrdata[0], ...
            fail registers: 4065 of 11341 registers' next states differ from the RTL: ...
            fail macros: 30 of 1326 macro inputs differ from the RTL: u_ls3.u_ram/ce_in, ...
    SIGNOFF FAIL tenaya_dls (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures against R-C6, the release run of release 1.3:

=====================================  ===============  ===============
Figure                                 R-C6             S-M1
=====================================  ===============  ===============
Setup WNS at SS (func, bist)           +5.4 ps          +2.5 ps
Setup WNS at SS (shift, capture)       +616.3 ps        +454.4 ps
Hold WNS at FF, TT, SS                 +3.7, +16.9,     +2.3, +11.1,
                                       +19.7 ps         +14.0 ps
Port registers from the mean arrival   38.0 ps          36.4 ps
Clock-pin slew at TT                   42.1 ps          36.9 ps
Power at TT, peak window               120.7 mW         120.9 mW
Static drop, VDD and VSS               1.70%, 1.75%     1.65%, 1.77%
Coverage, lines and branches           99.9%, 98.5%     99.9%, 98.5%
Mutants, all and control logic         93.3%, 95.0%     93.3%, 95.0%
Placed cells                           92,832           93,540
=====================================  ===============  ===============

The worst setup path runs from a line-store write-data register to the
vertical filter's folded sum, and the worst hold path from
``dma_rin_data`` [64] to the engine's input register at FF. Both margins
are thinner than C6's, and both pass. Power, drop and the bench figures
are those of C6 within 0.2 mW and 0.05 points.

5 The rtl check on M1
=====================

The rtl check was run alone on M1's databases with the [[retimed]]
list of commit 6509ccc, and on C6's placement at commit b2ecb2b:

=======  ======================================  ===================================
Run      Database                                rtl
=======  ======================================  ===================================
T-M1b    power grid (``pdn.odb``), before scan   PASS, 7 of 7, 485 s
T-M1c    placement (``place.odb``), scan         FAIL, 4,070 registers, 14 outputs,
         inserted and stitched                   30 macro inputs, 374 s
T-M1d    clock tree (``cts.odb``)                FAIL, the same, 380 s
T-M1e    final database                          FAIL, 4,065 registers, 14 outputs,
                                                 30 macro inputs, 383 s
T-M1f    placement with the four scan muxes of   FAIL, the same as T-M1c, 395 s
         the busy chain taken out
T-M1g    final database, [[retimed]] also        FAIL, the same as T-M1e, 347 s
         naming the seven groups that the
         check names after a wire
T-M1h    power grid with the flops swapped to    FAIL, 4,066 registers, 14 outputs,
         scan flops, chains not stitched         30 macro inputs
T-M1i    as T-M1h, the flops of ``u_fs`` not     PASS, 7 of 7, 548 s
         swapped
T-M1j    as T-M1h, the flops of ``u_fs``'s       FAIL, 4,071 registers
         submodules not swapped
T-M1k    as T-M1h, the 124 flops of ``u_fs``     PASS, 7 of 7, 623 s
         itself not swapped
T-M1l    as T-M1h, 69 of them not swapped: the   PASS, 7 of 7, 562 s
         beat, generator and pixel counters
T-M1m    as T-M1h, the other 55 not swapped      FAIL
T-M1n    as T-M1h, ``generator_x``,              FAIL
         ``generator_y`` and ``generator_on``
         not swapped
T-M1o    as T-M1h, ``pixel_x`` and ``pixel_y``   FAIL
         not swapped
T-M1p    as T-M1h, the 20 flops of               PASS, 7 of 7, 621 s
         ``beat_row`` and ``beat_column`` not
         swapped
T-C6p    C6's placement (``place.odb``), scan    PASS, 7 of 7, 542 s
         inserted, release 1.3 configuration
T-M1q    final database, commit ba5701c,         FAIL, the same as T-M1e, 443 s
         default draw
T-M1r    as T-M1q, ``--seed 2``                  PASS, 7 of 7, 646 s
T-M1s    as T-M1q, ``--seed 3``                  PASS, 7 of 7, 634 s
T-M1t    power grid, only the 20 flops of        PASS, 7 of 7, 568 s
         ``beat_row`` and ``beat_column``
         swapped
T-M1u    as T-M1t, their scan enables on a       PASS, 7 of 7, 559 s
         tie-low cell
=======  ======================================  ===================================

T-M1b proves M1's synthesized logic equal to the RTL at every output,
macro input and 11,423 of 11,599 register next states, with 176 of
36,104 compare points on the random runs, as on C6. From placement on,
the check leaves 352 registers of the RTL and 121 of the netlist
without a partner. Among them are registers that carry the same name
on both sides (``u_fs.state``, ``u_stat.pixel_y``,
``u_bist.u_march.element_q``), whose cones then read as differing. The
equiv check proves M1's final netlist equal to its synthesized netlist
register by register, with ``scan_en`` and ``scan_mode`` at 0, and with
them at 0 the scan flops and muxes change no function. T-M1f and T-M1g
rule out the busy chain's scan muxes and the wire-named groups, and
T-C6p shows the same list passing on C6's scan-inserted placement.
T-M1h to T-M1p took the power grid's database and swapped its flops to
scan flops with ``scan_swap_flops`` of ``flow/scan.tcl``, as placement
does, without stitching the chains. The swap alone brings the failure,
and the check passes as soon as the 20 flops of ``u_fs.beat_row`` and
``u_fs.beat_column`` stay plain flops, with every other flop swapped
(T-M1p). Their next states read the [[retimed]] register
``u_fs.last_column``, and in the passing runs they rest on the random
runs, in which most of their bits never change. As ``SDFHx1``
cells, whose scan input reads the flop's own output until the chains
are stitched and whose enable is held at 0, they have the function of
the plain flops, and the RTL of ``u_fs`` is the same as in C6. Why the
check then loses its partners across the block was not found.

T-M1q to T-M1u were run with the same signoff 1.6d. The default draw
still fails on the final database (T-M1q), while two other draws of the
command's sampled points pass it (T-M1r, T-M1s), with 11,427 and 11,426
register next states proved, 175 and 176 compare points on the random
runs, and no difference in 64 random runs of 20,000 cycles. A proof
holds whatever draw led to it, so the differences of the default draw,
which include cones such as ``u_fs.u_front_queue.head_data`` that the
other draws prove, come from the pairing and not from the netlist. T-M1t
and T-M1u swapped only the 20 beat flops of the power grid's database,
with a short scratch script that does what ``scan_swap_flops`` does for
those flops, and both pass, so these flops alone do not bring the
failure either. The item stands in ``signoff/pending`` as a fault of the
command, and equiv, gatesim, T-M1b, T-M1r, T-M1s and the scan shift and
BIST simulations on the final netlist stand in for it. A sign-off run
takes the default draw, so the other draws sign nothing off.

6 Sign-off run S-M1r
====================

With the rtl row in ``signoff/pending``, ``signoff run
signoff/tenaya_dls.toml -j 8 --record -D build=FOLDER`` on M1's build,
at commit fe22d18 with the benches of this release, took 30 minutes:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 590 s
    PASS  slack        90 of 90 items passed, 743 s
    PASS  bench        15 of 15 items passed, 1014 s
    PASS  gatesim      22 of 22 items passed, 1390 s
    PASS  ir           2 of 2 items passed, 1515 s
    PASS  drc          3 of 3 items passed, 1783 s
    PASS  mutants      2 of 2 items passed, 1806 s
    OPEN  rtl          3 of 6 items passed, 1824 s
    SIGNOFF OPEN tenaya_dls (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of S-M1. gatesim ran the resets run with the
stop-state cases on the synthesized and the final netlist from four
start states each, and passed. ``--record`` wrote the figures to
``runs/signoff.csv``. No release run was made, since ``--release``
allows no open item. A local run of ``.ci/run`` from a fresh clone of
commit fe22d18, with an empty home folder, printed ``ci: 9 passed, 0
failed`` in 16 min 43 s beside S-M1r.

S-M1b repeated the run without ``--record`` at commit 46860eb, after
runs T-M1q to T-M1u and with the pending row restated. It took 37
minutes and ended ``SIGNOFF OPEN tenaya_dls (not signed off): 28
passed; open: rtl``, with the figures of S-M1 (setup +2.5 ps at SS,
hold +2.3 ps at FF, 0 DRC violations). Its record group, not
applicable in S-M1r since that run wrote the figures, compares them
with ``runs/signoff.csv`` and passes, 21 of 21.

7 Open
======

- The rtl check fails on every scan-inserted database of M1 with the
  default draw, so release 1.4 is not signed off (section 5).
- Setup at SS has +2.5 ps and hold at FF +2.3 ps, thinner than C6's
  +5.4 and +3.7 ps.
- The crossing run on gates models no clock-tree skew, and
  metastability is not simulated anywhere.
- Not run: a release run, and the rtl check on C6's final database at
  this commit's configuration (its RTL is that of release 1.3).
