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

RESULTS_S_C6

6 Checks and views
==================

CHECKS_C6

7 Open
======

OPEN_C6
