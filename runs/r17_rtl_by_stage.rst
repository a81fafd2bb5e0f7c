.. ------------------------------------------------------------------
.. r17_rtl_by_stage.rst
.. The rtl comparison of run C4 taken stage by stage
.. ------------------------------------------------------------------

==============================================
rtl comparison of run C4, stage by stage
==============================================

S-C4 failed the comparison of the final netlist with the RTL (``rtl``)
and nothing else (``r16_c4_clean_signoff.rst``). The check was run
again with signoff 1.6d on C4's final database, alone, and failed in
the same way:

.. code-block:: text

    FAIL  rtl          3 of 6 items passed, 331 s
            fail outputs: 2 of 257 outputs differ from the RTL: ahb_hrdata[28], ahb_hrdata[29]
            fail registers: 3190 of 11313 registers' next states differ from the RTL: ...
            fail macros: 30 of 1326 macro inputs differ from the RTL: u_ls3.u_ram/ce_in, ...
            note: 317 registers of the RTL have no partner: u_tap.result[3], ...
            note: 99 registers of the final netlist have no partner: scan_lockup_12_0, ...

1 Stage by stage
================

The check was then given C4's own databases of earlier stages in place
of the final one (``-D build=`` on a folder whose ``route/final.odb`` is
the stage's database), each in a run of its own. The global-route stage
was also repeated from C4's ``cts.odb`` with the same script and 8
threads, writing a database after each repair step. The repeated stage
ended in the same netlist as C4's ``grt.odb`` and failed in the same
way. The results are listed below.

=========================================================  ==================
Database                                                   rtl
=========================================================  ==================
C4 ``place.odb`` (scan stitched, placement repair)         pass, 7 of 7
C4 ``cts.odb``                                             pass, 7 of 7
global route, after the first repair_design                pass, 7 of 7
after the first setup repair                               pass, 7 of 7
after the first hold repair                                pass, 7 of 7
after the second repair_design                             pass, 7 of 7
after the second setup repair                              fail, 3 of 6
after the second hold repair                               fail, 3 of 6
C4 ``grt.odb``                                             fail, 3 of 6
=========================================================  ==================

The second setup repair made 18 changes to a netlist on which the check
passes. Written out as Verilog before and after it, they are eight pin
swaps on two-input AND, NAND and XOR gates and one three-input AND, three
new buffers, and the removal of two buffers (``wire15882`` on ``net4156``
and ``wire15884`` on ``net73``). Every swapped pin pair is symmetric in
the cell's function, and the removed buffers' output nets had one load
each, which was moved to the buffer's input net. The changes keep the
function, and equiv proves C4's final netlist equal to the synthesized
one. The check's verdict therefore turns on a change of structure, not
of function, and its fault was not found.

2 The buffers removed
=====================

The two removed buffers were repeaters that the second repair_design had
just put in for the 100 um wire length (specification 7). The first
setup repair had removed four such repeaters on the same nets
(``wire15503``, ``wire15511``, ``wire15512`` and ``wire15548``), and the
second repair_design put them back. Removing the one on ``net73`` left
that port net at 135.5 um in C4, the one port net over 100 um that the
finish stage listed. The last setup repair therefore runs with
``-skip_buffer_removal`` from commit b75317b on, so that the wire-length
repeaters stay. The first keeps its buffer removal, since the second
repair_design follows it.

The last two repair steps were repeated with this change from the
database after the second repair_design:

.. code-block:: text

    [INFO RSZ-0094] Found 96 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 6 buffers.
    [INFO RSZ-0051] Resized 61 instances: 11 up, 0 up match, 0 down, 50 VT
    [INFO RSZ-0043] Swapped pins on 14 instances.
    [INFO RSZ-0033] No hold violations found.
    worst slack max 6.18
    worst slack min 20.00

Setup at global route is +6.2 ps against +5.5 ps in C4, hold at FF stays
at 20.0 ps, and the rtl check passes on this database with 7 of 7 items
(463 s). The change was made for the repeaters. That the check then
passes is a result of the changed structure, and it does not show that
the check's fault is gone. Run C5 is the clean run with this change.
