.. ------------------------------------------------------------------
.. r16_c4_clean_signoff.rst
.. Run C4 from a fresh clone, with the ECO stage and its sign-off run
.. ------------------------------------------------------------------

====================================================
Run C4: make signoff from a fresh clone, and S-C4
====================================================

``make signoff`` ran once, without a stop, in a fresh clone of commit
dbd57b7 with an empty build folder and the default 8 threads. It built
every stage from synthesis to finish with the ECO stage, the hand-off
views, the four-state run, the floorplan and SLVT checks, the scan shift
and BIST simulations on the final netlist, and ended with ``signoff run
signoff/tenaya_dls.toml -j 8 --record``, whose run is S-C4.

Against C3 the flow changed in two ways. Placement and global-route
repair buffer every wire longer than 100 um (specification 7), and the
ECO stage runs between detailed route and finish. Placement, the tree and
global route repeated exactly the placement and figures of a trial run of
the same commit's flow. The tools' lines follow.

.. code-block:: text

    place: utilization 52.40% of the L (cells 11352 um2, macros 13343 um2, core 47130 um2)
    cts: setup wns -0.4 ps tns -2 ps at SS, hold wns 14.4 ps at FF
    grt: setup wns 5.5 ps tns 0 ps at SS, hold wns 20.0 ps at FF, overflow 0
    grt: 92618 cells and 5436 taps in 12528 um2, SLVT 1.1%
    drt: 0 violations after detailed routing
    drt: runtime 3078 s
    eco: before repair setup 15.5 ps at SS, hold 5.9 ps at FF, 0 slew and 0 capacitance misses
    eco: nothing to repair, route.odb copied unchanged
    finish: setup wns 15.5 ps tns 0 ps at SS, hold wns 5.9 ps at FF, extracted
    finish: 1316 macro input pins, driver 4.9 um away on average, 48.3 um at most, 11 over 20 um
    finish: 3 load pins over 288 ps at SS, 1 of 1064 port nets over 100 um, listed in slew_nets.rpt
    four_state: pass
    check_floorplan: all checks pass in build/pnr/place.odb
    check_vt: 85252 instances, LVT 84191, RVT 771, SLVT 290 (0.34%, limit 32%)
    scan_shift: 16 of 16 chains pass, lengths 701..702, delays 701..703 cycles, 903 shift cycles
    bist_sim: 82 of 82 runs pass, cycles 2567 (AHB start), 2569 (TAP start)

1 Slew on long wires
====================

The finish stage lists every load pin within 10% of the 320 ps limit at
SS and every port net longer than 100 um. C3 had 26 such pins and 52
such nets. C4 has three pins and one net:

.. code-block:: text

    _106433_/A1                              _000790_                          289.4
    _108496_/A1                              _000790_                          288.7
    _106443_/A1                              _000795_                          288.0
    net73                                         135.5

The three pins are loads of two read-data registers of ``u_ls1``, whose
nets are 60 to 70 um long, and no port net. ``net73`` runs 135.5 um from
``input73``, which setup repair sized up to BUFx12f, to a BUFx12f
repeater; its load sees 88 ps. No ``dma_spix_data`` net is among them.

2 Hold margin
=============

Hold is repaired at FF with a 20 ps margin after the tree and again
after global route. The tree stage found 8,098 endpoints under the
margin, inserted 6,035 hold buffers and reached +14.4 ps on placement
estimates. Global-route repair inserted 205 more and reached +20.0 ps on
its estimates. Extraction of the routed wires read +5.9 ps, so about
14 ps of the margin goes between global-route estimates and extraction.

The worst hold endpoints at FF are port inputs. ``scan_in[14]`` reaches
``u_fs.u_pixel.g_channel[0].u_channel.product_high[2]_reg/SI`` with
+5.9 ps, and the ``dma_rin`` inputs reach ``u_eng.u_input`` with +9.8 ps
and up. Their hold is counted from the mean clock arrival of the port
registers, so a register that the tree clocks late keeps less of it.

The 1,316 macro inputs are driven from 4.9 um away on average. On the
1,296 address, data and mask pins, 710 are driven by a hold buffer, at
4.5 um on average and 18.9 um at most. Eleven drivers stand more than
20 um from their pin, all on ``ce_in`` and ``we_in``: collar gates
(OA21x2, OAI21x1) up to 48.3 um away, and hold buffers up to 28.2 um
away.

3 Sign-off run S-C4
===================

S-C4 judged every group. 27 passed, six had nothing to judge (frozen,
antenna, rebuilt, levels, faults, record), and one failed:

.. code-block:: text

    FAIL  rtl          3 of 6 items passed, 1556 s
            fail outputs: 2 of 257 outputs differ from the RTL: ahb_hrdata[28], ahb_hrdata[29]
            fail registers: 3190 of 11313 registers' next states differ from the RTL: ...
            fail macros: 30 of 1326 macro inputs differ from the RTL: u_ls3.u_ram/ce_in, ...
            note: 317 registers of the RTL have no partner: u_tap.result[3], ...
            note: 99 registers of the final netlist have no partner: scan_lockup_12_0, ...,
                  u_bist.u_march.drain_count_q[0] and 94 more
    PASS  equiv        6 of 6 items passed, 256 s
    SIGNOFF FAIL tenaya_dls (not signed off): 27 passed; failed: rtl

The table gives the main figures against S-C3.

=======================================  ==============  ==============
Figure                                   S-C3            S-C4
=======================================  ==============  ==============
Setup WNS at SS (func, bist)             +10.9 ps        +15.5 ps
Hold WNS at FF                           +2.4 ps         +6.3 ps
Hold WNS at SS                           +20.6 ps        +26.4 ps
Port-register skew at SS                 43.0 ps         45.3 ps
Clock-pin slew at TT                     40.0 ps         41.4 ps
Pins over the slew limit at SS           8               0
Worst slew at SS                         385 ps          289 ps
IR drop, worst rail                      1.68%           1.64%
Power at the workload                    97.0 mW         97.1 mW
Placed cells                             92,374          92,618
Mutants caught, all / control            26 / 17         28 / 19
Lines / branches covered                 99.6 / 97.6%    99.8 / 97.8%
equiv (final to synthesized)             pass            pass
rtl (final to RTL)                       pass            fail
=======================================  ==============  ==============

The port-register skew kept 0.2 ps of its 45.5 ps limit; the latest
register is ``u_eng.u_input.beat_data[75]_reg``, at 415 ps against a
mean of 370 ps at SS.

4 The rtl failure
=================

The synthesized netlist of C4 is byte for byte that of C3, since the RTL
and the synthesis scripts did not change. S-C4's equiv check proves the
final netlist of C4 equal to it in every register, output and macro
input, and S-C3's rtl check passed on C3's final netlist, made from the
same synthesized netlist. The rtl check on C4's netlist nevertheless
leaves 317 registers of the RTL without a partner, among them registers
whose names stand unchanged in the final netlist
(``u_bist.u_march.drain_count_q[0]`` is listed on both sides), and then
reports 89 registers and two outputs as differing. The three further
runs below, each with its own output folder and only the rtl check,
settle that the result follows the netlist and not the run:

=============================================  ==========  =========
Run                                            Netlist     rtl
=============================================  ==========  =========
R-C4a, commit dbd57b7 as in C4                 C4          fail, 340 s
R-C4b, without the project's macro model       C4          fail
R-C4c, patience 12 in place of 4               C4          fail
R-C3, commit dbd57b7                           C3          pass, 7 of 7, 424 s
=============================================  ==========  =========

The failure therefore does not come from the macro model of the bench,
from a time-out, or from the commit's configuration, and the tool's own
proofs contradict it. The full sign-off run on E-C3, C3 with 24 ECO
buffers, passes rtl with 7 of 7 items (``r15_eco_on_c3.rst``). Against
C3, the final netlist of C4 uses five cells of masters that C3 does not
(one AO21x2 in RVT, one BUFx12, one INVx6 and two OR2x2 in SLVT); whether
they matter to the check was not tried. Its cause inside the check was not found. It
stands in ``signoff/pending`` as a fault of the check, and the block is
not signed off.
