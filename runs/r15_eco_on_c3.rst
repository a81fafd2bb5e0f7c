.. ------------------------------------------------------------------
.. r15_eco_on_c3.rst
.. ECO stage on the routed database of run C3
.. ------------------------------------------------------------------

===========================================
Run E-C3: the ECO stage on the routed C3
===========================================

The ECO stage (``flow/eco.tcl``, ``flow/eco_route.tcl`` and
``flow/eco_route.sh``) runs between detailed routing and finish. It
extracts the routed database with the finish stage's rules, and repairs
only when a slew or capacitance limit or the setup or hold slack is
missed. With nothing to repair, ``route.odb`` is copied to ``eco.odb``
unchanged. Otherwise the repair runs between ``global_route
-start_incremental`` and ``-end_incremental``, with the cells that it
does not resize locked in legalization. Every net whose pins were
changed, moved or resized loses its wires. The detailed route then
tries, in order, the touched nets, the touched nets with those of any
pin that the router reports without access (DRT-1231), and every wire
again on the guides that the database keeps. A touched-net route that
passes 50,000 markers, three times the peak of a full route of the
block, is stopped.

E-C3 ran the stage at commit fa98c29 on ``route.odb`` of run C3 (a copy
in its own build folder, 6 threads for the repair and the first route, 8
for the full route), and finish at commit 22ae47a. The repair found the
eight slew misses of S-C3 and ten more nets within its 10% margin:

.. code-block:: text

    eco: before repair setup 10.9 ps at SS, hold 2.2 ps at FF, 8 slew and 0 capacitance misses
    [INFO RSZ-0034] Found 18 slew violations.
    [INFO RSZ-0038] Inserted 24 buffers in 18 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    eco: 42 nets to route again, 0 nets removed

The route of the 42 touched nets behaved as the second attempt of run
C2 did: 917,916 markers at half of the first pass, 35 GB, after 7
minutes. It was stopped by hand (the marker limit was added after this
run, from it). The count matches the 917,303 of run C2 within 0.1%
although other nets were touched, so it does not follow from the
changed nets; its cause was not found. Routing every wire again on its
guides then finished clean:

.. code-block:: text

    eco_route: all, wires of 93855 nets removed
    eco_route: 0 violations after detailed routing
    eco_route: runtime 2760 s
    finish: setup wns 17.0 ps tns 0 ps at SS, hold wns 3.5 ps at FF, extracted
    finish: 1 load pins over 288 ps at SS, 42 of 1064 port nets over 100 um, listed in slew_nets.rpt

The table compares C3 before and after the stage, on the flow's own
extraction.

=====================================  ==========  ==========
Figure                                 C3          E-C3
=====================================  ==========  ==========
Setup WNS at SS                        +10.9 ps    +17.0 ps
Hold WNS at FF                         +2.2 ps     +3.5 ps
Load pins over 320 ps at SS            8           0
Worst load slew at SS                  385.4 ps    304.2 ps
Load pins over 288 ps at SS            26          1
Port nets over 100 um                  52          42
Router violations                      0           0
Detailed route time                    53 min      46 min
=====================================  ==========  ==========

The sign-off command judged the repaired layout with ``signoff run
signoff/tenaya_dls.toml --only electrical,slack,clocks -D build=`` the
E-C3 folder (run S-E-C3). Slack passed 90 of 90 items and clocks 32 of
32. Electrical passed every limit and failed only on the pending row of
the slew misses, which the tool asks to remove once nothing fails under
it.

=====================================  ==========  ==========
Sign-off figure                        S-C3        S-E-C3
=====================================  ==========  ==========
Setup WNS at SS (func)                 +10.9 ps    +17.0 ps
Hold WNS at FF (every mode)            +2.4 ps     +3.8 ps
Hold WNS at SS (every mode)            +20.6 ps    +20.9 ps
Port-register skew at SS               43.0 ps     43.4 ps
Worst slew at SS                       385.4 ps    304.2 ps
Pins over the slew limit at SS         8           0
=====================================  ==========  ==========

The touched-net route, the first choice of the stage, did not work on
this database. The stage still closes its misses by the third try, at
the cost of a full detailed route. The other sign-off groups (DRC, LVS,
equivalence, power and drop) were not run on E-C3.

Full sign-off run S-E-C3
========================

After run C4 had failed the rtl check (``r16_c4_clean_signoff.rst``),
the whole sign-off run was made on E-C3: ``signoff run
signoff/tenaya_dls.toml -D build=`` the E-C3 folder, ``-j 8``, from a
checkout of commit 1b3ffed whose ``signoff/pending`` was emptied, since
a pending row under which nothing fails is itself a failure. The
synthesized netlist is that of C3. Every group passed:

.. code-block:: text

    PASS  rtl          7 of 7 items passed, 1546 s
    PASS  mutants      2 of 2 items passed, 1303 s
    PASS  gatesim      22 of 22 items passed, 708 s
    SIGNOFF PASS tenaya_dls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ==========
Figure                                 S-E-C3
=====================================  ==========
Setup WNS at SS (func, bist)           +17.0 ps
Hold WNS at FF / TT / SS               +3.8 / +13.5 / +20.9 ps
Port-register skew at SS               43.4 ps
Clock-pin slew at TT                   42.9 ps
Worst slew at SS                       304.2 ps
IR drop, worst rail                    1.68%
Power at the workload                  97.0 mW
Placed cells                           92,398
rtl                                    7 of 7, 175 of 35,941 points on random cycles
=====================================  ==========

E-C3 is therefore a routed database that the sign-off command passes.
It is not the result of one ``make signoff``: C3 was built at commit
b0dd1e1, the ECO stage ran at fa98c29 and finish at 22ae47a, so the
project's own rule for sign-off, one clean run that passes, is not met
by it.
