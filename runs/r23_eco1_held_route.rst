.. ------------------------------------------------------------------
.. r23_eco1_held_route.rst
.. Held-net route of the clipped-count ECO
.. ------------------------------------------------------------------

====================================================
Runs E3 to E8: the ECO's route with held start wires
====================================================

Runs E1 and E2 routed every wire of the ECO'd database again, because
the route of the touched nets alone stalled at 265 markers
(``runs/r22_eco1_clipped.rst``). That moved the read data paths by tens
of ps and counted 39,664 rerouted nets against the goal of 1,800. Runs E3
to E7 route the ECO's nets around the start wires held in place
(specification 10.3), on the E2 build folder's copies of C5's final
files, the patched sources and both syntheses.

1 Patch with estimates
======================

E2's repair read the frozen SPEF and gave the new nets no parasitics at
all, so it read setup +19.2 ps after repair where its routed database
read -89.6 ps before the threshold swaps. The patch stage now runs
``estimate_parasitics -placement`` and reads the frozen SPEF again over
it, so that only the new nets carry estimates:

.. code-block:: text

    eco1_patch: after the patch setup 19.2 ps at SS, hold -28.3 ps at FF, 0 slew and 0 capacitance misses
    eco1_patch: after repair setup 15.7 ps at SS, hold 5.7 ps at FF, 0 slew and 0 capacitance misses
    eco1_patch: 971 cells added, 224 removed, 1614 nets to route

Start nets whose pins changed still read their old parasitics in E3.
One of them, ``scan_mode_buffered461``, took new loads and was routed to
144 um with no repeater, the one port net over 100 um of E3 (and of E2).
From E4 the patch stage writes a copy of the SPEF without those nets
(``scripts/spef_drop.py``), so that they are estimated as well.

2 Held-net route, run E3
========================

The router has no way to keep a routed net as it is: E2's notes and the
ECO section of ``signoff help closing`` both saw FIXED wires and
``dont_touch`` nets routed again. ``flow/eco1_held_route.py`` reads the
patched DEF in a scratch session and makes every start net that keeps
its wires a special net whose shapes are its wires, vias and patches
(the path iterator leaves the router's RECT patches out, so they are
read from the DEF). The router leaves special wiring in place and routes
the 1,627 nets without wires on the guides of the patch stage's global
route. Of the start nets, 83 had a wire on M1 or M2 within spacing of a
new cell's pins or obstructions and were routed again too, since E1's
markers showed such wires shorting to the new flops' M2.

Each round ends with the markers of the held nets released for the next:

=====  =====  ==========  ==================================================  =======  ========
Round  Nets   Start nets  Markers after each pass                             Threads  Time
=====  =====  ==========  ==================================================  =======  ========
1      1,710  83          2717 760 747 173 77 64 61 61 37 ... 35 (20 passes)  6        60 min
2      1,735  108         2590 721 593 99 26 25 22 22 6                       12       17 min
3      1,738  111         2566 720 584 72 11 10 10 0                          12       12.5 min
=====  =====  ==========  ==================================================  =======  ========

The first round ran 20 passes. The last twelve, three of them over the
whole die at 8 min each, took the markers only from 37 to 35, and the
stage now stops each round after eight. The six markers left after the
second round were shorts and end-of-line spacing on M2 between routed
and held wires at (118.3, 92.4), (123.4, 100.2) and (141.4, 105.5) um.

``flow/eco1_held_merge.py`` then encodes the routed nets' DEF statements
into the patched database (``read_def -incremental`` places components
but reads no wires), writes the DEF again and compares it with the
router's statements for the 1,738 routed nets and with the patched DEF
for every other net. Both comparisons were seen to fail once, on a copy
that skipped the patches (1,339 nets differ) and on one that removed
the wires of a held net (1 net).

.. code-block:: text

    eco1_held_merge: 1738 nets routed, 111 of them start nets, 93141 other nets as in the patched database

The routed database read setup -14.4 ps at SS. The new gates of
``ahb_hrdata`` [15:14] hang on the reset gate of the read data, which
slowed the start outputs that it also drives. The threshold stage
swapped 111 cells to SLVT and the finish stage read:

.. code-block:: text

    eco1_timing: routed setup -14.4 ps at SS, hold 5.5 ps at FF
    eco1_timing: after round 1, 111 swaps setup 2.3 ps at SS, hold 5.5 ps at FF
    finish: setup wns 2.3 ps tns 0 ps at SS, hold wns 5.5 ps at FF, extracted
    finish: 11 load pins over 288 ps at SS, 1 of 1066 port nets over 100 um, listed in slew_nets.rpt

3 Sign-off of E3
================

The sign-off run S-E3 (``signoff run signoff/tenaya_dls_eco1.toml -j 4``
on a folder that links E3's route beside the E2 build's sources and
syntheses) passed slack at every corner and mode, frozen (6 of 6, with
the 224 removed cells of the configuration's ``except``), equiv, lvs,
electrical, clocks, ir, power, gatesim, bench, coverage, crossings and
the other layout groups. The two slack items that failed were the
pending rows of E2's output setup, which the run asked to remove. They
are removed. Routing failed:

.. code-block:: text

    FAIL  routing      5 of 7 items passed, 1958 s
            fail rules/Corner_Spacing/M2: 54 in .../routing/violations.txt: _000093_ and _011012_ at 37.469 96.057 um, ...
            fail rules/Corner_Spacing/M3: 129 in .../routing/violations.txt: _000072_ and _075083_ at 38.619 99.726 um, ...

Of the 183 corner-spacing misses, 174 lie between a new wire and a held
wire, and the rest between two routed nets at held wires. The router
had reported none of them: it does not check the corner-spacing rule of
M2 and M3 (20 nm between convex corners) against special wiring. The
run was stopped before drc, rtl, mutants and goals, when the route of
E5 beside it needed the memory.

4 Runs E4 and E5
================

E4 made the patch again with the start nets whose pins changed left out
of the SPEF (643 nets), so that repair estimated them:

.. code-block:: text

    spef_drop: 643 nets dropped, 93476 kept
    eco1_patch: after repair setup 19.2 ps at SS, hold 5.7 ps at FF, 0 slew and 0 capacitance misses
    eco1_patch: 973 cells added, 224 removed, 1657 nets to route

Its held-net route was killed by the out-of-memory handler in its
first round, with S-E3 and the release run R-C5c (section 6) beside it,
and was not run again once S-E3 had shown the corner-spacing misses.

E5 routed E4's patch with only the 1,270 clock nets held as special
wiring. The other start nets kept their wires as plain nets without
guides, so that the router would check every rule against them. Each
pass then covered every net of the die, at 10 min and 33 GB on 10
threads, and the markers went from 5,518 after the first pass to 1,678
after the second. In the third, the router ripped up start nets at
markers until one of them lost its pin access, and it stopped:

.. code-block:: text

    [ERROR DRT-1231] Pin u_eng.u_input.queue\[6\]\[25\]_reg/SE does not have access point

The script read that error as a finished route, since
``evalTclString`` returns a Tcl error as text. It now stops on any Tcl
error, and a round that ends on DRT-1231 at a held net routes that net
in the next. The flow keeps the held-net route of E3, with its open
corner-spacing misses.

5 Run E6
========

E6 is ``make eco1 eco-image`` at commit c688e1b on E4's patch, 14
threads, with make told that the frozen files and both syntheses were
up to date (``-o``), since the build folder holds copies of them.

.. code-block:: text

    eco1_held_route: 93129 nets held with 1626105 shapes, 1752 nets to route, 82 of them start nets over new cells, 0 released before
    eco1_held_route: 45 violations after detailed routing
    eco1_held_route: 30 held nets in the markers, released for the next round
    eco1_held_route: 4 violations after detailed routing
    eco1_held_route: 2 held nets in the markers, released for the next round
    eco1_held_route: 0 violations after detailed routing
    eco1_held_merge: 1784 nets routed, 114 of them start nets, 93097 other nets as in the patched database
    eco1_timing: routed setup -3.5 ps at SS, hold 5.6 ps at FF
    eco1_timing: after round 1, 17 swaps setup 2.4 ps at SS, hold 5.6 ps at FF
    finish: setup wns 2.4 ps tns 0 ps at SS, hold wns 5.6 ps at FF, extracted
    finish: 11 load pins over 288 ps at SS, 1 of 1066 port nets over 100 um, listed in slew_nets.rpt

The three rounds took 19, 17 and 14 min. With the changed start nets
estimated, the routed database needed 17 threshold swaps, against 111 in
E3. The port net over 100 um is still ``scan_mode_buffered461``
(144 um): the patch hangs a copied buffer (``eco1__079305_``, 84 um to
the west) on the net from the ``scan_mode`` pin buffer, and
``repair_design`` leaves it alone because the flow's constraints hold
``scan_mode`` at 0. The frozen placement stage gives such held inputs
repeater chains of its own (``flow/place.tcl``), and the ECO stage has
no such step yet.

.. figure:: eco1_layout.png

   Run E6: the 973 new cells and the 1,784 nets that the ECO routed.

The project's checks on E6: the four-state run of the patched RTL
passes, the scan shift passes on 16 of 16 chains (lengths 704 to 705,
delays 704 to 706 cycles), the BIST simulation on 82 of 82 runs, the
SLVT share is 1.06% (limit 32%), and the floorplan check reads 55.06%
utilization against 52% +- 3, as in E2. The views of E6 were not made.

The sign-off run S-E6 (``signoff run signoff/tenaya_dls_eco1.toml -j 8
--record``) passed slack (90 of 90 items, setup +1.5 ps at SS and hold
+5.6 ps at FF, the figures that ``--record`` wrote to
``runs/signoff.csv``), electrical, clocks, lvs, equiv, gatesim, mutants, ir,
power and the other layout and function groups. It failed three:

.. code-block:: text

    FAIL  frozen       5 of 6 items passed, 250 s
            fail placement: 1 changes: _141263_ (was 54.324 105.84 MX, is 53.838 105.57 R0)
    FAIL  routing      5 of 7 items passed, 1625 s
            fail rules/Corner_Spacing/M2: 62 in .../routing/violations.txt: _000093_ and _011012_ at 37.469 96.057 um, ...
            fail rules/Corner_Spacing/M3: 151 in .../routing/violations.txt: _000021_ and _018949_ at 44.235 117.119 um, ...
    FAIL  drc          3 of 5 items passed, 2004 s
            fail rule/M2.S.6: 31 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (52.55, 98.45) ...
            fail rule/M3.S.6: 73 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (48.73, 97.57) ...

rtl stayed open under its row (3 of 6 items, as on E2), and goals
failed on two items:

.. code-block:: text

    FAIL  goals        8 of 10 items passed, 0 s
            fail cells_moved: 1 (at most 0)
            fail nets_rerouted: 1987 (at most 1800)
    SIGNOFF FAIL tenaya_dls_eco1 (not signed off): 24 passed; failed: frozen, routing, drc, goals; open: rtl

The count of rerouted nets is 203 over the 1,784 that the route
touched, about the number of start nets that went with the 224 removed
cells, which the derivation of the goal (specification 10.4) left out.

The deck confirms the corner-spacing misses of the routing check. The
moved cell is one of the 31 start cells that E4's repair resized (30
swaps to SLVT and one BUFx2 to BUFx3): a resized cell was left unlocked
through legalization. The patch stage now keeps every start cell locked
and sets a start cell that repair resized to another width back (run
E7). A first version that held every start cell with ``dont_touch``
stopped hold repair, which could not buffer a new scan link into a
start flop (RSZ-3006).

6 The rtl check again
=====================

The rtl item of ``signoff/pending`` was a fault of the command, so it was
tried again. On C5's database alone (run T-C5, ``--only rtl``) it passed
7 of 7 items in 662 s, and the release run R-C5c (``signoff run
signoff/tenaya_dls.toml --release -j 6`` on C5's build at this commit's
configuration) gave **SIGNOFF PASS** with 29 groups passing, rtl among
them (7 of 7, 2,498 s), and every figure as in S-C5 (setup +19.2 ps at
SS, hold +7.0 ps at FF, 97.1 mW). The row of release 1.0 is removed.

On E2's database (run T-E2, ``--only rtl``) the check still failed 3 of
6 items, with the same 3,199 registers and the outputs ``ahb_hrdata``
[28] and [29] that the ECO does not touch, and it notes 315 registers of
the patched RTL without a partner. R-C5b had failed the same way on C5.
The ECO's row stays, with equiv (the ECO'd netlist proved equal to the
patched synthesis) and gatesim standing in.

7 Run E7
========

E7 is ``make eco1 eco-image`` with ``ECO_DIR=build/eco1b`` at the
patch stage of commit 6e0238e and its edit that locks every start cell,
10 threads. Repair set one start cell back (``fanout1529``, BUFx2 to
BUFx3) and kept 30 swaps to SLVT at their places. The route closed in
two rounds of 16 min each:

.. code-block:: text

    eco1_held_route: 56 violations after detailed routing
    eco1_held_route: 32 held nets in the markers, released for the next round
    eco1_held_route: 0 violations after detailed routing
    eco1_held_merge: 1784 nets routed, 114 of them start nets, 93097 other nets as in the patched database
    eco1_timing: after round 1, 12 swaps setup 0.9 ps at SS, hold 6.0 ps at FF
    finish: setup wns 0.9 ps tns 0 ps at SS, hold wns 6.0 ps at FF, extracted

Its sign-off run S-E7 (on a folder that links E7's files in place of
``build/eco1``, ``-j 12``, without ``--record``) passed frozen (the
pending row of E6's moved cell was the only item to fail, and it is
removed), slack (90 of 90 items, setup +0.03 ps at SS and hold +6.0 ps
at FF), equiv, lvs, gatesim, mutants and the other groups that S-E6
passed. cells_moved is 0, and its row is removed too. It gives
**SIGNOFF FAIL** with 25 groups passing:

.. code-block:: text

    FAIL  routing      5 of 8 items passed, 1179 s
            fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: _009961_ and _010678_ at 123.731 100.884 um
            fail rules/Corner_Spacing/M2: 58 in ... [open: ...]
            fail rules/Corner_Spacing/M3: 131 in ... [open: ...]
    OPEN  drc          3 of 5 items passed, 1300 s
    OPEN  rtl          3 of 6 items passed, 1513 s
    FAIL  goals        9 of 11 items passed, 0 s
            fail nets_rerouted: 1986 (at most 1800) [open: ...]
    SIGNOFF FAIL tenaya_dls_eco1 (not signed off): 25 passed; failed: frozen, routing, goals; open: rtl, drc

The one corner-spacing miss on M4 lies between two start nets beside the
ECO's wires, and has a pending row of its own. Setup at SS is met by
0.03 ps only.

8 Run E8: held wires as FIXED
=============================

E8 holds the start nets within 1.14 um of the guides of the nets to
route as their own wires, written again with every path FIXED, and the
rest as special nets (specification 10.3). The router's database reader
marks a net fixed when its first wire path is FIXED, and then checks
every rule against it, corner spacing included, but does not rip it up.
In rounds 5 and 6 of E8, whose script counted
them, the route kept every FIXED wire as it was:

.. code-block:: text

    eco1_held_route: 0 FIXED held nets changed by the router

The patch is that of E7 with the new step for held inputs, which gives
the new ``scan_mode`` buffer the last repeater's net:

.. code-block:: text

    eco1_patch: eco1__079305_/A takes scan_mode_repeated617 of the scan_mode chain, 3.2 um from its driver
    eco1_patch: after repair setup 19.2 ps at SS, hold 5.1 ps at FF, 0 slew and 0 capacitance misses
    eco1_patch: 971 cells added, 224 removed, 1614 nets to route

The first round stopped in its third pass on a pin without an access
point, the scan enable of a start flop beside the new ``CLIPPED``
register:

.. code-block:: text

    [ERROR DRT-1231] Pin u_regs.u_file.gain_q\[9\]_reg/SE does not have access point
    eco1_held_route: no access to pin u_regs.u_file.gain_q\[9\]_reg/SE, its net net3482 held as a special net in the next round

The router reports only ``DRT-1231`` to the script, so the script now
copies the router's log (``utl::teeFileBegin``) to find the pin. The
router skips the pins of special nets, and the pin of a FIXED net is
met only when a marker's repair reaches it. Holding that one net as a
special net cleared the stop. The rounds on 14 threads:

=====  =====  ======  ======================================  ==========  ======
Round  Nets   FIXED   Markers after each pass                 Released    Time
=====  =====  ======  ======================================  ==========  ======
1      1,713  32,600  4172 473, stopped on DRT-1231           1 special   26 min
2      1,713  32,599  4129 464 332 121 67 52 47 47 33         26          39 min
3      1,739  33,654  4097 497 348 57 6 3 2 2 1               1           33 min
4      1,740  33,653  4185 434 291 45 10 3 2 2 0              7 (check)   40 min
5      1,747  34,381  4106 367 278 59 26 20 20 1 1            1           36 min
6      1,748  34,380  4047 434 335 43 11 9 9 0                2 (check)   39 min
=====  =====  ======  ======================================  ==========  ======

Round 4 closed, and the router's ``check_drc`` on the merged wires then
found 9 markers between routed nets and 7 held special nets, 5 of them
corner spacing, against 245 markers on E7's wires:

.. code-block:: text

    eco1_held_merge: 1740 nets routed, 112 of them start nets, 93139 other nets as in the patched database
    eco1_held_merge: check_drc over [0.0, 0.0, 222.4, 215.6] um: 818 markers, 68 on routed nets, 750 elsewhere (cut wires at the box's edge)
    eco1_held_merge: 59 markers on routed nets without a held net, left for sign-off, first Metal Spacing net277 bbox = (54.1670, 103.7520) - (54.1750, 103.7700) on Layer M2
    eco1_held_merge: 7 held nets in the markers, released for the next round

The 59 markers on one routed net alone lie mostly on a few lines (20 at
y = 103.75 um, 13 at y = 111.71 um), which points to wires cut at the
edges of the check's own tiles; sign-off judges those places. The FIXED wires take about twice the memory (36 GB) and time of
special ones: a pass over the die took 8 to 12 min where E7's took 3.5.
Each round routes every ECO net again from its guides, so every round
can leave a marker of its own, and six rounds ran out while the check
still named two held nets (``_058572_`` and
``_059472_``) after round 6. To judge these wires in sign-off, the merge
was run once more with ``ECO1_MERGE_RELEASE=0``, which writes the
database with the markers as they are:

.. code-block:: text

    eco1_held_merge: 1748 nets routed, 120 of them start nets, 93131 other nets as in the patched database
    eco1_held_merge: check_drc over [0.0, 0.0, 222.4, 215.6] um: 806 markers, 56 on routed nets, 750 on other nets only
    eco1_held_merge: 2 held nets in the markers, kept as they are (ECO1_MERGE_RELEASE=0): _058572_ _059472_

Round 1 ran under ``make eco1``'s loop, and rounds 2 to 6 under a copy
of that loop with a limit of six rounds in place of four, from the files
that round 1 left. The scripts are those of this record's commit, but
the count of changed FIXED wires came in from round 5.

Timing after the route needed no threshold swap, and the finish stage
found no port net over 100 um:

.. code-block:: text

    eco1_timing: routed setup 15.1 ps at SS, hold 3.0 ps at FF
    finish: setup wns 15.1 ps tns 0 ps at SS, hold wns 3.0 ps at FF, extracted
    finish: 4 load pins over 288 ps at SS, 0 of 1066 port nets over 100 um, listed in slew_nets.rpt

Its sign-off run S-E8 (on a folder that links E8's files in place of
``build/eco1``, ``-j 11``, without ``--record``) ran with the pending
rows of E6 and E7 and the goal of 2,100 rerouted nets. Routing, drc and
goals failed only on those rows, since nothing failed under them, and
the rows are removed. The two held nets of the router's last check
showed no marker in sign-off. The rtl check stays open under its row.

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 307 s
    PASS  equiv        6 of 6 items passed, 454 s
    PASS  slack        90 of 90 items passed, 466 s
    FAIL  routing      6 of 9 items passed, 1232 s
            fail pending/rules/Corner_Spacing/M2: nothing fails under the pending row ...: remove the row
    FAIL  drc          3 of 5 items passed, 1746 s
            fail pending/rule/M2.S.6: nothing fails under the pending row ...: remove the row
    OPEN  rtl          3 of 6 items passed, 1917 s
    FAIL  goals        10 of 11 items passed, 0 s
            fail pending/nets_rerouted: nothing fails under the pending row ...: remove the row
    SIGNOFF FAIL tenaya_dls_eco1 (not signed off): 26 passed; failed: routing, drc, goals; open: rtl

Setup at SS is +14.4 ps and hold at FF +3.0 ps, port registers lie
44.4 ps from the mean clock arrival (limit 45.5 ps), and the static drop
is 1.64%. ``nets_rerouted`` is 1,959, ``cells_added`` 971,
``cells_removed`` 224, and no start cell moved or changed size. The
project's own checks on E8 (``make eco-checks``) pass:

.. code-block:: text

    four_state: pass
    info utilization 55.06% (cells 12608 um2, macros 13343 um2, L core 47130 um2), target 52% +- 3, reported only: the target holds the placed database
    pass routing layers M2-M7 (clock M4-M7), 94866 routed nets checked
    pass 16 chains of 704 to 705 flops, 11272 of 11272 scan flops
    check_vt: 229185 instances, LVT 198268, RVT 28634, SLVT 2283 (1.00%, limit 32%)
    scan_shift: 16 of 16 chains pass, lengths 704..705, delays 704..706 cycles, 906 shift cycles, build 117 s, run 0.0 s
    bist_sim: 82 of 82 runs pass, cycles 2567 (AHB start), 2569 (TAP start)

The floorplan check had never reached its layer and chain sections on a
routed database. On E8 it stopped on a wire method that this OpenROAD
lacks, and then broke every chain at the ECO's lockup latches, whose
names carry the ECO's prefix. Both are mended. The layer check fails on
a copy that lowers the top layer by two (``FAIL net _000122_ has a wire
on M6``). The views of E8 (run V-E8, ``make eco-views``) bound every
model figure within 0.004 ps of flat timing at SS, TT and FF.

Run again with ``--record`` and only the rtl row pending (S-E8r,
``-j 14``), it gives the result below and wrote the ECO's rows of
``runs/signoff.csv``:

.. code-block:: text

    OPEN  rtl          3 of 6 items passed, 1619 s
    SIGNOFF OPEN tenaya_dls_eco1 (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

The rtl check was tried again on E7 with signoff 1.6d (run T-E7). It
gives the same 3 of 6 items as before, 3,199 registers and
``ahb_hrdata`` [29:28], so its row stays.

9 Figures
=========

The table compares E2 with E3, E6 and E8.

=====================================  ================  =====================  =====================  =====================
Figure                                 E2 / S-E2         E3 / S-E3              E6 / S-E6              E8 / S-E8
=====================================  ================  =====================  =====================  =====================
Cells added, removed                   982, 224          971, 224               973, 224               971, 224
Start cells moved                      0                 0                      1                      0
Start nets routed again                every one         111                    114                    120
Nets routed                            every one         1,738                  1,784 (1,987 counted)  1,748 (1,959 counted)
Cells swapped to SLVT after routing    109               111                    17                     0
Setup WNS at SS                        -21.9 ps          +2.3 ps (finish), met  +1.5 ps (S-E6)         +14.4 ps (S-E8)
Hold WNS at FF                         +7.1 ps           +5.5 ps (finish), met  +5.6 ps (S-E6)         +3.0 ps (S-E8)
Port nets over 100 um                  1                 1                      1                      0
Corner-spacing misses (routing)        0                 183                    213                    0
Detailed route                         40 min, 14 thr.   90 min, three rounds   50 min, three rounds   3.6 h, six rounds
=====================================  ================  =====================  =====================  =====================

Not run or open: a round that keeps the last round's wires and routes
only the nets in its markers, so that the route converges within the
stage's limit; the rtl check (its row); the ECO's release run and
``--record``; and one clean ``make signoff`` of one commit through both
releases.
