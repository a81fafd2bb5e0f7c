.. ------------------------------------------------------------------
.. r21_bounded_models.rst
.. Timing models bounded by flat timing
.. ------------------------------------------------------------------

=======================================================
Run V-C5b: timing models bounded by flat timing on C5
=======================================================

``make views`` of commit ad97096 wrote the hand-off views of run C5 from
copies of C5's ``final.odb``, ``final.v``, ``final.spef``, ``final.gds``
and ``scan_chains.txt``, read unchanged, into an empty views folder. It
ran three sessions at a time on two threads each (``VIEWS_JOBS=3
VIEWS_THREADS=2``) and took 9 min 8 s on a machine busy with other
runs (load average 18 on 15 cores). The stand-alone constraints and the
flat read-back of every mode repeat run V-C5 to the last digit at SS and
FF, and at TT they give setup +125.910 ps and hold +15.632 ps, against
S-C5's +15.6 ps hold at TT. Commit 0126457 changed only a default and a
comment, and the sessions that depend on them, run again on the same
folder, gave the same figures.

.. code-block:: text

    bound: build/views/tenaya_dls_SS.lib and tenaya_dls_SS_early.lib, 1584 tables of 515 ports
    readback: SS models against flat, 2060 figures, furthest in the parent's favour 0.001 ps (dma_rout_data[46] rise clock_to_output_max)
    readback: TT models against flat, 2060 figures, furthest in the parent's favour 0.001 ps (dma_rout_data[28] rise clock_to_output_max)
    readback: FF models against flat, 2060 figures, furthest in the parent's favour 0.002 ps (tap_tms rise setup)
    real    9m7.977s

1 Cause
=======

The models of V-C5 were written by ``write_timing_model`` alone. It sets
the derates of the constraints aside while it measures, so its setup
and hold arcs miss the 5% by which flat timing slows one of the data
and clock paths and speeds the other, and the clock path alone is some
370 ps at SS. A derate that a parent sets on the model reaches its
delay arcs but no check arc.
It also gives each output one arc, taken from the output's latest path,
so the earliest clock-to-output in a parent is the latest one under the
early derate. Read back against flat timing port by port (section 4),
those models lie up to 58 ps in the parent's favour on hold and up to
174 ps on the earliest clock-to-output, at every port group.

2 Fix
=====

``flow/views_bound.tcl`` takes the figures of every clocked port from
flat timing of the hand-off netlist and SPEF, in one OpenSTA session a
corner under the functional stand-alone constraints of that corner, with
the port delays and the clock uncertainty set to zero. An input has its
setup and hold requirement for rising and falling data, from its slack,
and an output its latest and earliest clock-to-output for each
transition, from its arrivals. The script then rewrites the arcs of
``write_timing_model``'s model:

- A check arc becomes the flat figure plus the parent's clock arrival
  at the model's clock pin and less its data arrival at the model's
  input pin (early clock and late data for setup, the other way for
  hold).
- A clock-to-output arc becomes the flat figure less the parent's clock
  arrival, divided by the parent's derate (1.05 late, 0.95 early). Its
  table over the load is moved so that it gives that value at the
  constraints' 5 fF, and the output pin carries no capacitance, so the
  parent's load is the table's index.

The late model ``tenaya_dls_CORNER.lib`` holds the latest clock-to-output
and the early model ``tenaya_dls_CORNER_early.lib`` the earliest. Both
hold the same check arcs, and a parent reads them with ``read_liberty
-max`` and ``-min``. The two arcs cannot share one file, because
OpenSTA keeps only the first of two arcs with the same pins, type and
condition: a test cell with a 500 ps and a 300 ps ``rising_edge`` arc
timed 525 ps late and 475 ps early.

The first generator counted each arc from the flat arrival at the first
load of the port's net. The read-back failed on it at SS:

.. code-block:: text

    readback: FAIL, 1030 model figures lie more than 2.0 ps in the parent's favour at SS, worst ahb_hwdata[0] rise hold by 7.795 ps

The constraints' ``BUFx4_ASAP7_75t_R`` drives ``clk`` in 30.6 ps into the
block's clock wire in flat timing, and in 23.1 ps into the model pin's
lumped 11.4 fF in a parent. The 7.5 ps of the wire belong in the model's
arcs, since the parent does not see the wire. The arrivals in the parent
are therefore measured by ``flow/views_parent.tcl`` with
``VIEW_MODELS=unbounded`` on ``write_timing_model``'s model, whose pins
have the same capacitance (``build/views/models/drivers_CORNER.txt``),
and every arc counts from them.

The bounded ports are the 515 DMA, panel, AHB-Lite, TAP and scan ports
that have a path in the functional mode: 351 DMA, 54 panel, 75
AHB-Lite, 3 TAP and 32 scan ports, 277 inputs and 238 outputs. The 36
DMA ports of V-C5 without a path (unread inputs and outputs tied low)
have no arc. ``rst_n`` and ``trst_n`` keep ``write_timing_model``'s
arcs, since their paths are bounded by ``set_max_delay`` and carry no
hold check, and so do the clock pins' insertion delay arcs.

3 Read-back
===========

The flat read-back (``flow/views_readback.tcl``) now runs at SS, TT and
FF. Besides the worst slack of every mode, it gives the extreme figure
of each port group in the functional mode, taken from the worst paths
of the group. The parent read-back (``flow/views_parent.tcl``) reads the
abstract and both models of a corner, times every figure of every port
and compares it with the flat figure of the same port and transition,
2,060 figures a corner. It fails when a figure lies more than 2 ps in
the parent's favour, when a figure has a path on one side only, or when
a group's extreme from the model session differs from the read-back's
by more than 0.01 ps. The table gives each group's extreme figure in the
parent and flat, their difference, and over the group's ports the
largest amount in the parent's favour and the largest against it
(pessimism), in ps.

========  ======  ========================  ========  ========  ==========  =======  =========
Group     Corner  Figure                    Model     Flat      Difference  Favour   Pessimism
========  ======  ========================  ========  ========  ==========  =======  =========
DMA       SS      setup                     86.929    86.929    0.000       0.001    0.001
DMA       SS      hold                      301.923   301.923   0.000       0.001    0.000
DMA       SS      latest clock-to-output    875.768   875.768   0.000       0.001    0.000
DMA       SS      earliest clock-to-output  551.058   551.058   0.000       0.000    0.001
DMA       TT      setup                     72.695    72.695    0.000       0.000    0.001
DMA       TT      hold                      229.198   229.198   0.000       0.001    0.001
DMA       TT      latest clock-to-output    655.566   655.566   0.000       0.001    0.000
DMA       TT      earliest clock-to-output  400.649   400.649   0.000       0.001    0.001
DMA       FF      setup                     69.596    69.596    0.000       0.001    0.001
DMA       FF      hold                      194.138   194.138   0.000       0.001    0.001
DMA       FF      latest clock-to-output    530.700   530.700   0.000       0.001    0.001
DMA       FF      earliest clock-to-output  314.861   314.861   0.000       0.000    0.001
panel     SS      setup                     13.611    13.610    0.001       0.000    0.000
panel     SS      hold                      283.263   283.263   0.000       0.000    0.000
panel     SS      latest clock-to-output    776.910   776.910   0.000       0.001    0.000
panel     SS      earliest clock-to-output  451.917   451.917   0.000       0.000    0.001
panel     TT      setup                     10.689    10.689    0.000       0.000    0.000
panel     TT      hold                      218.229   218.229   0.000       0.000    0.000
panel     TT      latest clock-to-output    580.292   580.292   0.000       0.001    0.000
panel     TT      earliest clock-to-output  335.278   335.278   0.000       0.001    0.000
panel     FF      setup                     16.404    16.404    0.000       0.000    0.000
panel     FF      hold                      185.432   185.432   0.000       0.000    0.000
panel     FF      latest clock-to-output    469.805   469.805   0.000       0.000    0.001
panel     FF      earliest clock-to-output  269.547   269.547   0.000       0.000    0.001
AHB-Lite  SS      setup                     -1.623    -1.623    0.000       0.001    0.001
AHB-Lite  SS      hold                      239.212   239.212   0.000       0.001    0.000
AHB-Lite  SS      latest clock-to-output    799.681   799.681   0.000       0.001    0.000
AHB-Lite  SS      earliest clock-to-output  559.618   559.618   0.000       0.000    0.001
AHB-Lite  TT      setup                     -0.096    -0.096    0.000       0.000    0.001
AHB-Lite  TT      hold                      181.606   181.606   0.000       0.001    0.001
AHB-Lite  TT      latest clock-to-output    597.098   597.099   -0.001      0.001    0.000
AHB-Lite  TT      earliest clock-to-output  418.444   418.444   0.000       0.000    0.000
AHB-Lite  FF      setup                     1.768     1.768     0.000       0.001    0.000
AHB-Lite  FF      hold                      153.058   153.058   0.000       0.000    0.001
AHB-Lite  FF      latest clock-to-output    484.715   484.715   0.000       0.001    0.000
AHB-Lite  FF      earliest clock-to-output  340.142   340.142   0.000       0.000    0.001
TAP       SS      setup                     214.361   214.360   0.001       0.000    0.002
TAP       SS      hold                      -9.248    -9.248    0.000       0.000    0.000
TAP       SS      latest clock-to-output    552.066   552.066   0.000       0.000    0.000
TAP       SS      earliest clock-to-output  479.075   479.075   0.000       0.000    0.000
TAP       TT      setup                     158.164   158.169   -0.005      0.000    0.002
TAP       TT      hold                      -3.159    -3.159    0.000       0.000    0.000
TAP       TT      latest clock-to-output    417.772   417.772   0.000       0.000    0.000
TAP       TT      earliest clock-to-output  359.744   359.745   -0.001      -0.001   0.001
TAP       FF      setup                     120.853   120.856   -0.003      0.002    0.000
TAP       FF      hold                      4.319     4.319     0.000       0.000    0.001
TAP       FF      latest clock-to-output    339.904   339.904   0.000       0.000    0.000
TAP       FF      earliest clock-to-output  290.139   290.139   0.000       0.000    0.000
scan      SS      setup                     -81.918   -81.918   0.000       0.000    0.000
scan      SS      hold                      309.180   309.180   0.000       0.001    0.000
scan      SS      latest clock-to-output    851.270   851.270   0.000       0.001    0.000
scan      SS      earliest clock-to-output  509.208   509.209   -0.001      0.000    0.001
scan      TT      setup                     -52.016   -52.016   0.000       0.000    0.001
scan      TT      hold                      236.154   236.154   0.000       0.001    0.000
scan      TT      latest clock-to-output    639.912   639.912   0.000       0.000    0.000
scan      TT      earliest clock-to-output  375.332   375.332   0.000       0.000    0.000
scan      FF      setup                     -39.769   -39.769   0.000       0.000    0.001
scan      FF      hold                      197.122   197.122   0.000       0.001    0.000
scan      FF      latest clock-to-output    519.984   519.984   0.000       0.000    0.000
scan      FF      earliest clock-to-output  299.760   299.760   0.000       0.000    0.001
========  ======  ========================  ========  ========  ==========  =======  =========

No figure lies more than 0.002 ps either way, so the models carry no
pessimism that the parent would pay for. Because every arc is built
from the flat figure and the parent's own arrival at the pin, the
agreement is exact in the constraints' environment by construction. The
read-back confirms it on the Liberty as written and read, and the
extremes of the two flat sessions agree within 0.005 ps.

4 Check seen to fail
====================

The parent read-back was run on the models of V-C5 (commit 9385759),
each read as both the late and the early model, against the flat
figures of V-C5b. It failed at every corner:

.. code-block:: text

    readback: FAIL, 2050 model figures lie more than 2.0 ps in the parent's favour at SS, worst dma_rout_valid rise clock_to_output_min by 174.426 ps
    readback: FAIL, 1583 model figures lie more than 2.0 ps in the parent's favour at TT, worst dma_rout_valid rise clock_to_output_min by 137.654 ps
    readback: FAIL, 1584 model figures lie more than 2.0 ps in the parent's favour at FF, worst dma_rout_valid rise clock_to_output_min by 115.644 ps

Read with the late model of V-C5b as its own early model, it fails on
the earliest clock-to-output alone, at all 476 output figures of each
corner:

.. code-block:: text

    readback: FAIL, 476 model figures lie more than 2.0 ps in the parent's favour at SS, worst dma_rout_valid rise clock_to_output_min by 178.227 ps

The table gives the largest amount in the parent's favour over each
group's ports, in ps, before and after.

========  ========================  =======  =======  =======  =======  =======  =======
                                    V-C5                       V-C5b
Group     Figure                    SS       TT       FF       SS       TT       FF
========  ========================  =======  =======  =======  =======  =======  =======
DMA       setup                     34.1     28.0     23.8     0.0      0.0      0.0
DMA       hold                      46.1     30.8     23.4     0.0      0.0      0.0
DMA       latest clock-to-output    5.0      1.5      0.8      0.0      0.0      0.0
DMA       earliest clock-to-output  174.4    137.7    115.6    0.0      0.0      0.0
panel     setup                     28.9     23.8     20.8     0.0      0.0      0.0
panel     hold                      28.9     19.0     14.6     0.0      0.0      0.0
panel     latest clock-to-output    3.4      0.0      -0.7     0.0      0.0      0.0
panel     earliest clock-to-output  163.5    132.7    113.6    0.0      0.0      0.0
AHB-Lite  setup                     28.6     24.2     20.6     0.0      0.0      0.0
AHB-Lite  hold                      35.2     24.2     19.5     0.0      0.0      0.0
AHB-Lite  latest clock-to-output    3.5      0.1      -0.6     0.0      0.0      0.0
AHB-Lite  earliest clock-to-output  136.2    107.5    91.2     0.0      0.0      0.0
TAP       setup                     22.7     19.7     17.1     0.0      0.0      0.0
TAP       hold                      26.5     18.0     14.0     0.0      0.0      0.0
TAP       latest clock-to-output    4.8      1.3      0.1      0.0      0.0      0.0
TAP       earliest clock-to-output  14.3     12.8     11.3     0.0      0.0      0.0
scan      setup                     23.8     19.6     16.6     0.0      0.0      0.0
scan      hold                      57.7     38.0     28.5     0.0      0.0      0.0
scan      latest clock-to-output    3.4      0.0      -0.7     0.0      0.0      0.0
scan      earliest clock-to-output  21.2     17.2     14.0     0.0      0.0      0.0
========  ========================  =======  =======  =======  =======  =======  =======

5 Not run or open
=================

- The models are exact in the environment of the constraints: a
  ``BUFx4_ASAP7_75t_R`` at every input and clock port, 5 fF at every
  output and the 5% derates, which the parent applies to the models'
  delay arcs. A check arc is one number, so a parent whose driver gives
  another slew at a pin, or whose derates differ, gets figures off by
  that difference.
- A parent that reads only the late model times hold at the outputs
  with the latest clock-to-output, up to 178 ps late at SS (section 4).
  The sign-off command takes one Liberty file for each corner of a
  macro, so a parent signed off that way would miss the early model.
  No parent was signed off with these views.
- The models cover the functional mode only, and every figure that
  involves a macro rests on its typical-only view (estimates).
- The read-back ran in OpenSTA only.
