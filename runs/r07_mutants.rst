.. ------------------------------------------------------------------
.. r07_mutants.rst
.. Coverage and mutants of the testbench
.. ------------------------------------------------------------------

==================================
Coverage and mutants
==================================

``signoff run signoff/tenaya_dls.toml --only
lock,design,bench,mutants,coverage`` passed every group on the RTL of run
P7. Coverage of lines and branches passed its 90% bar (43 points in
constant functions or code that parameters switch off are not counted).
The mutant draw gave 26 of 30 caught over all modules (bar 26, one more
proved equivalent) and 15 of 20 in control logic (bar 14). The first draw,
before the bench had its long output stalls and its kernel cases, caught
24 of 30.

The survivors and the reason each was not caught are listed below. None
was answered by a change to the design or the draw.

========  =====================================  ===========================================
Mutant    Place                                  Why no run fails
========  =====================================  ===========================================
0         ``stat_top.sv:245`` reservation row    queue policy only; long directed stalls of
                                                 ``dma_tgt`` keep the records correct
10        ``seq_issue.sv:85`` credit bit 4       credit policy only; long ``dma_rout``
                                                 stalls keep the records correct
28, 109   ``eng_slot_input.sv:48`` load enable   the slot input appears held across the
                                                 slot, so a late or early load gives the same
                                                 point; not proved equivalent in the time
29        ``tdls_clock_gate.sv:13`` SE of the    keeps the statistics clock running, which
          statistics gate                        changes no output; not proved in the time
91        ``tdls_reset_sync.sv:35`` scan bypass  visible only with ``scan_mode`` high, which
                                                 no bench run sets
95, 103   ``bist_result.sv`` failing address     visible only with a faulty memory; the
                                                 bench uses good memories, and the BIST
                                                 simulation with corrupted models is not
                                                 written yet
96        ``tap_command_clk.sv:99`` snapshot     snapshot timing inside the handshake;
          state                                  not reached by the TAP runs
========  =====================================  ===========================================

Mutants 91, 95 and 103 are weaknesses of the bench that named tests can
close: a run with ``scan_mode`` high and a reset pulse, and the BIST
simulation with corrupted macro models.

The bench run ``+test=scanreset`` (one- and two-cycle ``rst_n`` pulses with
``scan_mode`` high) and a check of the TAP snapshot against a status that
changes before the poll now catch mutants 91 and 96. In run S-C3 the draw
gives 26 of 30 over all modules and 17 of 20 in control logic; the
survivors are 0, 10, 29 and 30, and 95, 103 and 109. Mutants 95 and 103
need a corrupted memory, which only ``make bist-sim`` provides, outside
the sign-off bench.

Survivors of run S-C3
=====================

The bench was extended, and ``signoff run signoff/tenaya_dls.toml --only
design,bench,coverage,mutants -j 4`` was run again on the frozen RTL as
run M1 (output folder ``mut_so1``). It passed every group. The draw is
the same as in S-C3, because no RTL changed.

=============================  ==============  ==============
Figure                         S-C3            M1
=============================  ==============  ==============
Mutants caught, all            26 of 30        28 of 30
Mutants caught, control        17 of 20        17 of 20
Proved equivalent              1               1
Lines covered                  99.6%           99.6%
Branches covered               97.6%           97.6%
Bench simulation, all runs     4.1 s           2.4 s
=============================  ==============  ==============

The extended bench was also run on the synthesized and final netlists of
run C3 (``signoff run ... --only gatesim -D build=`` the C3 build, output
folder ``mut_so2``), which passed 20 of 20 items in 237 s. Every stalls
run there, from three random starts and from all ones, held the
statistics unit at 176 pixels as on the RTL.

The simulation time is the sign-off's ``rtl_simulation_s`` figure and
varies with the load on the machine. The new holds add about 1,000
cycles to each stalls run (71,702 and 241,639 cycles in M1).

The answer to each survivor of S-C3 is listed below.

========  ===========================================  =========================================
Mutant    Change                                       Answer
========  ===========================================  =========================================
0         ``stat_top.sv:245`` reservation row ``2'd2``  caught by ``test=stalls``, both seeds
          read as ``2'd0``
10        ``seq_issue.sv:85`` bit 4 of ``available``    caught by ``test=stalls``, both seeds
          inverted
29        ``eng_slot_input.sv:48`` bit 11 of the        equivalent, see below
          ``delay_in`` load inverted
109       ``eng_slot_input.sv:48`` ``convert_load``     equivalent, see below
          inverted
30        ``tdls_clock_gate.sv:13`` ``scan_en``         equivalent, see below
          inverted at SE of ``u_cg_stat.u_icg``
95, 103   ``bist_result.sv`` capture of macro 9, and    caught by ``test=bistfault`` (run M2),
          failing address of macro 0 held at 0          see below
========  ===========================================  =========================================

Mutant 0 checks the queue at the end of pixel row 4j instead of 4j + 2,
so a final row can start with four records held, and its first group
then pushes two records where the queue and its head register have room
for one. The stalls runs now hold ``dma_tgt_ready`` low from the first
pixel of case ``edge_4x11`` (one group of 16 pixels a row), until the
input has stood still for 200 cycles, and then check every record. The frozen RTL stops at 176 pixels,
the start of pixel row 11, with four records held. The mutant runs on
to 704 pixels and loses records::

    statistics held at 704 pixels with 22 target records held back
    ERROR cycle 70211: edge_4x11 target record 1: expected 000b6eb6e00009029020 sof 0, got 0000130130000bb6bb60 sof 0

Mutant 10 adds or removes 16 credits in every cycle, so while
``dma_rout`` stalls the engine stops issuing with the output queue
almost empty. After the 600-cycle ``dma_rout`` stall of case ``tall``,
the stalls runs now require the 18 records of the 18 credits (section
3.1 of the specification) to leave in 18 consecutive cycles. The mutant
gives two::

    ERROR cycle 71403: 2 output records in the 18 cycles after a long dma_rout stall, expected one a cycle

Both new checks were seen to fail on their mutants (build of the mutant
draw of S-C3 with ``+signoff_mutant=0`` and ``=10``) and to pass with no
mutant on.

Mutants 29 and 109 change ``delay_in`` only on edges where nothing reads
it. Its one reader is the write register of the delay stores, which
takes it when the slot reaches the window, two edges after the
``convert_load`` edge. Slots start on a grid of two cycles, so
``convert_load`` is never high on the edge in between, and ``raw_point``
loads one edge before ``convert_load`` and at the earliest again on that
middle edge. With mutant 29 the bit is loaded inverted on the convert
edge and inverted again on the middle edge, so the reader takes the true
value. With mutant 109 ``delay_in`` holds on the convert edge and loads
``raw_point`` on the middle edge, when it still holds the slot's point.
No other register or port reads ``delay_in``.

Mutant 30 keeps the statistics clock running while the unit is idle, and
stops it while ``scan_en`` is high and the unit is idle. The gate is
closed only while ``CTRL.stat_en`` is 0 and the unit is in IDLE, and the
unit's own enable, ``stat_en`` and not BIST busy, is then low, so every
edge that the mutant adds or removes is a flush edge. A flush holds every
register that has a reset at its flush value, and every other register
loads only in LOAD, on a pixel handshake, at a group end or on a queue
load, none of which occurs, because IDLE is reached only through a
flush. The only registers that move are the free-running
stage-two maximum and index of ``stat_max``, which are read only under
their valid bit, and that bit rises two edges after the next pixel,
when both have been loaded again. No port changes in any cycle. A probe
of the gated clock was not used: the sign-off bench may not reach inside
``dut``, and the gate is ``u_cg_stat.u_icg`` in the RTL but the escaped
``\u_cg_stat.u_icg`` in the mutant build and in the synthesized and
final netlists, so one hierarchical name cannot build in all three.

Mutant 95 never captures a failure of macro 9, and mutant 103 holds the
result of macro 0 in reset, so its failing address always reads 0. Both
show only when a macro fails. The sign-off bench may not reach inside
``dut``, so the faults now come from the macro model. The sign-off
configuration names ``tb/fakeram_stuck.sv`` as the model of both
macros. It behaves as the kit's fakeram with its write corrected (a write
stores ``wd_in``, every enabled cycle reads the old word, an idle cycle
reads X) and arms stuck cells from a plusarg::

    +memory_fault=MACRO:WORD:BIT:VALUE[,MACRO:WORD:BIT:VALUE ...]

An entry applies to every model whose instance path holds MACRO at the
end of a name. The RTL and the mutant build print the path of ``u_ss`` as
``tenaya_dls_tb.dut.u_ss.u_ram.u_cells``, although the mutant build names
the instance ``\u_ss.u_ram``. The gate-level build renames the flattened
instance to ``\u_u_ss.u_ram`` and prints
``tenaya_dls_tb.dut.u_u_ss.u_ram.u_cells``. A match of the whole name
armed no cell there, and in the first gate-level run (output folder
``mut_so5``, stopped) ``bistfault`` failed on both netlists with BIST
passing::

    ERROR cycle 3555: BIST_STATUS with stuck cells: register 080 reads 00000006, expected 00002012 (mask ffffffff)

No macro name ends another, so leaving the start open is safe. Without the plusarg no cell is stuck, and the other
runs see the same memory as before. The sign-off compiles the model with
its other macro models, outside coverage.

Run ``+test=bistfault +memory_fault=u_ls0:137:77:0,u_ss:201:63:1``
starts BIST from AHB-Lite and waits for done. A stuck cell at word A is
reported at A (specification, section 2.6), so the run expects
``BIST_STATUS`` 0x00002012, ``BIST_ADDR0`` 0x189, ``BIST_ADDR9`` 0x1C9 and
0 in the other address registers, and the same fail map and addresses in
``BIST_RESULT`` of the TAP. It then holds ``rst_n`` low for 4 cycles and
expects every BIST register and a new ``BIST_RESULT`` to read 0. It takes
10,477 cycles. Both mutants fail it in run M2::

    mutant 95:  ERROR cycle 3595: BIST_ADDR9 with stuck cells: register 0a8 reads 00000000, expected 000001c9 (mask ffffffff)
    mutant 103: ERROR cycle 3559: BIST_ADDR0 with stuck cells: register 084 reads 00000000, expected 00000189 (mask ffffffff)

Run M2 is ``signoff run signoff/tenaya_dls.toml --only
design,bench,coverage,mutants -j 4`` with this run and model (output
folder ``mut_so4``). It passed every group, and with no mutant on every
run passed. The draw is the same as in M1, and its survivors are now 29,
30 and 109, whose equivalence is argued above.

=============================  ==============  ==============
Figure                         M1              M2
=============================  ==============  ==============
Mutants caught, all            28 of 30        28 of 30
Mutants caught, control        17 of 20        19 of 20
Proved equivalent              1               1
Lines covered                  99.6%           99.8%
Branches covered               97.6%           97.8%
Bench runs                     10              11
Bench simulation, all runs     2.4 s           4.8 s
=============================  ==============  ==============

The new run takes 0.03 s of the 4.8 s. Every other run took about twice
as long as in M1 for the same number of cycles, so the rest of the rise
is the load on the machine.

The bench was then run on the synthesized and final netlists of run C3
(``signoff run signoff/tenaya_dls.toml --only design,bench,gatesim -D
build=`` the C3 build, output folder ``mut_so6``). It passed the bench on
the RTL in 15 of 15 items and the gate-level runs in 22 of 22 items, and
every ``bistfault`` run there, from three random starts and from all
ones, armed both macros and passed. ``make sim`` passed its 11 runs with
the final model.

The mutant draw was not repeated after that change. Instead the bench of
the M2 mutant build was rebuilt with the final model and
``+test=bistfault`` repeated from the command of its log. Both macros
were armed, the run passed with no mutant on, and it failed on mutants 95
and 103 with the errors shown above.
