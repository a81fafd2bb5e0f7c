.. ------------------------------------------------------------------
.. r22_eco1_clipped.rst
.. Clipped-count ECO on the routed release database
.. ------------------------------------------------------------------

==========================================================
Run E1: the clipped-count ECO on the routed database of C5
==========================================================

Release 1.1 adds the ``CLIPPED`` register as an ECO on the final database
of run C5 (specification 10). ``make eco-source`` applied
``eco/clipped_rtl.patch`` and ``eco/clipped_bench.patch`` to a copy of the
sources, the frozen synthesis script synthesized the patched RTL, and
``flow/eco1_patch.tcl`` and ``flow/eco1_route.tcl`` changed a copy of
C5's ``final.odb``, ``final.v``, ``final.spef`` and chain file in a build
folder of their own. The frozen finish stage then wrote the final files
into ``build/eco1/route``.

1 Patch
=======

The cone values of ``scripts/eco_cones.py`` marked 116 endpoints: the
pins of the 48 new flops and the D pins of 18 bits of the AHB read data
register, with the two outputs ``ahb_hrdata`` [15:14]. A first comparison
of the two netlists by structure marked 6,685 endpoints, since ABC maps
the flat netlist anew.

.. code-block:: text

    eco_cones: 48 new flip-flops, 116 changed endpoints, 787 cells to copy, 425 start nets reused
    eco1_patch: 48 flops and 789 gates added, 18 start pins rewired, 223 cells removed
    eco1_patch: 12 lockup latches added
    eco1_patch: after the patch setup 1.0 ps at SS, hold -27.7 ps at FF, 0 slew and 0 capacitance misses
    eco1_patch: after repair setup 5.6 ps at SS, hold 2.4 ps at FF, 0 slew and 0 capacitance misses
    eco1_patch: 129111 fill cells as before, 1438 start fill cells gone
    eco1_patch: 872 cells added, 223 removed, 1513 nets to route

The first patch took a frozen net in place of a patched one whenever
their random words were equal, and copied 510 cells. A review found
nets whose words were near constant, such as an address decode ANDed
with other conditions, matched to unrelated nets: with ``stat_en`` and
``fs_en`` low, a STATUS read of that layout returned bits [2:1] as 1
(review row R4-3). The patch now reuses a net only when its truth table
over the same leaves, at most 20 of them, is equal, and copies 787
cells. That first patch was routed (section 2) but not finished.

Repair saw setup +1.0 ps and hold -27.7 ps at FF on the frozen SPEF, with
the new nets unextracted. It added 13 fanout buffers where start nets
took new loads, 11 hold buffers on new scan links, and resized 8 start
cells on the reset gate of the read data outputs, which took the loads
of ``ahb_hrdata`` [15:14]. Of the 16 chains, chains 2 to 10 took the 26
engine flops between engine flops and chains 0 and 1 took regs flops
between regs flops, without a lockup latch. Chains 10 to 15 hold no
``clk_regs`` flop, so their 18 regs flops went in with a lockup latch at
each end of the group, 12 in all, with scan links up to 155 um. The
chains are now 8 of 704 and 8 of 705 flops.

2 Route
=======

E-C3's touched-net route grew to 917,916 markers in its first pass
(``runs/r15_eco_on_c3.rst``). Its log shows the cause: track assignment
laid 403,602 vertical and 283,435 horizontal wires, that is, wires for
every net, not for the 42 touched ones. The database keeps the global
route's guides of every net, and the router takes every net with guides
as one to route, over the wires that it keeps. A trial on C5's final
database with the wires of 40 small nets removed (run X-C5) shows it:

=======================================  ==============  ==============
Figure                                   guides kept     guides cleared
=======================================  ==============  ==============
Nets with guides                         94,119          40
Track assignment, vertical wires         403,602 (E-C3)  200
Markers after the first pass             917,916 (E-C3)  127
Markers after passes 2 to 4              stopped         80, 80, 80
Time of a pass over the die (8 threads)  n/a             19 min
=======================================  ==============  ==============

``flow/eco1_route.tcl`` therefore clears the guides of every net that
keeps its wires. The first three passes route only the nets without
wires, and from the fourth the router rips up and reroutes any net at a
marker. The 80 markers of X-C5 (26 metal spacing on M1, 54 on M2) did
not fall in three passes although no cell had changed. Their places
were not written: the router writes its marker report only at its end,
and the trial was stopped.

The touched-net route of the patch fell from 4,551 markers to 272 in 11
passes, 14 threads, and then by a few a pass:

.. code-block:: text

    markers after each pass: 4551 852 691 441 348 301 294 276 276 274 272 265
    Viol/Layer          M1     M2     V2     M3     V3
    Metal Spacing       26     56      0      0      0
    Short                0    148      1      4      0

The 26 metal spacing markers on M1 are those of X-C5. It was stopped
after the twelfth pass, and its marker report was not written. The route
of the first patch had fallen the same way (4,560, 769, 576, 352, 296).
The stage now stops the touched-net route after 12 passes, writes its
markers, and then routes every wire again on its guides, which is what
run E1 used.

3 Run E1 and its faults
=======================

Run E1 routed every wire again on its guides, 14 threads, clean after
47 min (18,101 markers after the first pass, 1,925 after the second, 0
after the ninth). The frozen finish stage then read it:

.. code-block:: text

    finish: setup wns -28.0 ps tns -314 ps at SS, hold wns 7.3 ps at FF, extracted
    finish: 125 load pins over 288 ps at SS, 4 of 1066 port nets over 100 um, listed in slew_nets.rpt

against C5's setup +19.2 ps, hold +6.2 ps and 4 load pins over 288 ps.
E1 had three faults, each from the patch stage:

- The read data outputs missed setup by up to 28 ps. The patch had
  taken the reset gate of the read data (``_073470_``, behind a tree of
  fanout buffers in the layout) for the new bits 15 and 14, and repair
  then resized the gate's buffers. Nets that the routed netlist gives
  more than eight loads, or a buffer, are no longer reused.
- The lockup latches drove scan links of up to 155 um, at up to 536 ps
  of slew against the 320 ps limit, and the new flops took their scan
  enable from their chain neighbour, up to 150 um away (388 ps). Repair
  had not seen either, because it read the frozen run's SPEF and the new
  nets carried no parasitics. Repair now reads placement estimates of
  every net, and a new flop takes the scan enable of the nearest start
  scan flop.
- Start nets that took new loads far away (``_036685_``, 372 ps) were
  not buffered, for the same reason.

4 Run E2
========

Run E2 made the patch again with those changes, at commit f3b5844, and
the threshold stage at commit 3a65938:

.. code-block:: text

    eco_cones: 48 new flip-flops, 116 changed endpoints, 866 cells to copy, 398 start nets reused
    eco1_patch: 48 flops and 868 gates added, 18 start pins rewired, 224 cells removed
    eco1_patch: after the patch setup 19.2 ps at SS, hold -28.3 ps at FF, 0 slew and 0 capacitance misses
    [INFO RSZ-0037] Found 20 long wires.
    [INFO RSZ-0038] Inserted 46 buffers in 29 nets.
    eco1_patch: after repair setup 19.2 ps at SS, hold 2.2 ps at FF, 0 slew and 0 capacitance misses
    eco1_patch: 982 cells added, 224 removed, 1625 nets to route

The patch left the frozen paths as they were (setup +19.2 ps, that of
C5), and no start cell was resized. E2 went straight to the route of
every wire, since E1 had shown the touched-net route stalling. Its first
route was stopped by the out-of-memory handler 13 minutes in, with the
release run R-C5b and a trial of CI beside it, and the second, alone on
14 threads, was clean after 40 min (17,759 markers after the first
pass, 1,969 after the second, 0 after the eighth).

The route moved the read data outputs' paths again. ``flow/eco1_timing.tcl``
extracts the routed database and swaps LVT and RVT cells on the data
paths within 10 ps of setup at SS to the SLVT cell of the same size,
which has the same footprint and pins and needs no new wire. A first
version also swapped the clock tree's buffers on those paths, and now
the buffers, inverters and clock gates between a clock root and a
clock pin are left out.

.. code-block:: text

    eco1_timing: routed setup -89.6 ps at SS, hold 5.8 ps at FF
    eco1_timing: after round 1, 109 swaps setup -21.1 ps at SS, hold 5.8 ps at FF
    eco1_timing: after round 2, 0 swaps setup -21.1 ps at SS, hold 5.8 ps at FF

The two paths left are the ECO's own: ``ahb_hrdata`` [15] and [14],
-21.1 and -18.4 ps, from the reset copy through the copied reset gate
(OR2, AND2 and two synthesis buffers), the new NOR2, two length
repeaters, the new output buffer and a third repeater. Every cell on
them is SLVT now.

The first finish of E2 stopped at its check of the GDS stream on 9
KLayout warnings ("joining path because of short-edged begin or end
segments" on M2), and a sign-off run on that database (S-E2a, stopped
before its end) failed routing with 19,541 minimum-area markers on M2
and lvs with 8 M2 wires missing from the GDS. Its note gave the cause:

.. code-block:: text

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The threshold stage had written its database after extracting it. It now
writes only the list of swaps, and ``flow/eco1_swap.tcl`` makes them on
the routed database, which keeps its patches. The finish stage then
passed:

.. code-block:: text

    eco1_swap: 109 cells swapped to SLVT
    finish: build/eco1/route/final.gds streamed without warnings
    finish: setup wns -21.1 ps tns -40 ps at SS, hold wns 5.8 ps at FF, extracted
    finish: 7 load pins over 288 ps at SS, 1 of 1066 port nets over 100 um, listed in slew_nets.rpt

In S-E2a, before it was stopped, equiv (6 of 6, the ECO'd netlist proved
equal to the patched synthesis), frozen (6 of 6), bench, gatesim (22 of
22), coverage, crossings, power, ir, electrical, clocks, sdc, exceptions
and constrained had passed, and slack had failed only on the outputs
``ahb_hrdata`` [15:14] at SS in func and bist.

5 Release run R-C5b
===================

``signoff run signoff/tenaya_dls.toml --release`` on C5's build, at
commit f3b5844 with the scan-mode constraints of run H-C5 and the
configuration split into ``signoff/tenaya_dls.common.toml``, passed 28
groups and failed rtl:

.. code-block:: text

    FAIL  rtl          3 of 6 items passed, 3801 s
            fail outputs: 2 of 257 outputs differ from the RTL: ahb_hrdata[28], ahb_hrdata[29]
            fail registers: 3189 of 11313 registers' next states differ from the RTL: ...
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL tenaya_dls (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

S-C5 and R-C5 passed rtl with 7 of 7 items on the same database and RTL
with the same signoff 1.6d, and equiv passes in R-C5b. The check read
the same RTL files with the same commands (its read scripts differ only
in their folders). The run shared the machine with the ECO's sign-off
run and a trial of CI. The inputs are the same to the byte, so the
item stands in ``signoff/pending`` as a fault of the command, with
equiv and gatesim, which pass, standing in.

6 Checks, views and sign-off of E2
==================================

The project's own checks on E2's final database and netlist: the
four-state run of the patched RTL passes, the scan shift passes on 16 of
16 chains (lengths 704 to 705, delays 704 to 706 cycles), the BIST
simulation on 82 of 82 runs, and the SLVT share is 1.05% of all
instances, fill counted. The floorplan check passes the macros and pins
and reads 55.06% utilization without fill, 0.06 points over the 52% +-
3 of the placement target (C5's routed database reads 54.89%), which
stands in ``signoff/pending``.

``make eco-views`` (run V-E2) wrote the views of E2 and read them back:

.. code-block:: text

    readback: SS models against flat, 2068 figures, furthest in the parent's favour 0.001 ps (panel_front_data[8] fall clock_to_output_max)
    readback: TT models against flat, 2068 figures, furthest in the parent's favour 0.002 ps (tap_tdi fall setup)
    readback: FF models against flat, 2068 figures, furthest in the parent's favour 0.001 ps (dma_rin_data[25] fall setup)
    func     SS        -21.920     25.986
    func     FF        173.488      7.120

The sign-off run S-E2 (``signoff run signoff/tenaya_dls_eco1.toml -j 10
--record``, 30 min) on E2's final database passed 25 groups: lock, placement, size, structure, grid, design, frozen (6 of 6, with the
224 removed cells and 60 added sinks under ``except``), crossings,
macros, electrical, parasitics, corners, bench, equiv (the ECO'd netlist
proved equal to the patched synthesis), coverage, power, gatesim, clocks,
exceptions, constrained, sdc, ir, routing, drc and mutants. LVS passed
every item and failed only on the row of the 8 missing wires of S-E2a,
which the run asked to remove, and which is removed. Setup at SS stays
open on ``ahb_hrdata`` [15:14], and the goal on ``nets_rerouted`` too:

.. code-block:: text

    OPEN  slack        88 of 90 items passed, 536 s
            fail output_setup/func/SS: -0.02192 ns (at least 0), u_rst_sync.g_copy[1].reset_copy_reg/QN to ahb_hrdata[15]; 5 of 240 endpoints miss, by 0.04231 ns in all
    OPEN  goals        9 of 10 items passed, 0 s
            fail nets_rerouted: 39664 (at most 1800)
    FAIL  rtl          3 of 6 items passed, 1799 s
            fail registers: 3199 of 11357 registers' next states differ from the RTL: u_fs.u_front_queue.head_data[0], ...
    SIGNOFF FAIL tenaya_dls_eco1 (not signed off): 25 passed; failed: rtl, lvs; open: slack, goals; not applicable: antenna, rebuilt, levels, faults, record

rtl fails as it does in R-C5b on C5's database (section 5), with the
same outputs ``ahb_hrdata`` [28] and [29] and registers that the ECO does
not touch. Since S-C5 and R-C5 passed it on the same database, RTL and
read commands, it stands in ``signoff/pending`` as a fault of the
command, and equiv and gatesim stand in for it. ``--record`` wrote the
ECO's 17 figures to ``runs/signoff.csv``.

=====================================  ================  =================
Figure                                 C5 / S-C5         E2 / S-E2
=====================================  ================  =================
Cells added, removed, moved            n/a               982, 224, 0
Cells swapped to SLVT                  n/a               109
Nets routed again                      n/a               every one
Setup WNS at SS                        +19.2 ps          -21.9 ps
Hold WNS at FF                         +7.0 ps           +7.1 ps (V-E2)
Port registers from the mean arrival   44.4 ps           44.8 ps (V-E2)
Scan chains                            701 to 702        704 to 705
Detailed route                         49 min, 8 thr.    40 min, 14 thr.
=====================================  ================  =================

Not run or open: the touched-net route with the start nets at its
markers routed as well (the third attempt), the ECO's release run
(``--release`` cannot pass with the open items), one clean ``make
signoff`` of one commit through both releases, and the rtl check of
R-C5b.
