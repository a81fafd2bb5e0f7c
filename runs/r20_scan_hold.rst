.. ------------------------------------------------------------------
.. r20_scan_hold.rst
.. Hold between clk and tck in the scan modes, on C5
.. ------------------------------------------------------------------

======================================================
Run H-C5: hold between clk and tck in the scan modes
======================================================

The shift and capture constraints called ``clock_crossings``, as func and
bist do. It bounds every path between ``clk`` and ``tck`` by
``set_max_delay -ignore_clock_latency`` and releases hold in both
directions, on the grounds that every receiver is a synchronizer or a
handshake register. In the scan modes the tester drives both clocks in
phase at 10 ns, and chain 2 passes from ``clk`` to ``tck`` and back
through two lockup latches. Those links are synchronous paths whose
receivers are plain chain flops, and their hold was never checked.

The scan modes now call ``scan_clock_crossings`` from the shared file,
which times the two clocks as one synchronous pair. Hold is released
only at the D pins of ``u_tap.u_command_clk.u_request_sync.stage1_reg``
and ``u_tap.u_command_clk.start_q_reg``. ``tck`` reaches its registers
100 to 170 ps ahead of ``clk`` (the clock reports of run V-C5), so both
sample a value that ``tck`` launched on the same edge, and they miss hold
at every corner when it is checked, as the table shows (ps, from sessions
set up as in section 2 with the exception removed by
``unset_path_exceptions``). In shift
``scan_en`` selects SI at both. After a capture the patterns must treat
both as unknown (specification 6.1).

==============================================  =========  =========  =========
Released D pin, worst hold path from ``tck``    SS         TT         FF
==============================================  =========  =========  =========
``u_request_sync.stage1_reg``                   -123.642   -95.054    -84.578
``start_q_reg``                                 -79.294    -65.913    -61.621
==============================================  =========  =========  =========

The other direction keeps its hold checks. The acknowledge synchronizer
and the 94 registers that take the status snapshot take their data from
``clk``, which arrives later, and pass by 100.6 ps at FF. The func, bist
and flow constraints are unchanged, and so is the layout.

1 Sign-off groups
=================

The timing groups and the crossings were run from a checkout of the
change on the release database of run C5, read unchanged, with 4 threads on a shared
machine, in 22 min 14 s:

.. code-block:: text

    signoff run signoff/tenaya_dls.toml --only slack,exceptions,constrained,clocks,sdc,crossings \
      -D build=/var/cache/tenaya_dls/c5_build --out build/so_timing -j 4
    PASS  crossings    12 of 12 items passed, 122 s
    PASS  slack        90 of 90 items passed, 587 s
    PASS  constrained  33 of 33 items passed, 1330 s
    PASS  exceptions   3 of 3 items passed, 1330 s
    PASS  clocks       32 of 32 items passed, 1330 s
    PASS  sdc          39 of 39 items passed, 1332 s
    figures: period_ns=0.909 setup_slack_ns=0.019213 hold_slack_ns=0.007024 timed_endpoints=95696
      exceptions=28 excepted_endpoints=880 max_delays_ns=20.909
    SIGNOFF PARTIAL tenaya_dls (not signed off): 6 passed

The crossings found are the same 1,594 as in S-C5. The table compares the
run with S-C5.

====================================================  ==============  ==============
Figure                                                S-C5            H-C5
====================================================  ==============  ==============
Hold checks between the clocks, shift and capture     none            all but two
                                                                      D pins
Chain links between the clocks, hold at FF            not checked     +177.2 and
                                                                      +4,900.5 ps
Setup at SS, shift and capture                        +631.5 ps       +631.5 ps
Hold at FF, every mode                                +7.0 ps         +7.0 ps
Exceptions                                            34              28
Excepted endpoints                                    1,100           880
``max_delays_ns``                                     30.909          20.909
====================================================  ==============  ==============

The last three figures moved by more than the 2% that the ``record``
check allows. The same command was therefore run again with
``--record``, in a folder of its own (17 min 29 s). It gave the same
verdicts and figures and wrote its seven figures to
``runs/signoff.csv``, where only these three changed.

2 Chain crossings
=================

``scripts/chain_crossings.tcl`` takes the links between ``clk`` and
``tck`` from the chain file and times them in OpenSTA, one mode and
corner a session, on C5's ``final.v`` with the SPEF and Liberty of the
sign-off session of the same mode and corner:

.. code-block:: text

    CHAIN_MODE=shift CHAIN_CORNER=FF CHAIN_SIGNOFF=build/so_timing \
      CHAIN_NETLIST=/var/cache/tenaya_dls/c5_build/route/final.v \
      CHAIN_FILE=/var/cache/tenaya_dls/c5_build/pnr/scan_chains.txt \
      sta -threads 4 -no_init -no_splash -exit scripts/chain_crossings.tcl
    chain_crossings: shift FF chain 2 u_ls3.read_pending_reg -> scan_lockup_2_0 -> u_tap.u_registers.tdo_reg
    chain_crossings:   into latch    70.362 ps  clk to clk
    chain_crossings:   out of latch   177.188 ps  clk to tck
    chain_crossings: shift FF chain 2 u_tap.u_command_tck.result_q\[17\]_reg -> scan_lockup_2_2 -> u_bist.u_march.g_compare\[5\].collar_copy_bit_reg
    chain_crossings:   into latch    32.045 ps  tck to tck
    chain_crossings:   out of latch  4900.473 ps  tck to clk
    chain_crossings: pass

Chain 2 is the only chain that holds ``tck`` flops, and it crosses
between the clocks twice. Its third lockup latch, from the ``tdo``
register on the falling edge of ``tck`` to the rising edge, stays inside
``tck``. The table gives the hold slack of each link in shift (ps).

==============================================================================  ========  ========  ========  ========
Link                                                                            Clocks    SS        TT        FF
==============================================================================  ========  ========  ========  ========
``u_ls3.read_pending_reg`` to ``scan_lockup_2_0``                               clk       156.464   104.702   70.362
``scan_lockup_2_0`` to ``u_tap.u_registers.tdo_reg``                            clk, tck  342.351   236.571   177.188
``u_tap.u_command_tck.result_q[17]_reg`` to ``scan_lockup_2_2``                 tck       70.664    44.265    32.045
``scan_lockup_2_2`` to ``u_bist.u_march.g_compare[5].collar_copy_bit_reg``      tck, clk  4858.143  4887.578  4900.473
==============================================================================  ========  ========  ========  ========

No link misses. The latch into ``tdo`` opens on the falling edge of
``clk`` and ``tdo`` samples on the falling edge of ``tck``, so that link
is timed against the same edge, and its margin comes from the later
``clk`` tree, the latch and the wire. The latch into ``clk`` opens half a
cycle ahead of its capturing edge. Capture gives the same figures, except that
``scan_en`` at 0 closes the scan multiplexer in front of ``tdo``, so the
link out of ``scan_lockup_2_0`` is not timed there and carries nothing.
Every figure equals the slack that sign-off lists for the same endpoint
(``sta.tsv`` of each mode and corner) to the 0.001 ps printed.

The sign-off helper leaves the ten macros out of the mean clock arrival
only in OpenROAD, where it can read their masters, so in a plain OpenSTA
session the port budgets move slightly. The sessions'
worst hold, a port path, reads 7.441 ps at FF against sign-off's 7.024 ps.
Paths between registers are not affected.

Run from the main branch's constraints, the script fails, since both
links out of the latches are released for hold there:

.. code-block:: text

    chain_crossings:   out of latch not timed
    chain_crossings: FAIL a link misses hold or is not timed in shift

3 Stand-alone constraints
=========================

``flow/standalone_sdc.tcl`` records the SDC commands that the mode files
run, so it carries the change without an edit and copies no exception of
its own. ``make -f flow/views.mk`` wrote the shift and capture files at
SS, TT and FF, and func and bist at SS and FF, from C5's database, with
the flat read-back at SS and FF:

.. code-block:: text

    readback: shift SS setup 631.517 hold 28.043
    readback: capture SS setup 631.517 hold 28.043
    readback: shift FF setup 769.541 hold 7.023
    readback: capture FF setup 769.541 hold 7.023

Each shift and capture file now holds the one ``set_false_path -hold``
to the two D pins, under the comments of the mode file and the shared
file, in place of the two bounds and two releases between the clocks.
The read-back equals S-C5 in every mode, as it did in run V-C5.

4 Not run
=========

The layout, the netlist and the other sign-off groups are those of C5,
so no flow stage, simulation or other group was run again. No ATPG was
run, so the masking of the two released registers is a rule for the
patterns that no pattern has yet followed.
