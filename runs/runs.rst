.. ------------------------------------------------------------------
.. runs.rst
.. Table of flow runs of tenaya_dls
.. ------------------------------------------------------------------

==========
Flow runs
==========

Each row is one run of the flow on the netlist of its date. Setup slack is
at SS in the flow's merged constraints with placement parasitics, unless
the stage says otherwise. Area is the placed standard-cell area, taps and
scan cells included, without the macros (13,343 um2). Cells exclude taps
and end caps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - synthesis
     - 89,967
     - +57 (ideal clocks, no wires)
     - 0
     - not run
     - n/a
     - n/a
     - 10,866
     - ``r01_first_synthesis.rst``
   * - P1
     - placement, 240 x 240
     - 83,469
     - -1,173
     - -2,845,546
     - not run
     - 0
     - not run
     - 11,776
     - ``r02_first_placement.rst``
   * - P2
     - placement, 254 x 254
     - 76,170
     - -64
     - -104,911
     - not run
     - 0
     - not run
     - 10,628
     - ``r03_placement_repair.rst``
   * - P3
     - placement, 254 x 254
     - not counted
     - -133
     - -275,623
     - not run
     - 0
     - not run
     - 10,936
     - ``r04_placement_fanout.rst``
   * - P4
     - placement, 254 x 254
     - not counted
     - -184
     - -361,352
     - not run
     - 0
     - not run
     - 11,206
     - ``r04_placement_fanout.rst``
   * - P5
     - placement, 254 x 254
     - not counted
     - -90
     - -2,090
     - not run
     - 0
     - not run
     - 11,171
     - ``r04_placement_fanout.rst``
   * - P6
     - placement, 254 x 254
     - not counted
     - -63
     - -7,280
     - not run
     - 0
     - not run
     - 11,169
     - ``r05_placement_slvt.rst``
   * - P7
     - placement, 254 x 254
     - 84,313 with taps
     - -13
     - -234
     - +26 (ideal clocks, SS)
     - 0
     - not run
     - 11,164
     - ``r05_placement_slvt.rst``
   * - C1
     - detailed route on P7 (timing at global route)
     - 85,112
     - -0.3
     - 0
     - +12 (FF)
     - 0
     - 0 (router)
     - 11,840
     - ``r08_clock_tree_groute.rst``
   * - S-C1
     - full sign-off on C1
     - 85,112
     - +4.4 (sign-off, SS)
     - 0
     - -7.2 (FF)
     - 0
     - 0 (judged rules)
     - 11,680
     - ``r11_c1_signoff.rst``
   * - C2
     - finish, 251.4 x 251.4 (extracted timing, flow constraints)
     - 92,334
     - -4.9
     - -5
     - +2.9 (FF)
     - 0
     - 0 (router)
     - 12,503
     - ``r12_c2_outline_repair.rst``
   * - S-C2
     - full sign-off on C2
     - 92,334
     - -4.9 (sign-off, SS)
     - -5
     - +2.5 (FF)
     - 0
     - 0 (judged rules)
     - 12,345
     - ``r13_c2_signoff.rst``
   * - C3a
     - global route, slew margin 40%
     - 93,564
     - -80.1
     - -1,345
     - +13.4 (FF)
     - 0
     - not run
     - 12,689
     - ``r14_c3_clean_signoff.rst``
   * - C3b
     - global route, slew margin 20%, setup margin 10 ps
     - 92,374
     - -58.1
     - -985
     - +6.3 (FF)
     - 0
     - not run
     - 12,508
     - ``r14_c3_clean_signoff.rst``
   * - C3
     - make signoff from a clean checkout (extracted timing, flow constraints)
     - 92,374
     - +10.9
     - 0
     - +2.2 (FF)
     - 0
     - 0 (router)
     - 12,508
     - ``r14_c3_clean_signoff.rst``
   * - S-C3
     - full sign-off on C3
     - 92,374
     - +10.9 (sign-off, SS)
     - 0
     - +2.4 (FF)
     - 0
     - 0 (judged rules)
     - 12,350
     - ``r14_c3_clean_signoff.rst``
   * - E-C3
     - ECO stage on C3 (18 nets buffered, every wire routed again)
     - 92,398
     - +17.0 (sign-off, SS)
     - 0
     - +3.8 (FF)
     - 0
     - 0 (router)
     - not read
     - ``r15_eco_on_c3.rst``
   * - C4
     - make signoff from a fresh clone, ECO stage with nothing to repair (extracted timing, flow constraints)
     - 92,618
     - +15.5
     - 0
     - +5.9 (FF)
     - 0
     - 0 (router)
     - 12,528
     - ``r16_c4_clean_signoff.rst``
   * - S-C4
     - full sign-off on C4: 27 groups pass, rtl fails
     - 92,618
     - +15.5 (sign-off, SS)
     - 0
     - +6.3 (FF)
     - 0
     - 0 (judged rules)
     - 12,369
     - ``r16_c4_clean_signoff.rst``
   * - S-E-C3
     - full sign-off on E-C3: SIGNOFF PASS (not one make signoff)
     - 92,398
     - +17.0 (sign-off, SS)
     - 0
     - +3.8 (FF)
     - 0
     - 0 (judged rules)
     - 12,352
     - ``r15_eco_on_c3.rst``
   * - G-C4
     - global route of C4 repeated with a database after each repair step, and the last two steps with buffer removal off (rtl check on each)
     - 92,620
     - +6.2 (global route)
     - 0
     - +20.0 (FF)
     - 0
     - n/a
     - n/a
     - ``r17_rtl_by_stage.rst``
   * - C5
     - make signoff from a fresh clone of b75317b, ECO stage with nothing to repair (extracted timing, flow constraints)
     - 92,620
     - +19.2
     - 0
     - +6.2 (FF)
     - 0
     - 0 (router)
     - 12,528
     - ``r19_c5_release.rst``
   * - S-C5
     - full sign-off on C5: SIGNOFF PASS, 28 groups
     - 92,620
     - +19.2 (sign-off, SS)
     - 0
     - +7.0 (FF)
     - 0
     - 0 (judged rules)
     - 12,370
     - ``r19_c5_release.rst``
   * - R-C5
     - signoff run --release on C5: SIGNOFF PASS, 29 groups (release 1.0)
     - 92,620
     - +19.2 (sign-off, SS)
     - 0
     - +7.0 (FF)
     - 0
     - 0 (judged rules)
     - 12,370
     - ``r19_c5_release.rst``
   * - C6
     - make signoff from a fresh clone of c55fffb, detailed route killed for memory
     - 92,620
     - +5.5 (global route)
     - 0
     - +20.0 (FF)
     - 0
     - n/a
     - 12,528
     - ``r19_c5_release.rst``
   * - V-C4
     - make views with stand-alone constraints and read-back on C4
     - 92,618
     - +15.5 (read back, SS)
     - 0
     - +6.3 (FF)
     - n/a
     - n/a
     - n/a
     - ``r18_views_readback.rst``
   * - H-C5
     - timing groups and crossings on C5 with clk and tck timed together in shift and capture: all pass, chain links between the clocks met
     - 92,620
     - +19.2 (sign-off, SS)
     - 0
     - +7.0 (FF)
     - n/a
     - n/a
     - n/a
     - ``r20_scan_hold.rst``
   * - V-C5b
     - make views with timing models bounded by flat timing on C5
     - 92,620
     - +19.2 (read back, SS)
     - 0
     - +7.0 (FF)
     - n/a
     - n/a
     - n/a
     - ``r21_bounded_models.rst``
   * - X-C5
     - touched-net route trial on C5's final database: wires of 40 nets removed, guides of the others cleared
     - 92,620
     - n/a
     - n/a
     - n/a
     - n/a
     - 80 router markers after 4 passes, stopped
     - n/a
     - ``r22_eco1_clipped.rst``
   * - E1
     - ECO on C5 (first patch): touched-net route stalled at 265 markers, every wire routed again, finish
     - 93,269
     - -28.0 (SS, extracted)
     - -314
     - +7.3 (FF)
     - n/a
     - 0 router
     - n/a
     - ``r22_eco1_clipped.rst``
   * - E2
     - ECO on C5: patch, every wire routed again, threshold swaps, finish
     - 93,378
     - -21.1 (SS, extracted)
     - -40
     - +5.8 (FF)
     - n/a
     - 0 router
     - n/a
     - ``r22_eco1_clipped.rst``
   * - R-C5b
     - ``signoff run --release`` on C5 with the scan-mode constraints of H-C5: 28 groups pass, rtl fails (3 of 6)
     - 92,620
     - +19.2 (sign-off, SS)
     - 0
     - +7.0 (FF)
     - n/a
     - 0
     - 12,370
     - ``r22_eco1_clipped.rst``
   * - V-E2
     - make eco-views on E2: models within 0.002 ps of flat timing at SS, TT and FF
     - 93,378
     - -21.9 (read back, SS)
     - n/a
     - +7.1 (FF)
     - n/a
     - n/a
     - n/a
     - ``r22_eco1_clipped.rst``
   * - S-E2a
     - sign-off of E2 before the swap fix, stopped: routing (19,541 minimum-area markers) and lvs (8 wires missing from the GDS) failed
     - 93,378
     - -21.9 (sign-off, SS)
     - -42
     - met
     - n/a
     - routing failed
     - n/a
     - ``r22_eco1_clipped.rst``
   * - S-E2
     - sign-off of E2 under ``signoff/tenaya_dls_eco1.toml``: 25 groups pass, slack and goals open, rtl fails as in R-C5b, lvs failed only on a stale pending row
     - 93,378
     - -21.9 (sign-off, SS)
     - -42
     - +7.1 (FF)
     - n/a
     - 0 (drc, routing)
     - n/a
     - ``r22_eco1_clipped.rst``
   * - T-C5
     - ``signoff run --only rtl`` on C5 again: 7 of 7 items pass
     - 92,620
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r23_eco1_held_route.rst``
   * - T-E2
     - ``signoff run --only rtl`` on E2 again: 3 of 6 items, as in S-E2
     - 93,378
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r23_eco1_held_route.rst``
   * - R-C5c
     - ``signoff run --release`` on C5 at this configuration: SIGNOFF PASS, 29 groups
     - 92,620
     - +19.2 (sign-off, SS)
     - 0
     - +7.0 (FF)
     - n/a
     - 0
     - 12,370
     - ``r23_eco1_held_route.rst``
   * - E3
     - ECO on C5 with new nets estimated and the start wires held as special wiring: three route rounds, threshold swaps, finish
     - 93,367
     - +2.3 (SS, extracted)
     - 0
     - +5.5 (FF)
     - n/a
     - 0 router
     - n/a
     - ``r23_eco1_held_route.rst``
   * - S-E3
     - sign-off of E3, stopped before drc, rtl, mutants and goals: slack met, routing fails with 183 corner-spacing misses
     - 93,367
     - met (sign-off, SS)
     - 0
     - met
     - n/a
     - 183 (routing)
     - n/a
     - ``r23_eco1_held_route.rst``
   * - E4
     - ECO patch with the changed start nets estimated; route killed by the out-of-memory handler
     - n/a
     - +19.2 (SS, patch estimate)
     - n/a
     - +5.7 (FF)
     - n/a
     - n/a
     - n/a
     - ``r23_eco1_held_route.rst``
   * - E5
     - E4's patch routed with only the clock nets held as special wiring: stopped on DRT-1231 in the third pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,678 router after two passes
     - n/a
     - ``r23_eco1_held_route.rst``
   * - E6
     - ``make eco1`` on E4's patch: held-net route in three rounds, 17 threshold swaps, finish
     - 93,369
     - +2.4 (SS, extracted)
     - 0
     - +5.6 (FF)
     - n/a
     - 0 router
     - n/a
     - ``r23_eco1_held_route.rst``
   * - S-E6
     - sign-off of E6: slack met; routing and drc fail on corner spacing, frozen on one moved start cell
     - 93,369
     - +1.5 (sign-off, SS)
     - 0
     - +5.6 (FF)
     - n/a
     - 213 (routing), 104 (deck)
     - n/a
     - ``r23_eco1_held_route.rst``
   * - E7
     - E4's patch with every start cell locked through legalization: held-net route in two rounds, 12 threshold swaps, finish
     - 93,369
     - +0.9 (SS, extracted)
     - 0
     - +6.0 (FF)
     - n/a
     - 0 router
     - n/a
     - ``r23_eco1_held_route.rst``
   * - S-E7
     - sign-off of E7: frozen, slack and cells_moved pass; routing, drc and nets_rerouted fail as in S-E6
     - 93,369
     - +0.03 (sign-off, SS)
     - 0
     - +6.0 (FF)
     - n/a
     - 190 (routing), 96 (deck)
     - n/a
     - ``r23_eco1_held_route.rst``
   * - T-E7
     - ``signoff run --only rtl`` on E7 with signoff 1.6d: 3 of 6 items, as in S-E7
     - 93,369
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r23_eco1_held_route.rst``
   * - E8
     - E7's patch with the held-input step; start nets near the guides held as FIXED wires, router's check on the merged wires; six rounds, no threshold swap, finish
     - 93,367
     - +15.1 (SS, extracted)
     - 0
     - +3.0 (FF)
     - n/a
     - 0 router
     - n/a
     - ``r23_eco1_held_route.rst``
   * - S-E8
     - sign-off of E8: routing, drc, frozen, slack and goals pass but for stale pending rows; rtl open (tool)
     - 93,367
     - +14.4 (sign-off, SS)
     - 0
     - +3.0 (FF)
     - n/a
     - 0
     - n/a
     - ``r23_eco1_held_route.rst``
   * - V-E8
     - ``make eco-views`` on E8: every model figure within 0.004 ps of flat timing
     - 93,367
     - +14.4 (SS, read back)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r23_eco1_held_route.rst``
   * - S-E8r
     - sign-off of E8 again with ``--record``: 28 groups pass, rtl open (tool)
     - 93,367
     - +14.4 (sign-off, SS)
     - 0
     - +3.0 (FF)
     - n/a
     - 0
     - n/a
     - ``r23_eco1_held_route.rst``
   * - C6t
     - global route, from the RTL with ``CLIPPED`` alone; stopped in detailed route
     - 92,770
     - +2.5 (global route)
     - 0
     - +19.7 (FF, global route)
     - 0
     - n/a
     - 11,383
     - ``r24_c6_release.rst``
   * - C6
     - final database, release 1.2 RTL, threshold swaps in the ECO stage
     - 92,832
     - +5.4 (extracted)
     - 0
     - +3.7 (FF, extracted)
     - 0
     - 0
     - 11,405
     - ``r24_c6_release.rst``
   * - S-C6a
     - sign-off of C6 before the swaps, layout and timing groups: hold -0.3 ps, port skew 47.5 ps, rtl (tool)
     - 92,832
     - +5.4 (sign-off, SS)
     - 0
     - -0.3 (FF)
     - n/a
     - 0
     - n/a
     - ``r24_c6_release.rst``
   * - S-C6
     - sign-off of C6 with ``--record``: 27 groups pass, rtl fails (tool)
     - 92,832
     - +5.4 (sign-off, SS)
     - 0
     - +3.7 (FF)
     - n/a
     - 0
     - n/a
     - ``r24_c6_release.rst``
   * - T-C6
     - rtl alone on C6 at patience 8: the same report
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r24_c6_release.rst``
   * - V-C6
     - views of C6: models within 0.002 ps of flat timing
     - n/a
     - +5.4 (flat, SS)
     - 0
     - +3.7 (flat, FF)
     - n/a
     - n/a
     - n/a
     - ``r24_c6_release.rst``
   * - S-C6r
     - sign-off of C6 again with ``--record`` and the rtl row pending: SIGNOFF OPEN, 27 groups pass, rtl open (tool)
     - 92,832
     - +5.4 (sign-off, SS)
     - 0
     - +3.7 (FF)
     - n/a
     - 0
     - n/a
     - ``r24_c6_release.rst``
   * - T-C6a
     - rtl alone on C6 at commit 7517e81: the report of S-C6, 317 RTL registers without a partner
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r25_rtl_check_release.rst``
   * - T-C6b
     - rtl alone on C6, [[retimed]] with 48 groups: passes, 7 of 7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r25_rtl_check_release.rst``
   * - T-C6c
     - rtl alone on C6, [[retimed]] with 70 groups, 22 of them with a partner: fails, 4,039 registers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r25_rtl_check_release.rst``
   * - T-C6d
     - rtl alone on C6, [[retimed]] with the 42 groups that synthesis removes: passes, 7 of 7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r25_rtl_check_release.rst``
   * - R-C6
     - release run of C6 at commit b2ecb2b (``--release``): **SIGNOFF PASS**, 29 groups
     - 92,832
     - +5.4 (sign-off, SS)
     - 0
     - +3.7 (FF)
     - n/a
     - 0
     - n/a
     - ``r25_rtl_check_release.rst``
   * - G1
     - ``make signoff`` from a fresh clone of commit b2ecb2b: final database, netlist and DEF equal to C6's
     - 92,832
     - +5.4 (extracted)
     - 0
     - +3.7 (FF, extracted)
     - 0
     - 0
     - 11,405
     - ``r25_rtl_check_release.rst``
   * - S-G1
     - sign-off of G1 with ``--record`` (in ``make signoff``): **SIGNOFF PASS**, 27 groups, figures equal to S-C6r
     - 92,832
     - +5.4 (sign-off, SS)
     - 0
     - +3.7 (FF)
     - n/a
     - 0
     - n/a
     - ``r25_rtl_check_release.rst``
   * - R-G1
     - release run of G1 at commit a2ed6d5 (``--release``): **SIGNOFF PASS**, 29 groups
     - 92,832
     - +5.4 (sign-off, SS)
     - 0
     - +3.7 (FF)
     - n/a
     - 0
     - n/a
     - ``r25_rtl_check_release.rst``
   * - M0
     - trial of the settled flag (commit 6d87fd6), stopped at global route: crossings fail on its clock-tree database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - M1
     - ``make signoff`` from a fresh clone of commit 6509ccc (reset busy flag): final database
     - 93,540
     - +2.5 (extracted)
     - 0
     - +2.2 (FF, extracted)
     - 0
     - 0
     - 11,441
     - ``r26_m1_reset_busy.rst``
   * - V-M1
     - views of M1: models within 0.002 ps of flat timing
     - n/a
     - +2.5 (flat, SS)
     - 0
     - +2.3 (flat, FF)
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - S-M1
     - sign-off of M1 in ``make signoff`` (bench of commit 6509ccc): 26 groups pass, rtl fails
     - 93,540
     - +2.5 (sign-off, SS)
     - 0
     - +2.3 (FF)
     - n/a
     - 0
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1b
     - rtl alone on M1's power-grid database, before scan insertion: passes, 7 of 7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1c
     - rtl alone on M1's placed database: fails, 4,070 registers, 14 outputs, 30 macro inputs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1d
     - rtl alone on M1's clock-tree database: fails as T-M1c
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1e
     - rtl alone on M1's final database: fails, 4,065 registers, 14 outputs, 30 macro inputs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1f
     - rtl alone on M1's placed database without the busy chain's scan muxes: fails as T-M1c
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1g
     - rtl alone on M1's final database, [[retimed]] also naming seven wire-named groups: fails as T-M1e
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1h
     - rtl alone on M1's power-grid database with the flops swapped to scan flops, chains not stitched: fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1i
     - as T-M1h, the flops of u_fs left plain: passes, 7 of 7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1j
     - as T-M1h, the flops of u_fs's submodules left plain: fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1k
     - as T-M1h, the 124 flops of u_fs itself left plain: passes, 7 of 7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1l
     - as T-M1h, u_fs's beat, generator and pixel counters left plain: passes, 7 of 7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1m
     - as T-M1h, u_fs's other 55 flops left plain: fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1n
     - as T-M1h, u_fs's generator counters left plain: fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1o
     - as T-M1h, u_fs's pixel counters left plain: fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1p
     - as T-M1h, the 20 flops of u_fs.beat_row and u_fs.beat_column left plain: passes, 7 of 7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1q
     - rtl alone on M1's final database at commit ba5701c, signoff 1.6d, default draw: fails as T-M1e
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1r
     - as T-M1q with ``--seed 2``: passes, 7 of 7, 0 differences in 64 random runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1s
     - as T-M1q with ``--seed 3``: passes, 7 of 7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1t
     - rtl alone on M1's power-grid database with only the 20 flops of u_fs.beat_row and u_fs.beat_column swapped: passes, 7 of 7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-M1u
     - as T-M1t, their scan enables on a tie-low cell: passes, 7 of 7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - T-C6p
     - rtl alone on C6's placed database at commit b2ecb2b: passes, 7 of 7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - S-M1r
     - sign-off of M1 at commit fe22d18 with ``--record``, rtl pending (tool): **SIGNOFF OPEN**, 27 groups pass, rtl open
     - 93,540
     - +2.5 (sign-off, SS)
     - 0
     - +2.3 (FF)
     - n/a
     - 0
     - n/a
     - ``r26_m1_reset_busy.rst``
   * - S-M1b
     - sign-off of M1 at commit 46860eb, rtl pending (tool): **SIGNOFF OPEN**, 28 groups pass, rtl open
     - 93,540
     - +2.5 (sign-off, SS)
     - 0
     - +2.3 (FF)
     - n/a
     - 0
     - n/a
     - ``r26_m1_reset_busy.rst``
