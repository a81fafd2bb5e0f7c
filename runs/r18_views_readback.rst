.. ------------------------------------------------------------------
.. r18_views_readback.rst
.. Stand-alone constraints and the hand-off views read back
.. ------------------------------------------------------------------

==============================================================
Run V-C4: stand-alone constraints and the views read back
==============================================================

``make views`` wrote the hand-off views of the routed database of run C4,
read unchanged, in a build folder of its own. Besides the abstract, the
timing models and the copies, it now writes one stand-alone SDC for
each mode and corner and reads them and the views back. The run used
commit 772e5c3, two sessions at a time on two threads each, and took
8 min 59 s on a machine shared with another flow run (load average 9
to 11). The table gives its sessions. On a quieter machine one such
session took 35 to 43 s. An earlier run of commit 5cc29aa gave the same
figures in 10 min 47 s.

==========================================  ========  ==========
Sessions                                    Count     Time each
==========================================  ========  ==========
Abstract and copies                         1         13 s
Timing model, one corner                    3         71 to 84 s
Stand-alone SDC, one mode and corner        12        48 to 71 s
Flat read-back, one corner, four modes      2         75 to 78 s
Views in a parent, one corner               3         under 1 s
==========================================  ========  ==========

.. code-block:: text

    readback: func SS setup 15.529 hold 26.427
    readback: shift SS setup 632.041 hold 26.427
    readback: func FF setup 180.026 hold 6.273
    readback: shift FF setup 770.256 hold 6.273
    real    8m58.823s

1 Stand-alone constraints
=========================

The mode constraints count every port budget from the clock arrival at
the register nearest the mean arrival, through the sign-off command's
helper, which names that register as a reference pin. A parent has
neither the helper nor the register, so ``flow/standalone_sdc.tcl``
resolves each budget against the clock port. An input delay adds the
reference register's latency to the budget, and an output delay
subtracts it. OpenSTA takes the late arrival of the reference pin for
``-max`` and the early one for ``-min``, so the files do the same. At SS
the DMA input budget of 360 ps becomes 755.031 ps for ``-max`` and
344.406 ps for ``-min``, and the DMA output budget becomes -35.031 ps
and -344.406 ps.

The latency differs by corner, and sign-off chooses the register afresh
at each corner, so each mode gets one file per corner
(``tenaya_dls_MODE_CORNER.sdc``, twelve in all). The table gives the
registers and latencies, which are the same in all four modes.

======  ================================================  =======  =======  ===========================  =======  =======
Corner  clk register                                      late     early    tck register                 late     early
======  ================================================  =======  =======  ===========================  =======  =======
SS      ``u_eng.u_line_store.ls_wdata[16]_reg``           395.031  344.406  ``u_tap.u_command_tck``      210.084  182.882
                                                                            ``.result_q[44]_reg``
TT      ``u_eng.u_line_store.ls_wdata[107]_reg``          296.701  259.343  ``u_tap.u_registers``        161.929  141.482
                                                                            ``.dr_q[1]_reg``
FF      ``u_eng.g_correct[0].u_correct.u_floor_csa``      242.666  212.005  ``u_tap.u_registers``        135.919  119.021
        ``.g_level[4].g_column[20].out[1]_reg``                             ``.dr_q[5]_reg``
======  ================================================  =======  =======  ===========================  =======  =======

All 24 choices are the registers that S-C4 names, and the midpoints of
late and early equal its reference latencies to 0.001 ps (369.719,
278.022 and 227.335 ps for clk).

Each file is derived in an OpenROAD session of one mode and one corner
on ``final.odb`` and its SPEF, as sign-off times the block. The session
records every SDC command of the mode's files with the lines that led to
it, and writes each back as plain SDC with explicit port, pin, clock and
library cell lists. Every exception keeps the comment that gives its
reason in the mode file or the shared file. Propagated clocks and
on-chip variation are stated at the end, since the budgets assume them.

Two faults turned up on the way:

- With the kit's sequential Liberty, the scan modes picked
  ``u_ls0.rdata[40]_reg`` at SS, and the mean clk arrival came out at
  378.8 ps instead of 369.7 ps. The kit's clock gate has a falling arc
  whose condition also disables its default arc, so a gate held open in
  the scan modes passes no rising edge and its registers go unclocked.
  Sign-off reads copies without that condition. ``make views`` now
  writes the same copies into ``build/views/liberty`` for the stand-alone
  constraints and their read-back.
- A first generator read all four modes into one session, as OpenSTA
  modes. The helper then measured the arrivals of every mode, and shift
  at SS picked ``u_eng.u_output.queue[14][11]_reg``. The generator
  therefore runs one session per mode and corner, twelve in all.

2 Read-back against S-C4
========================

One OpenSTA session per corner reads the hand-off netlist and SPEF, the
same Liberty as sign-off (every flavour, the mended sequential copies
and the fakeram models), and each stand-alone SDC once, as a mode and
scene of its own. Recovery, removal and clock gating checks are on, as
in sign-off. A warning while a file is read fails the session, since a
name that matches nothing would drop its constraint. The table compares
the worst slack per mode with S-C4 (report.json and the timing logs of
each mode and corner).

========  ======  ================  ================  ================  ================
Mode      Corner  Setup, read-back  Setup, S-C4       Hold, read-back   Hold, S-C4
========  ======  ================  ================  ================  ================
func      SS      15.529            15.529            26.427            26.427
bist      SS      15.529            15.529            26.427            26.427
shift     SS      632.041           632.041           26.427            26.427
capture   SS      632.041           632.041           26.427            26.427
func      FF      180.026           180.026           6.273             6.273
bist      FF      180.026           180.026           6.273             6.273
shift     FF      770.256           770.256           6.273             6.273
capture   FF      770.256           770.256           6.273             6.273
========  ======  ================  ================  ================  ================

The figures agree to the 0.001 ps printed. The first read-back gave
647.017 ps in shift and capture at SS, 15 ps above S-C4, on ``tap_tdo``.
Its output buffer drove 0.093 fF instead of 5.093 fF: OpenSTA drops the
port loads of a file read before its scene exists, and it sends SDC
commands to the mode of the current scene, which ``read_sdc -mode``
does not move. The session now defines each scene, makes it current
and then reads its file.

3 Views in a parent
===================

A second session per corner reads the abstract, the corner's timing
model and the port driver's library under a parent netlist that
instantiates the block once, with every port wired to the parent's own.
The abstract's pins and the model's ports must agree. On the first run
they did not: ``write_timing_model`` lists VDD and VSS as signal inputs,
which the abstract holds as supply pins. ``flow/views.tcl`` now writes
them as supply pins with a voltage map, and all 571 pins agree at SS, TT
and FF.

The parent reads the functional stand-alone SDC of the corner, without
the commands that name the block's pins or library cells, so that its
ports are driven and loaded as in the flat netlist. Both the parent and
the flat session then set the DMA port delays and the clk uncertainty
to zero, so each figure is the port's own, counted from the clock edge
at ``clk``. Setup and hold are the worst of a port group's inputs, the
clock-to-output range the extremes of its outputs. The 36 DMA ports
without a path (``dma_blur_data[31:28]`` and 32 ``dma_tgt_data`` bits
tied low) are left out. The table gives the model, the flat netlist and
their difference in ps.

================  ======  ======  ======  ======  ======  ======
Group, figure     SS                      FF
----------------  ----------------------  ----------------------
(ps)              model   flat    diff    model   flat    diff
================  ======  ======  ======  ======  ======  ======
blur in, setup    59.6    81.9    -22.3   35.0    53.5    -18.5
blur in, hold     182.4   223.1   -40.8   115.1   134.4   -19.2
fpix in, setup    52.8    74.2    -21.4   29.1    46.5    -17.4
fpix in, hold     255.8   288.0   -32.2   166.6   182.5   -15.9
rin in, setup     45.2    76.3    -31.1   0.5     21.4    -20.8
rin in, hold      269.3   299.0   -29.7   178.4   193.8   -15.4
rout in, setup    61.1    86.5    -25.4   47.8    67.9    -20.1
rout in, hold     224.3   260.5   -36.2   132.3   151.2   -18.8
spix in, setup    58.4    85.8    -27.3   15.4    35.2    -19.8
spix in, hold     268.3   302.7   -34.4   164.8   182.0   -17.2
tgt in, setup     53.0    87.2    -34.2   37.4    61.3    -23.9
tgt in, hold      220.3   251.4   -31.1   128.4   144.8   -16.4
blur out, max     858.9   863.0   -4.1    523.9   523.7   0.2
blur out, min     775.2   621.3   153.9   472.5   365.0   107.5
fpix out, max     848.8   853.6   -4.9    521.2   521.7   -0.5
fpix out, min     767.7   604.2   163.5   469.0   357.2   111.8
rin out, max      680.3   683.7   -3.5    398.8   398.2   0.7
rin out, min      608.0   551.6   56.4    356.6   315.2   41.4
rout out, max     870.7   874.9   -4.2    530.1   530.1   0.0
rout out, min     604.8   582.8   22.0    358.9   345.6   13.3
spix out, max     771.7   776.0   -4.3    457.2   457.4   -0.2
spix out, min     696.4   583.6   112.8   413.5   335.3   78.2
tgt out, max      790.0   793.3   -3.3    472.3   471.6   0.8
tgt out, min      610.1   588.3   21.8    359.2   345.8   13.4
================  ======  ======  ======  ======  ======  ======

The latest clock-to-output agrees within 5 ps at SS and 1 ps at FF. The
port driver on ``clk`` adds 30.6 ps in the flat paths at SS, and the
parent adds its own into the model's clock pin, so a model that held
the driver's delay would read about 30 ps high. The models therefore
carry no driver delay on their clock arcs. They carry no derate either:
without the parent's 5% late derate on the model's arcs, the latest
clock-to-output read 36 to 46 ps low at SS.

The other three figures differ, and all in the parent's favour:

- Setup at the inputs is 21 to 34 ps lower at SS and 17 to 24 ps at FF,
  and hold 30 to 41 ps and 15 to 19 ps lower. The model's setup and
  hold are check arcs, which a derate on cell delays does not reach, and
  they were written without the block's derates.
- The earliest clock-to-output is 13 to 164 ps late. Each output has one
  arc, taken from its latest path, so the model cannot show an output
  that changes early, and a parent's hold check on the DMA outputs is
  optimistic by that much.

4 Checks seen to fail
=====================

Each check below was run once on a bad input and failed, without
writing its file.

+------------------------------------------+----------------------------------------------------------------+
| Bad input                                | Tool line                                                      |
+==========================================+================================================================+
| ``create_clock`` of tck removed from a   | ``[ERROR STA-0138] clock arg 'tck' clock not found.``          |
| copy of the func constraints             |                                                                |
+------------------------------------------+----------------------------------------------------------------+
| A plain ``set_input_delay -clock clk``   | ``standalone: set_input_delay on [get_ports dma_spix_valid]    |
| added to a copy of the func constraints  | has no reference register``                                    |
+------------------------------------------+----------------------------------------------------------------+
| A tck register as the reference pin of a | ``standalone: no propagated clk edge reaches                   |
| clk budget                               | u_tap.u_command_tck.result_q[44]_reg/CLK``                     |
+------------------------------------------+----------------------------------------------------------------+
| ``set_clock_uncertainty -setup`` without | ``Error 571: tenaya_dls_capture_SS.sdc line 56, uncertainty    |
| its value in                             | ... is not a float.``                                          |
| ``tenaya_dls_capture_SS.sdc``            |                                                                |
+------------------------------------------+----------------------------------------------------------------+
| ``tap_tdo`` misspelled in                | ``readback: 2 warnings while reading the constraints, first:   |
| ``tenaya_dls_shift_FF.sdc``              | 366 port 'tap_tod' not found.``                                |
+------------------------------------------+----------------------------------------------------------------+
| ``tenaya_dls_FF.lib`` missing            | ``Error: views_parent.tcl, 58 cannot read file                 |
|                                          | .../tenaya_dls_FF.lib.``                                       |
+------------------------------------------+----------------------------------------------------------------+
| One flat figure removed                  | ``readback: no flat figure for dma_rin in hold at FF``         |
+------------------------------------------+----------------------------------------------------------------+
| A sequential library without the arc to  | ``views: no clock gate arc mended in ...``                     |
| mend                                     |                                                                |
+------------------------------------------+----------------------------------------------------------------+
| The models of run C4, with VDD and VSS   | ``readback: abstract and model differ, 0 pins only in the      |
| as inputs                                | abstract (), 2 only in the model (VSS VDD)``                   |
+------------------------------------------+----------------------------------------------------------------+

5 Not run or open
=================

- The flat netlist was read back at SS and FF only. The TT model was
  read in the parent, but not compared.
- The models cover the functional mode only, and only the DMA ports were
  compared. Panel, AHB-Lite, TAP and scan ports were not.
- The model's setup and hold at the DMA inputs and its earliest
  clock-to-output at the DMA outputs are optimistic by the figures of
  section 3. Until the models carry them, a parent should time hold at
  the DMA ports on the netlist and SPEF with the stand-alone constraints.
- The stand-alone files were read by OpenSTA only, and not by the
  sign-off command.
