.. ------------------------------------------------------------------
.. r19_c5_release.rst
.. Run C5, its sign-off, and release 1.0
.. ------------------------------------------------------------------

===========================================================
Run C5: make signoff from a fresh clone, S-C5 and release
===========================================================

``make signoff`` ran once, without a stop, in a fresh clone of commit
b75317b with an empty build folder and the default 8 threads, from
00:27 to 02:31 (2 hours 4 minutes). Against C4 the flow changed in one
line: the last setup repair at global route keeps every buffer
(``r17_rtl_by_stage.rst``). Placement and the clock tree repeated C4's
figures exactly. The tools' lines follow.

.. code-block:: text

    place: utilization 52.40% of the L (cells 11352 um2, macros 13343 um2, core 47130 um2)
    cts: setup wns -0.4 ps tns -2 ps at SS, hold wns 14.4 ps at FF
    grt: setup wns 5.5 ps tns 0 ps at SS, hold wns 20.0 ps at FF, overflow 0
    grt: 92620 cells and 5436 taps in 12528 um2, SLVT 1.1%
    drt: 0 violations after detailed routing
    drt: runtime 3290 s
    eco: before repair setup 19.2 ps at SS, hold 6.2 ps at FF, 0 slew and 0 capacitance misses
    eco: nothing to repair, route.odb copied unchanged
    finish: setup wns 19.2 ps tns 0 ps at SS, hold wns 6.2 ps at FF, extracted
    finish: 4 load pins over 288 ps at SS, 0 of 1064 port nets over 100 um, listed in slew_nets.rpt
    four_state: pass
    check_floorplan: all checks pass in build/pnr/place.odb
    check_vt: 85252 instances, LVT 84191, RVT 771, SLVT 290 (0.34%, limit 32%)
    scan_shift: 16 of 16 chains pass, lengths 701..702, delays 701..703 cycles, 903 shift cycles
    bist_sim: 82 of 82 runs pass, cycles 2567 (AHB start), 2569 (TAP start)
    SIGNOFF PASS tenaya_dls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check passed on C5's global-route database in a run of its own
before detailed routing ended (7 of 7, 689 s), and again in S-C5 on the
final netlist:

.. code-block:: text

    PASS  rtl          7 of 7 items passed, 2027 s
    rtl registers 11374 of 11548 registers' next states proved equal to the RTL
    rtl random 0 differences from the RTL in 64 random runs of 20000 cycles

The four load pins over 288 ps are loads of one read-data net of
``u_ls1`` (291.1 ps at worst), as in C4. No port net is over 100 um, so
the repeater that C4 lost on ``net73`` stays.

1 Against C4
============

The table gives the figures of S-C4 and S-C5.

==========================================  ==============  ==============
Figure                                      S-C4            S-C5
==========================================  ==============  ==============
Verdict                                     FAIL (rtl)      PASS
Setup at SS (func, bist)                    +15.5 ps        +19.2 ps
Hold at FF, TT, SS                          +6.3, +14.5,    +7.0, +15.6,
                                            +26.4 ps        +28.0 ps
Port-register skew at SS (limit 45.5 ps)    45.3 ps         44.4 ps
Clock-pin slew at TT                        41.4 ps         43.6 ps
Worst slew at SS (limit 320 ps)             289 ps          291 ps
Port nets over 100 um                       1               0
IR drop, VSS                                1.64%           1.64%
Power at the workload                       97.1 mW         97.1 mW
Cells routed                                92,618          92,620
==========================================  ==============  ==============

2 Release run
=============

``signoff run signoff/tenaya_dls.toml --release -j 8`` ran on C5's build
in the same clone, with its own output folder, as run R-C5. Its lines
follow.

.. code-block:: text

    PASS  slack        90 of 90 items passed, 630 s
    PASS  drc          3 of 3 items passed, 1698 s
    PASS  rtl          7 of 7 items passed, 1923 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tenaya_dls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    real    32m18.804s

It gives the verdict of S-C5 and, in addition, passes ``record``: the
19 figures of C5 against ``runs/signoff.csv`` as C5's own run wrote it
with ``--record``, the file that is committed since. The pending list is empty, and the
release bars, which leave out no bench run since the project has no
extra bench, were met. Release 1.0 is therefore commit b75317b with the
routed database of run C5.

3 Views of the release
======================

The stand-alone constraints, the clock reports, the scan chain copy and
the read-back were added to ``make views`` after commit b75317b. Run
V-C5 ran ``make views`` and ``make layout-image`` of commit 9385759 on
C5's final database, read unchanged. It took 10 minutes. The read-back of the
stand-alone constraints on the netlist and SPEF gives the worst slack
of S-C5 in every mode, as the table shows (ps).

========  ======  ==============  ==============  ==============  ==============
Mode      Corner  Setup, V-C5     Setup, S-C5     Hold, V-C5      Hold, S-C5
========  ======  ==============  ==============  ==============  ==============
func      SS      19.213          19.213          28.043          28.043
bist      SS      19.213          19.213          28.043          28.043
shift     SS      631.517         631.52          28.043          28.043
capture   SS      631.517         631.52          28.043          28.043
func      FF      182.902         182.9           7.023           7.024
bist      FF      182.902         182.9           7.023           7.024
shift     FF      769.541         769.54          7.023           7.024
capture   FF      769.541         769.54          7.023           7.024
========  ======  ==============  ==============  ==============  ==============

S-C5's report gives five significant figures, so the last digit
differs by rounding only. Setup in shift and capture is the output
``tap_tdo``. Against flat timing at the DMA ports, the timing models
read 22 to 34 ps low in setup and 31 to 41 ps low in hold at SS (18 to
24 and 15 to 19 ps at FF), and their earliest clock-to-output is 22 to
163 ps late at SS (13 to 111 ps at FF), within 1 ps of V-C4
(``r18_views_readback.rst``). The clock reports give a clk insertion
delay of 369.5 ps at SS, 277.9 ps at TT and 227.2 ps at FF (mean over
10,998 registers) and tck 196.9, 152.2 and 128.0 ps. ``runs/layout.png``
is the picture of this run.

4 Run C6, stopped
=================

A second clean ``make signoff`` of commit c55fffb, which holds the views
above, was started while S-C5 was running. Its detailed route was
killed by the kernel's out-of-memory handler ten minutes in, at 27.3 GB,
while S-C5 and three clock-report sessions shared the machine:

.. code-block:: text

    Out of memory: Killed process 25684 (openroad.bin) total-vm:28513708kB, anon-rss:27916800kB

C6 was not run again, because a full run and its release run would not
have ended within the time left. Release 1.0 is therefore commit b75317b
with run C5, and its views come from V-C5. A detailed route of this
block must not share the machine with a sign-off run.
