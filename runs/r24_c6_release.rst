.. ------------------------------------------------------------------
.. r24_c6_release.rst
.. Full run C6 of release 1.2 and its sign-off
.. ------------------------------------------------------------------

==============================================
Run C6: release 1.2 from RTL, and its sign-off
==============================================

Release 1.2 holds the ``CLIPPED`` register of release 1.1 in its RTL,
together with two mends: a start written to ``CTRL`` is seen by the read
that follows the write (interface specification, section 3.5), and the
TAP side of the crossing takes the fabric reset through one synchronizer
(specification, section 4.3). The block is built by the full flow from
that RTL, so the ECO stage of release 1.1 is not part of the build (its
scripts run at commit b096e66). Power is now taken over the peak window
of the workload (specification, section 8).

1 Trial run
===========

A first run from the RTL with ``CLIPPED`` alone, before the mends, was
stopped in detailed routing after 19 minutes, when the mends were in and
the run below was started. Two detailed routes need about 31 GB each,
more than the machine leaves for two. Its placement and global route
read as C6's do (setup -9.9 ps placed, +2.5 ps at global route, no
overflow).

2 Run C6
========

Run C6 was made with ``make finish THREADS=8`` at commit 223b547, whose
RTL, constraints and flow scripts are those of the release commit apart
from the ECO stage's threshold swaps (section 4), which were added and
run on its routed database afterwards. The stages report:

.. code-block:: text

    place: utilization 52.51% of the L (cells 11405 um2, macros 13343 um2, core 47130 um2)
    cts: setup wns -9.5 ps tns -46 ps at SS, hold wns 15.0 ps at FF
    cts: clk reaches its registers at 406 to 454 ps at SS, mean 430 ps
    grt: setup wns 7.8 ps tns 0 ps at SS, hold wns 18.4 ps at FF, overflow 0
    drt: 0 violations after detailed routing
    drt: runtime 3419 s
    eco: before repair setup 5.4 ps at SS, hold 0.3 ps at FF, 0 slew and 0 capacitance misses

Synthesis gave 80,283 cells (79,841 in C5). The run took 1 h 34 min from
placement to the final database on 8 threads, 57 min of it in detailed
routing.

3 First sign-off run, S-C6a
===========================

``signoff run`` with the layout, logic and timing groups on C6's first
final database passed 18 groups and failed slack, clocks and rtl (goals
failed only because the bench was not run):

.. code-block:: text

    fail hold/func/FF: -0.000302 ns (at least 0), scan_in[3] to u_eng.u_input.queue[2][74]_reg/SI
    fail port_skew/func/SS/clk: 0.047452 ns (at most 0.04545), u_eng.u_input.beat_data[76]_reg/CLK at 0.4132, mean 0.3658; 5 of 1045 port registers over

The flow's ECO stage read hold +0.3 ps for the same path, inside its
2 ps margin, and passed the database on because it repaired only
negative slack. The late port registers are the DMA input registers of
the engine, behind the engine's clock gate and one level deeper than the
registers around them. Their leaf buffers are compact (the leaf of
``beat_data[76]`` spans about 1 um of sinks), so the delay lies in the
gated branch, not in a long leaf.

4 Threshold swaps in the ECO stage
==================================

The ECO stage now mends both without a wire change. A port register
later than 43 ps after the mean clock arrival, in the flow's derated
late arrival, takes the SLVT flavour of its leaf buffer, and of the next
buffer up in a second round. Hold under the 2 ps margin takes the next
slower flavour of one cell on the path that has at least 30 ps of setup.
The swaps are made on ``route.odb`` by ``flow/eco_swap.tcl``. A database
written from the ECO session itself, after its extraction and the swaps,
held wires encoded anew (net ``_006899_`` went from 147 decoder steps to
69, ending in a segment of 3 nm) and streamed with nine "short-edged
segment" warnings from KLayout, which stop the finish stage. Which
command of the session rewrites the wires was not found.

.. code-block:: text

    eco: 1045 port registers on clk, skew 52.1 ps at SS, 12 later than 43.0 ps
    eco: port skew swaps at level 1, 9 buffers, skew 41.6 ps at SS, 0 later than 43.0 ps
    eco: 9 cells to swap to another flavour for port skew and hold, no wire changes
    eco_swap: 9 cells swapped, no wire changed
    finish: setup wns 5.4 ps tns 0 ps at SS, hold wns 3.7 ps at FF, extracted

The nine leaf buffers of the engine's input registers became
``BUFx12_ASAP7_75t_SL``. The earlier capture clock also lifted the hold
miss at ``scan_in[3]``, so no hold swap was needed.

5 Sign-off run S-C6
===================

``signoff run signoff/tenaya_dls.toml -j 8 --record`` on C6's final
database with the swaps, at commit 0bf7947 with the benches and the
power window of this release, passed 27 groups and failed rtl alone:

.. code-block:: text

    PASS  slack        90 of 90 items passed, 694 s
    PASS  power        4 of 4 items passed, 1382 s
    PASS  clocks       32 of 32 items passed, 1660 s
    PASS  ir           2 of 2 items passed, 1700 s
    PASS  mutants      2 of 2 items passed, 2122 s
    PASS  drc          3 of 3 items passed, 2169 s
    FAIL  rtl          3 of 6 items passed, 2287 s
            fail outputs: 2 of 257 outputs differ from the RTL: ahb_hrdata[28], ahb_hrdata[29]
            fail registers: 3204 of 11361 registers' next states differ from the RTL: ...
    SIGNOFF FAIL tenaya_dls (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures against S-C5 are below.

=====================================  ===============  ===============
Figure                                 S-C5             S-C6
=====================================  ===============  ===============
Setup WNS at SS (func, bist)           +19.2 ps         +5.4 ps
Hold WNS at FF, TT, SS                 +7.0, +15.6,     +3.7, +16.9,
                                       +28.0 ps         +19.7 ps
Port registers from the mean arrival   44.4 ps          38.0 ps
Clock-pin slew at TT                   43.6 ps          42.1 ps
Power at TT                            97.1 mW, whole   120.7 mW, peak
                                       workload run     window
Static drop, VDD and VSS               1.47%, 1.64%     1.70%, 1.75%
Coverage, lines and branches           99.8%, 97.8%     99.9%, 98.5%
Mutants, all and control logic         93.3%, 95.0%     93.3%, 95.0%
Placed cells                           92,620           92,832
=====================================  ===============  ===============

Power is taken over the workload's peak window (1,808 to 41,249 ns of
the run, 39,441 ns), in which the engine runs its passes back to back
while both pixel streams flow. The macros draw 74.1 mW of the 120.7 mW.
At 1.25 times that power the worst rail drops 2.19%, under the 3% of the
requirements.

The rtl report is the one that the release run R-C5b gave on C5, whose
inputs S-C5 had passed with the same command
(``runs/r22_eco1_clipped.rst``, section 5): the proof reads about 3,100
registers as unmatched, among them ``u_bist.done_q``, which has that name
in the RTL and in the final netlist. It gave the same figures in S-C6a,
in S-C6 and in run T-C6, the rtl check run by itself at patience 8
beside S-C6 (510 s), so it does not come from a time-out. It stands in
``signoff/pending`` as a fault of the command, and equiv (the final
netlist proved equal to the synthesized one), gatesim (the bench on both
netlists) and the project's scan and BIST simulations on the final
netlist stand in. S-C6r, the same run with that row listed, is given in
section 7.

The cause was later found in the configuration, not the command: its
[[retimed]] entry named six of the 42 groups of RTL registers that
synthesis merges or replaces by a constant, and with all 42 the check
passes on C6 (``runs/r25_rtl_check_release.rst``, section 1).

6 Checks and views
==================

The project's own checks on C6:

.. code-block:: text

    four_state: 200 cycles, no control output unknown after reset
    scan_shift: 16 of 16 chains pass, lengths 704..705, delays 704..706 cycles, 906 shift cycles
    bist_sim: 82 of 82 runs pass, cycles 2567 (AHB start), 2569 (TAP start)
    check_floorplan: all checks pass in build/pnr/place.odb
    check_vt: 85690 instances, LVT 84617, RVT 830, SLVT 243 (0.28%, limit 32%)
    reset_fanout: pass

``make views`` on C6 (run V-C6) took 14 min on four threads. Its
read-back of the stand-alone constraints gives the sign-off slack in
every mode (func SS setup 5.379 ps, FF hold 3.740 ps), and the timing
models are bounded:

.. code-block:: text

    readback: SS models against flat, 2068 figures, furthest in the parent's favour 0.002 ps (tap_tms rise setup)
    readback: TT models against flat, 2068 figures, furthest in the parent's favour 0.002 ps (tap_tms rise setup)
    readback: FF models against flat, 2068 figures, furthest in the parent's favour 0.001 ps (ahb_hsize[2] fall setup)

7 Sign-off run S-C6r
====================

The same run again with ``--record``, with the rtl row in
``signoff/pending``, gave the same figures:

.. code-block:: text

    OPEN  rtl          3 of 6 items passed, 2375 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN tenaya_dls (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

8 Open
======

- rtl stays open as a fault of the command (section 5), so no
  ``--release`` run was made.
- The layout was built at commit 223b547. The threshold swaps and the
  finish stage were then run on its routed database with the flow of the
  release commit, so no single clean ``make signoff`` of the release
  commit has been run.
- Setup at SS has +5.4 ps and hold at FF +3.7 ps.
- The metastability of the new synchronizer stages is not simulated.
