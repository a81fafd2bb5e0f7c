.. ------------------------------------------------------------------
.. r25_rtl_check_release.rst
.. The rtl check on C6, the release run of release 1.3 and the clean
.. build G1
.. ------------------------------------------------------------------

=================================================================
The rtl check on C6, the release run R-C6 and the clean build G1
=================================================================

Release 1.2 left the sign-off command's rtl check open, listed as a
fault of the command (``runs/r24_c6_release.rst``, section 5). This
record shows that the configuration, not the command, was at fault, and
gives the release run and the clean build of release 1.3, whose RTL,
constraints and flow are those of release 1.2.

1 The rtl check again
=====================

Run T-C6a, ``signoff run signoff/tenaya_dls.toml --only rtl`` on C6's
build at commit 7517e81 (436 s), gave the report of S-C6 again: 3,204 of
11,361 registers, ``ahb_hrdata`` [29:28] and 30 of 1,326 macro inputs
read as differing, 317 registers of the RTL and 100 of the final netlist
without a partner. Its list of points that are not proved names each
register without a partner.

Of the 317 RTL registers, 227 carry no name of a register of the
synthesized netlist. 203 of them, in 42 groups, are registers that
synthesis merges into an equal register or replaces by a constant, and
the [[retimed]] entry of the sign-off configuration named only six of
these groups. Among them:

- the four copies of the line-store requests (``ls_ce``, ``ls_we``,
  ``ls_addr``), which load the same values and of which synthesis keeps
  the fourth;
- ``busy_q`` of ``bist_ctrl`` (``bist_busy``), which equals its collar
  copies;
- ``rdata_q`` [29:28] of the AHB-Lite interface, which load the same
  value as ``rdata_q`` [30]; in the final netlist ``ahb_hrdata`` [29:28]
  come from that register;
- lane copies of the filters' and the correction's Booth controls, and
  bits 3 to 12 of the TAP's BIST snapshot and of its tck-side copy.

The other 24, in six groups, are named by the check after a wire that
the RTL assigns from a register that synthesis keeps (``u_fs.pixel_row``
from ``pixel_y``). The remaining 90 have a register of the same name in
the synthesized netlist (``u_fs.state``, ``u_stat.pixel_y``). The 100
registers of the final netlist without a partner are five scan lockup
latches, the registers of those 90 names and the registers that the six
groups are named after.

Three trials of the check alone on C6, each with a scratch copy of the
configuration whose [[retimed]] entry named more groups:

=======  ==========================================  =========================
Run      [[retimed]] names                           rtl
=======  ==========================================  =========================
T-C6b    the 42 groups and the six named after a      PASS, 7 of 7, 643 s
         wire
T-C6c    those 48 and the 22 groups that have a       FAIL, 4,039 registers and
         partner of the same name                     14 outputs differ, 422 s
T-C6d    the 42 groups                                PASS, 7 of 7, 593 s
=======  ==========================================  =========================

T-C6c, which also named registers that have a partner of the same name,
failed on more registers and outputs than T-C6a. The configuration now
names the 42 groups of T-C6d, the registers that synthesis removes.
T-C6d reads:

.. code-block:: text

    PASS  rtl          7 of 7 items passed, 593 s
            pass outputs: 257 of 257 outputs proved equal to the RTL
            pass registers: 11420 of 11596 registers' next states proved equal to the RTL
            pass macros: 1326 of 1326 macro inputs proved equal to the RTL
            pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
            note: behind [[retimed]], and never changed in the random cycles: u_fs.beat_column[0], ... and 76 more
            note: not a full proof: 176 of 36089 compare points rest on 20000 random cycles

So the final netlist of C6 is proved equal to the RTL at every output
and macro input, and 176 of 36,089 compare points rest on the random
runs. 81 of those points, behind [[retimed]], never changed in the
random runs (``u_fs.beat_column`` [0] and others), so no run exercised
them.

Not found: why S-C5, R-C5 and R-C5c passed the check on C5 with the six
groups alone while R-C5b failed on the same inputs
(``runs/r22_eco1_clipped.rst``, section 5); the line-store request
copies and ``ID_VALUE`` were the same in release 1.0's RTL. The rtl row
of release 1.2 came from the incomplete [[retimed]] entry. The row of
release 1.1 was not tried again with the new entry on the ECO's
databases.

2 Release run R-C6
==================

``signoff run signoff/tenaya_dls.toml --release -j 6`` on C6's build at
commit b2ecb2b, with ``signoff/pending`` empty, took 38 minutes beside
the clean build of section 3:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 194 s
    PASS  lvs          7 of 7 items passed, 401 s
    PASS  slack        90 of 90 items passed, 756 s
    PASS  power        4 of 4 items passed, 1356 s
    PASS  ir           2 of 2 items passed, 1536 s
    PASS  clocks       32 of 32 items passed, 1577 s
    PASS  mutants      2 of 2 items passed, 2038 s
    PASS  drc          3 of 3 items passed, 2045 s
    PASS  rtl          7 of 7 items passed, 2306 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tenaya_dls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of S-C6 and S-C6r: setup +5.4 ps at SS (func,
bist) and +616.3 ps (shift, capture), hold +3.7 ps at FF, +16.9 ps at TT
and +19.7 ps at SS, 120.7 mW over the peak window, 1.75% drop, 92,832
placed cells, coverage 99.9% of lines and 98.5% of branches, mutants
93.3% and 95.0%.

3 Clean build G1 and its sign-off S-G1
======================================

Run G1 is ``make signoff THREADS=8 SIGNOFF_CORES=8`` in a fresh clone of
commit b2ecb2b, with ``build/`` a link to an empty folder. It ran beside
R-C6 until 18 minutes into detailed routing, and beside a local run of
``.ci/run`` from another fresh clone of the same commit during the
views. The stages report the figures of C6 line for line:

.. code-block:: text

    place: utilization 52.51% of the L (cells 11405 um2, macros 13343 um2, core 47130 um2)
    cts: setup wns -9.5 ps tns -46 ps at SS, hold wns 15.0 ps at FF
    grt: setup wns 7.8 ps tns 0 ps at SS, hold wns 18.4 ps at FF, overflow 0
    drt: 0 violations after detailed routing
    drt: runtime 2375 s
    eco: port skew swaps at level 1, 9 buffers, skew 41.6 ps at SS, 0 later than 43.0 ps
    eco_swap: 9 cells swapped, no wire changed

Its final netlist (``build/route/final.v``), DEF and swap list equal
C6's byte for byte. Its parasitics differ from C6's only in the
``*DATE`` line, and of its views only the three clock reports differ,
in the header line that names the database's path. Synthesis to the
final database took 63 minutes on 8 threads, 40 of them in detailed
routing, where C6's detailed routing took 57.

The project's checks on G1's final netlist and databases:

.. code-block:: text

    four_state: 200 cycles, no control output unknown after reset
    check_floorplan: all checks pass in build/pnr/place.odb
    check_vt: 85690 instances, LVT 84617, RVT 830, SLVT 243 (0.28%, limit 32%)
    scan_shift: 16 of 16 chains pass, lengths 704..705, delays 704..706 cycles, 906 shift cycles
    bist_sim: 82 of 82 runs pass, cycles 2567 (AHB start), 2569 (TAP start)
    readback: func SS setup 5.379 hold 19.669

Its sign-off run S-G1, the last step of ``make signoff``
(``signoff run signoff/tenaya_dls.toml -j 8 --record``, 33 minutes),
gave **SIGNOFF PASS**:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 152 s
    PASS  lvs          7 of 7 items passed, 291 s
    PASS  slack        90 of 90 items passed, 530 s
    PASS  power        4 of 4 items passed, 1042 s
    PASS  ir           2 of 2 items passed, 1233 s
    PASS  gatesim      22 of 22 items passed, 1242 s
    PASS  drc          3 of 3 items passed, 1553 s
    PASS  mutants      2 of 2 items passed, 1561 s
    PASS  rtl          7 of 7 items passed, 1854 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tenaya_dls: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock group found nothing to compare in that clone; R-C6 passed it
with 2 of 2 items. ``--record`` wrote the tenaya_dls rows of
``runs/signoff.csv`` equal to those of S-C6r, so the clone's tree stayed
clean, and ``make layout-image`` wrote ``runs/layout.png`` equal to the
committed one. ``make signoff`` took 1 hour 56 minutes in all: 63 to the
final database, 19 for the views and the project's checks, 33 for the
sign-off run.

A local run of ``.ci/run`` from a fresh clone of commit b2ecb2b, with
an empty home folder, printed ``ci: 9 passed, 0 failed`` in 776 s.

4 Release run R-G1
==================

``signoff run signoff/tenaya_dls.toml --release -j 12 -D build=FOLDER``,
with FOLDER the build folder of G1, at commit a2ed6d5, the commit of
release 1.3, took 29 minutes alone on the machine:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  slack        90 of 90 items passed, 340 s
    PASS  lvs          7 of 7 items passed, 359 s
    PASS  power        4 of 4 items passed, 988 s
    PASS  gatesim      22 of 22 items passed, 1035 s
    PASS  drc          3 of 3 items passed, 1232 s
    PASS  mutants      2 of 2 items passed, 1269 s
    PASS  rtl          7 of 7 items passed, 1584 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tenaya_dls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5 Open
======

- The [[retimed]] list follows what synthesis removes on this RTL. A
  change of the RTL or of synthesis that merges other registers fails
  the rtl check until the list is renewed.
- 81 compare points behind [[retimed]] never changed in the check's
  random runs.
- Setup at SS has +5.4 ps and hold at FF +3.7 ps.
