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
run and a trial of CI. The cause was not found, and the item stands in
``signoff/pending``.
