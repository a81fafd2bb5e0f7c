.. ------------------------------------------------------------------
.. specification.rst
.. Tenaya-DLS block specification
.. ------------------------------------------------------------------

==============================
Tenaya-DLS specification
==============================

1 Design
========

Tenaya-DLS splits each 3840x2160 HDR frame into a 960x540 monochrome rear
image and a 3840x2160 front image for a dual-layer LCD at up to 120 Hz. It
is one flat ASAP7 block, ``tenaya_dls``, on the 1.1 GHz fabric clock
``clk``, with an IEEE 1149.1 TAP on the asynchronous test clock ``tck``.
Ports, registers and the TAP are specified in the interface document; this
document gives the function, the structure and the physical plan.

This document describes release 1.4, which is built by the full flow
from its RTL. Against release 1.0 it adds the ``CLIPPED`` register
(section 3.6), shows a start to the read that follows its write
(interface specification, section 3.5), takes the fabric reset on the
TAP side through one synchronizer, and takes no TAP request on the
``clk`` side while the TAP side's reset busy flag is high (section 4.3).
Releases 1.2 and 1.3 had all but the flag. Release 1.1 added ``CLIPPED``
alone, as an ECO on the routed database of release 1.0 (section 10).

1.1 Frame schedule
------------------

Frames pass through three stages, each one frame period long (9.17 million
cycles at 120 Hz). In period N the statistics unit reads frame N on
``dma_spix`` and writes its target records on ``dma_tgt``. In period N+1
the engine runs the correcting passes over those records in frame memory,
then one blur pass. In period N+2 the DMA reads frame N again on
``dma_fpix`` together with its blur records on ``dma_blur``, and the front
solver drives both panels. The three stages run at once on three frames,
so the front always divides by the blur of its own frame, and the display
latency is two frame periods. The SoC's DMA and firmware own the schedule.

1.2 Units
---------

The units and their module prefixes are listed below, with the instance
estimates of the plan at LANES = 2. The measured counts are in the run
records.

===================  ======  ==============================================  ========
Unit                 Prefix  Function                                        Estimate
===================  ======  ==============================================  ========
Iteration engine     eng\_   window, filters, residual, correction, packing  19,000
Pass sequencer       seq\_   passes, rows, columns, flush, stream control    2,000
Statistics unit      stat\_  max-RGB, 4x4 block maximum, target records      2,000
Front solver         fs\_    blur rows, upsample, reciprocal, multiply       6,500
Register block       regs\_  AHB-Lite slave, configuration, status, IRQ      2,500
Memory BIST          bist\_  March C- controller, collars, results           5,000
TAP                  tap\_   IEEE 1149.1 controller, crossings to ``clk``     800
Infrastructure       tdls\_  synchronizers, clock gates, SRAM wrappers, top  500
===================  ======  ==============================================  ========

The sum is about 38,000. Hold buffers on the 1,316 macro inputs (about five
each, for the macros' 50 ps hold) add about 6,500, and the clock tree and
repair about 3,000, for about 48,000 instances. The placed netlist of run
P7 holds 84,313 instances with taps, because the filters' and the front
solver's products take far more cells than the estimate
(``runs/r01_first_synthesis.rst``).

2 Algorithm
===========

2.1 Notation
------------

All arithmetic is on integers. ``>>`` is an arithmetic shift right, which
rounds toward minus infinity. ``sat16(x)`` is ``x`` limited to 0..65535,
and ``clamp(i, 0, n - 1)`` limits an index. W and H are the rear width and
height from ``REAR_SIZE``; the front image is 4W x 4H. The reference model
(``model/tdls_model.py``) implements every formula below and is the
arbiter where this text is unclear.

2.2 Statistics
--------------

For each pixel, ``m = max(R, G, B)``. For each 4x4 block (r, c), covering
front rows 4r..4r+3 and columns 4c..4c+3, ``M`` is the largest ``m``. The
target is ``T = min(4095, (M + 15) >> 4)``, so it rounds up and saturates,
and a white block (M = 65535) gives 4095, not 0. The target record point
for (r, c) holds error 0, target T and estimate ``16 T``.

2.3 Correcting pass
-------------------

The inputs are the estimate ``E``, target ``T`` and error ``D`` of every
point. The filter input is ``X = E``. The window clamps indices, so rows
and columns outside the image repeat the border:

.. code-block:: text

    Xc(r, c) = X[clamp(r, 0, H-1)][clamp(c, 0, W-1)]
    V(r, c)  = sat16((kv0 Xc(r, c) + sum k=1..4 kv_k (Xc(r-k, c) + Xc(r+k, c)) + 2048) >> 12)
    B(r, c)  = sat16((kh0 V(r, c) + sum k=1..4 kh_k (V(r, c-k) + V(r, c+k)) + 2048) >> 12)

with ``V`` columns clamped the same way. At each point, with
``T16 = 16 T`` and ``F = (floor x B) >> 12``:

.. code-block:: text

    if T16 > B       : res = T16 - B          (the front would clip at full open)
    elif T16 < F     : res = T16 - F          (the front would clip at its floor)
    else             : res = 0
    total = gain x res + D
    step  = (total + 2048) >> 12
    rem   = total - 4096 step                 (-2048 .. 2047)
    E'    = E + step, and D' = rem, unless E + step is outside 0..65535,
            in which case E' is that limit and D' = 0

The output point holds ``D'``, ``T`` and ``E'``. The estimate moves by the
gain times the current residual, and the error field carries only the
fraction that rounding lost, so the loop integrates the residual once.
The plan's first version accumulated the residual in the error field and
added the accumulated error to the estimate; that integrates twice and
runs to the clamp on a flat field (design review, case R2-1).

2.4 Blur pass
-------------

The blur pass uses ``X = 16 min(4095, (E + 8) >> 4)``, the estimate
rounded to the 12-bit rear drive and shown at the 16-bit scale, so the
blur belongs to the drive that the rear panel shows. It runs the same
filters and leaves the estimate unchanged. For r = 0 to H it writes blur
point (r, c) with blur ``B(r, c)`` (clamped rows, so row H is the clamped
row H) and drive ``min(4095, (E[clamp(r-1, 0, H-1)][c] + 8) >> 4)``.

2.5 Front solver
----------------

Front pixel (y, x) lies at rear position ((y - 1.5) / 4, (x - 1.5) / 4).
With ``y = 4i + k``, the two bracketing rear rows and the weights of the
lower and upper row, in eighths, are:

======  ==============  ==============
k       rows            weights
======  ==============  ==============
0       i - 1, i        3, 5
1       i - 1, i        1, 7
2       i, i + 1        7, 1
3       i, i + 1        5, 3
======  ==============  ==============

Columns use the same rule with ``x = 4j + k``. Rows and columns are clamped
to the image. With ``b`` the blur field:

.. code-block:: text

    h_top = wa b(ra, ca) + wb b(ra, cb)          weights wa + wb = 8
    h_bot = wa b(rb, ca) + wb b(rb, cb)
    S     = va h_top + vb h_bot                  va + vb = 8, so S < 64 x 65536
    P     = max(1, (S + 32) >> 6)                16 bits, never 0

The reciprocal of ``P`` is a normalized table seed and one Newton step:

.. code-block:: text

    n   = leading zeros of P as a 16-bit number        0 .. 15
    M   = P << n                                       32768 .. 65535
    i   = M[14:9]                                      0 .. 63
    S0  = round(2^31 / (32768 + 512 i + 256))          seed table, 16 bits
    t   = 2^32 - M S0                                  32 bits
    R   = min(65535, (S0 t) >> 31)                     about 2^31 / M

and each channel ``p`` of the pixel becomes

.. code-block:: text

    q    = p R                                         32 bits
    s    = 19 - n                                      4 .. 19
    code = min(4095, (q + 2^(s-1)) >> s)

which is about ``4096 p / P``, clipped to the panel's 12 bits. Over every
P from 1 to 65535 the model gives R of at most 65,532, so the limit on R
never acts, and ``2^31 - M S0`` stays within 2^24 in magnitude. The rear
cell (r, c) is the drive field of blur beat (r + 1, c).

2.6 Memory BIST
---------------

March C- runs on every macro at once, word by word, with solid words of
all zeros or all ones:

.. code-block:: text

    up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0)

That is 10 operations a word and 2,560 cycles for 256 words. It detects
the faults of the fault model for read-write memory in "Strategies for
Functional Testing of Microprocessors", section Fault Model: a cell that
cannot change state (stuck-at and transition faults), a cell other than
the addressed one that responds to a read or a write (address decoder
faults), and an operation on one cell that changes another (coupling
between words). Its length is linear in the depth, where the walking
pattern of that paper grows with its square. The first failing address of
each macro is the address of the first read whose data differed from the
expected word. The table below gives the address that this makes March C-
report for a single fault of each kind.

==================================  ===========================================
Fault                               First failing address
==================================  ===========================================
stuck-at or transition, cell at A   A
decoder fault between A and B       the higher of A and B
coupling, aggressor A, victim V     V
==================================  ===========================================


3 Structure
===========

3.1 Iteration engine and pass sequencer
---------------------------------------

The engine computes LANES points a cycle. LANES is a parameter of 1, 2 or
4 and is 2 in this design. The line stores ``u_ls0`` to ``u_ls3`` hold the
eight previous rows of the filter input, two rows a macro, four columns a
word, so one word of each gives four columns of eight rows (512 bits). The
delay stores ``u_ds0`` to ``u_ds3`` hold the target and error of the four
previous rows, one row a macro, four points of 24 bits a word. Row r goes
to ``u_ds[r mod 4]``, which is first read for row r - 4 and then written,
so only one delay store is active in a row. Every line store, and the
active delay store, is read and written once in each slot of two cycles.
A slot carries four columns, so the engine takes two records a slot. W/4
words (240 at full width) fill each store. In a line-store word bits
[63:0] hold the newer row, and in a delay-store word point j holds
{error, target} in bits [24j + 23:24j].

For each input row r the window holds rows r (from the input) to r - 8
(from the line stores). The stores are written back shifted by one row.
At the first row of a pass every history slot is written with the input
row, so that rows above the image repeat row 0. After row H - 1 the
sequencer runs four flush rows (five in the blur pass) whose input is the
newest row in the window, so that rows below the image repeat row H - 1.
Outputs start at r = 4, for centre row r - 4.

The vertical filter pre-adds the symmetric rows, multiplies by the five
coefficients and sums. Its results shift LANES columns a cycle through a
register window for the horizontal filter. At the start of a row the
window is filled with column 0, and one idle slot at the end of each row
shifts in copies of column W - 1. A row therefore takes W/2 + 2 cycles at
LANES = 2 (482 at full width), and a pass (H + 4) rows.

The coefficients, the gain and the floor are Booth coded when the engine
starts, and their digit controls are held in registers, two copies for
each lane of each tap, loaded one from the next in the cycles after the
start. Each copy drives about ten loads, so no configuration register
fans out across the filters. Copy c is valid c + 1 cycles after the
start, and the first point reaches the filters at least 16 cycles after
it, so at most 16 copies may be chained. Each 17x12 product has seven
partial-product rows. The five products of a filter and
one constant row (2048 and the Booth correction of the odd coefficient
bits) form a single tree of 36 rows, which is registered once no column
holds more than four bits and then finished to a sum. The vertical filter
takes two stages (pre-add, tree), the horizontal filter four (window,
pre-add, tree, finish and saturate), and the residual and correction four
(floor product, floor level and residual, gain tree, final add and clamp),
with the target and error read from the delay stores for the centre row.
Record packing has no register at LANES = 2.

The output queue holds 17 records behind the output register, for 18
credits, the number of records that can be in flight between a slot's
issue and the output. A record that finds the queue empty goes straight
to the output register, and a credit returns in the cycle after its
handshake.

Input records enter a small FIFO, so ``dma_rin_ready`` comes from a flop.
Output records enter a FIFO whose free space is counted with the records
in flight, so ``dma_rout_ready`` never stalls the pipeline and
``dma_rin_ready`` falls before the FIFO can overflow.

3.2 Statistics unit
-------------------

``u_ss`` holds the partial maxima of one block row, four blocks of 16 bits
a word. Each word is read and written once every 16 pixels. On the fourth
pixel row of a block row the maxima become targets and leave as records.

3.3 Front solver
----------------

``u_bs`` holds two blur rows, four columns of both rows a word. Blur row
r + 1 overwrites row r - 1 word by word behind the reads of front row
4r + 1, whose interpolation has already read each word into registers.
The interpolation, normalization and reciprocal run on the front
position counters ten positions ahead of the pixel. They feed a
two-entry result queue and advance on a registered decision, so that no
input handshake fans out into the look-ahead pipeline. Only the channel
multiply, the scaling and the clip lie between the pixel handshake and
the front output. The pixel path is listed below.

==========================  ======
Stage                       Cycles
==========================  ======
Input register              1
Channel multiply            2
Scale, clip and round       2
Output register             1
Total                       6
==========================  ======

3.4 Memory wrappers and BIST collars
------------------------------------

Each macro sits behind ``tdls_sram_256x128`` or ``tdls_sram_256x64``,
which holds its BIST collar: a multiplexer on every macro input, selected
by the BIST controller while it runs, and a comparator of the read word
against a solid expected word. Read data is registered in the wrapper, so
a read issued in cycle t is available in a register in cycle t + 2.

The collar select, the compare strobe and the expected bit are registered
once for each macro (collar copies) from the same next-state logic as the
BIST controller's own registers, so that no single register drives all
ten collars across the die. The copies of one macro load on the same
edges as the controller, so all ten collars switch in one cycle.

3.5 Clock gates
---------------

Each of the engine, the statistics unit, the front solver and the BIST
controller has one clock gate, ``tdls_clock_gate``, the kit's integrated
clock gate with its test enable on ``scan_en``. A gate is open while its
unit is busy or enabled, in the cycle of a start, and while the block is
in reset, because the control registers reset synchronously. The register
block, the SRAM wrappers and the synchronizers run on ``clk`` itself.

3.6 Clipped-point count
-----------------------

The ``CLIPPED`` register holds the number of points whose
residual was not zero in the last correcting pass (section 2.3). Each
``eng_correct`` lane registers a clip flag, ``clip_2``, in the stage that
selects the residual and from the same two comparisons: ``T16 > B`` from
the first stage and the sign of ``T16 - F`` from the floor level. The
blur pass forces the flag low. Two more registers carry it to the lane's
output together with the corrected point. The 20-bit counter
``clip_count`` in ``eng_top`` then adds the flags of all lanes for every
valid beat of a correcting pass, and ``regs_file`` copies it into
``clipped_q`` on ``eng_done``, at the edge that sets ``IRQ_STATUS`` [0].
The stages are listed below, numbered from the filter result as in
``eng_correct``.

=====  ====================  ==================================================
Stage  Register              Function
=====  ====================  ==================================================
2      ``clip_2``            ``T16 > B`` or ``T16 < F``, low in the blur pass
3      ``clip_3``            delay
4      ``clipped``           aligned with the corrected point and its valid
5      ``clip_count``        adds 0 to LANES a beat of a correcting pass
done   ``clipped_q``         register read at 0x040
=====  ====================  ==================================================

The first beat of each correcting pass loads its flags instead of adding
them, so the count at the end of the run belongs to pass ``PASSES`` - 1,
and the blur pass leaves it unchanged. The start of a run clears the
counter, so that a run with ``PASSES`` = 0 loads 0. The beats that reach
the counter are exactly the output records, whose points are all real
columns: the first slot of a row sends nothing, and the idle slot at the
row end sends the last four columns, so no row-end correction is needed.

A pass holds at most W x H = 960 x 540 = 518,400 points, the largest size
that ``REAR_SIZE`` accepts. That is under 2^19 = 524,288, so the 20-bit
counter and field never saturate, and bit 19 stays 0.

Every new stage ends in a register. In the synthesis of the patched RTL
with the frozen script, timed at SS with ideal clocks, the tightest new
path is the floor-level sign into ``clip_2``, with 348 ps of setup slack,
and the 20-bit add into ``clip_count`` has 477 ps.

The change adds 48 flops: six flags, the counter, the register, and bits
14 and 15 of the AHB read data register, which synthesis removed in
release 1.0 because no register drove them, leaving those ``ahb_hrdata``
bits tied low. The size below comes from a synthesis of the patched RTL
with the frozen script, against the synthesis netlist of run C5. The cone
counts the combinational cells that feed only new or changed registers,
which the ECO copies.

======================================  ========  ========  ========
Figure                                  C5        Patched   Added
======================================  ========  ========  ========
Flops                                   11,224    11,272    48
Cells of the whole netlist              79,841    79,988    147
Cells of the new and changed cones      276       538       262
======================================  ========  ========  ========

The whole netlist grows by less than the cones because ABC maps the flat
netlist anew, which moves other logic by a few hundred cells either way.
The ECO is therefore estimated at about 310 cells, the 262 cone cells and
the 48 flops.

4 Clocks and resets
===================

4.1 Clocks
----------

The clocks are listed below.

=======  ======  ============  =============  ==================================
Clock    Port    Functional    Scan           Relation
=======  ======  ============  =============  ==================================
Fabric   clk     909 ps        10 ns          
TAP      tck     20 ns         10 ns          asynchronous to ``clk`` outside scan
=======  ======  ============  =============  ==================================

Every crossing between ``tck`` and ``clk`` goes through a two-flop
synchronizer, ``tdls_sync``, or is data held stable under a four-phase
handshake whose request and acknowledge pass such synchronizers. In
``func`` and ``bist`` each crossing path is bounded by
``set_max_delay -ignore_clock_latency`` and released for hold by
``set_false_path -hold``. The scan modes time the two clocks together
(section 6.1).

The crossings work at any ratio of the ``clk`` and ``tck`` frequencies.
``clk`` may stop while the engine, both streaming units and BIST are idle,
and a TAP command sent meanwhile completes when ``clk`` runs again.

4.2 Clock trees
---------------

``clk`` and ``tck`` each get a tree of their own, so ``tck`` is not
balanced against ``clk``. Every buffer of both trees is
``BUFx12_ASAP7_75t_L``: one strong LVT size keeps the insertion delay near
400 ps at SS and the clock-pin slew within 60 ps at TT, and LVT is the
flavour of the registers. Clock wires are estimated on M5 (about 19 ohm
a um, against the platform's 51), where most of the tree runs, and route
on M4 to M7, off the crowded pin layers M2 and M3. The four clock gates
drive branches of their own that the tree builder balances with the free
branches.

The macros' clock pins are left out while the tree is built, because
the builder would give them a tree of their own, clocked well ahead of
the registers. Each macro then gets a buffer at its pin, fed from the
parent of the nearest leaf buffer, and moves one level up the tree while
that brings its arrival closer to the registers' mean. A register whose
clock slew at SS is over 50 ps is moved to a buffer of its own at the
centroid of such registers on its leaf. That serves the collar copies on
the gated BIST clock, which stand beside their macros across the die.

4.3 Resets
----------

``rst_n`` passes through a two-flop synchronizer with no asynchronous
clear, so both of its edges are synchronized to ``clk``. One further
register for each unit (the top's gates, registers, engine, statistics
unit, front solver, BIST and the clock side of the TAP) holds a copy of
the synchronized level. Every ready gate, every control reset and the
AHB-Lite reset response of a unit use its copy, so the gates on its ports
sit behind a short local tree. With a single level, the reset tree of the
whole block lay in front of ``ahb_hrdata`` and the readies, which then
missed their output budgets by up to 130 ps after placement. An asynchronous assertion would reach the neighbours' handshakes
at any point in a cycle, so a DMA could see a ready change at its sampling
edge (design review, case R2-2). Datapath registers have no reset. Control
registers reset synchronously, because the kit's scan flops have no
asynchronous reset.

``trst_n`` clears the TAP flops directly, with the kit's asynchronous
reset flops, as IEEE 1149.1 requires, because a release synchronizer
would make the TAP ignore the first two ``tck`` edges (case R2-3).

The TAP side of the crossing has its own reset synchronizer on ``tck``.
Its first stage is cleared asynchronously by ``rst_n`` and holds a pulse
while ``tck`` is stopped. A two-flop synchronizer without reset reads that
stage, so the level read by the request, status and result registers
changes only at ``tck`` edges and all of them take the reset at the same
edge. Read directly by those registers, the asynchronous fall would reach
each of them at its own time near an edge, and could drop the request
without recording the abort or load only part of ``BIST_RESULT``. A
pending request is dropped while the synchronized level is low, so a
fabric reset during a stopped ``tck`` can't leave the request high
against a ``clk`` side that waits for a low level (case R2-4). The ``clk``
side acts only on a rising request that follows a low level seen since
its own reset.

A second chain of four flops on ``tck``, which ``rst_n`` sets
asynchronously and which clears one stage an edge, is the reset busy
flag. It falls at the fourth edge after ``rst_n`` rises, the first at
which the synchronized level reads high again. The ``clk`` side takes a
request only while the flag, through a two-flop synchronizer of its own,
is low. The chain does not start from the first stage of the reset
synchronizer, since a synchronizer's first stage must feed its second
alone, and its own first stage is set, not cleared, so that synthesis
does not merge it with that stage. The synchronized level lags a pulse
during which ``tck`` was stopped by two edges, and a request raised at
those edges reaches a ``clk`` side that has already left reset. The TAP
side drops that request at the third edge and reports it aborted, and the
high flag keeps the ``clk`` side from starting BIST for it (case R6-1).

The start bit of a TAP command, which the ``clk`` side samples while the
request is high, has no test reset. ``trst_n`` clears the request
asynchronously, and a start bit cleared in the same way could change
inside the ``clk`` side's sampling window. A command caught by
``trst_n`` therefore either starts BIST or does not, and never leaves the
collars half switched.

In ``shift`` and ``capture`` the reset ports replace the synchronizer
outputs, selected by ``scan_mode``. The tester then drives ``rst_n`` and
``trst_n`` as data, and the scan-mode constraints time them with the
4 ns scan budget, hold included. With ``scan_mode`` high the block is in
reset in exactly the cycles whose rising edge samples ``rst_n`` low, one
such edge clears every control register, idle units included, and the
port gates follow ``rst_n`` at once rather than at clock edges.
``scan_mode`` may fall only after ``rst_n`` has been high for three
``clk`` cycles, since the synchronizer would otherwise put the block back
in reset for a cycle or two.

4.4 Minimum reset lengths
-------------------------

``rst_n`` must be low for 4 ``clk`` cycles, and for 4 ``tck`` cycles
while ``tck`` runs. Every low sample that the
first synchronizer stage takes is one cycle of reset, three edges later,
so 4 cycles give at least 3 cycles of reset, against the 1 that the
synchronous clear of every control register needs. The
``clk`` side of the crossing clears in the same cycles. The TAP side
needs no ``tck`` during the pulse. It is in reset from the third ``tck``
edge after ``rst_n`` falls up to the third edge after ``rst_n`` rises,
each one edge later when ``rst_n`` changes within the setup or recovery
window of the first ``tck`` edge, so a pulse while ``tck`` is stopped acts
at the third edge alone. The reset busy flag is high from the fall of
``rst_n`` up to the fourth edge after it rises (the fifth within the
recovery window), always past the edge at which the TAP side drops a
pending request, so the ``clk`` side takes no request that the TAP side
drops. With 4 ``tck`` cycles of ``rst_n`` while
``tck`` runs, the TAP side is in reset over the edges that the table of
interface 5.1 gives. A run that the ``clk`` side started just before its
reset is stopped by that reset.
``trst_n`` must be low for 10 ns, since it acts without ``tck``.

5 Modes
=======

The modes and their case values are listed below. Each mode has its own
constraint file, ``constraints/tenaya_dls_MODE.sdc``.

=========  =============  ===========  ==============  ==========================
Mode       ``scan_mode``  ``scan_en``  Collar select   Clocks
=========  =============  ===========  ==============  ==========================
func       0              0            functional      clk 909 ps, tck 20 ns
bist       0              0            BIST            clk 909 ps, tck 20 ns
shift      1              1            free            both 10 ns
capture    1              0            free            both 10 ns
=========  =============  ===========  ==============  ==========================

Setup is checked at SS and hold at SS and FF in every mode, with 27 ps of
setup and 8 ps of hold uncertainty. The flow repairs against one merged
constraint file with ``scan_en`` free, because an ICG whose SE is held at
1 passes no edge in the flow's timer, and shift paths would then get no
hold repair. ``scan_mode`` is held at 0 there, unlike in the plan: it only
selects the reset bypass, whose paths exist in the 10 ns scan modes alone,
and left free it made the flow time the whole reset tree from the ports
at 909 ps (run P1).

6 Test
======

6.1 Scan
--------

Every flop is replaced by its scan twin after synthesis (``SDFHx1`` for
``DFFHQNx1``). The TAP's asynchronous-reset flops have no scan twin and get
a multiplexer in front of D, selected by ``scan_en``. Sixteen chains, from
``scan_in[i]`` to ``scan_out[i]``, are stitched in placement order so that
their lengths differ by at most one flop. A lockup latch
(``DLLx1_ASAP7_75t_R``) is placed wherever a chain passes from one
clock-gate branch or clock domain to another, and no chain ends on the
first stage of a synchronizer. The scan ports exist in the RTL, with
``scan_out`` tied low until insertion.

Every scan flop has only a QN output, so a chain of an even number of
flops delivers its input true and one of an odd number inverted. The
TAP's ``tdo`` register is clocked on the falling edge of ``tck`` and sits
between two lockup latches in its chain, so that chain needs one shift
cycle more than it has flops. The placement stage writes the chains,
their lengths and their lockup latches to a chain file, from which the
tester's shift depth is taken. ``rst_n`` and ``trst_n`` must be held high
during shift, since in ``scan_mode`` they reach the reset copies and the
TAP's flops directly.

In ``shift`` and ``capture`` the tester drives ``clk`` and ``tck`` in
phase, so the constraints time them as one synchronous pair, and the
chain's two links between them are checked for setup and hold through
their lockup latches. Hold is released only at the D pins of the
``clk`` side's request synchronizer (``u_request_sync.stage1_reg``) and
start bit (``start_q_reg``) in ``u_tap.u_command_clk``. ``tck`` reaches
its registers 100 to 170 ps ahead of ``clk``, so both take a value that
``tck`` launched on the same edge. In ``shift`` neither D pin is
selected. After a capture either register may hold the old or the new
value, so the patterns must treat both as unknown.

6.2 Memory BIST
---------------

The BIST controller drives one collar bus shared by the ten wrappers,
with the select, compare strobe and expected bit copied for each macro
(section 3.4), so all macros run March C- together. A read's compare strobe and expected
bit are delayed to the cycle in which the wrapper register holds the read
word, and the comparator's registered result is seen one cycle later,
together with the address delayed by the same three cycles. A run takes
2,560 operations plus the start and the drain, under the 3,000-cycle
limit. The results are readable through AHB-Lite and through the TAP.

7 Timing budgets
================

At SS the 909 ps period less 27 ps of setup uncertainty leaves 882 ps, and
the 5% late derate on the launching path and clock leaves about 840 ps.
Clock-to-output of an LVT flop (about 50 ps) and its setup (about 20 ps)
leave about 790 ps of logic a stage, which is one SRAM access from a flop
(218 ps clock-to-output, 240 ps with the 10% derate of the typical-only
macro view) to the wrapper register, or about half of a 16x16 multiply. So
a product is split over two stages where it has more than about eight
partial-product rows (Booth rows where the operand is Booth coded); the
reciprocal's nine-row product M S0 fits one stage with 135 ps to spare at
synthesis.

Input and output delays are 360 ps for the DMA streams, 410 ps for the
panel streams, 455 ps for AHB-Lite, 4 ns for the scan ports and 8 ns for
the TAP, counted from the mean clock arrival at the registers. An input
therefore has about 420 ps to reach its first flop, and every input
reaches a flop through at most its handshake's enable logic. Every output
leaves a flop through at most a reset or mode gate.

The Liberty slew limit is 320 ps at every corner. A wire longer than
100 um gets a repeater in placement and global-route repair. In run C3 a
BUFx2 port buffer drove 189 um of routed wire, mostly on M6, to one load
with 385 ps of slew at SS. Slew grows faster than length, so 100 um keeps
such a net under 385 x 100 / 189 = 204 ps, inside the limit less the 20%
repair margin (256 ps). Setup repair may remove such a repeater, so
repair_design runs again after the first setup repair, and the last setup
repair keeps every buffer.

8 Power
=======

VDD and VSS bumps alternate in a checkerboard on a 50 um grid over the
block. M1 and M2 carry the rails, M3 to M7 a mesh, and M8 and M9 the
straps that land the bumps. Each macro's M4 supply pins join a macro grid
on M5. The static drop limit is 3% per rail at 1.25 times the peak
workload. Drop is linear in current, so the limit at the peak
workload's own power is 3% / 1.25 = 2.4%. Power counts 4.5 mW for each
active 256x128 macro and 2.5 mW for the 256x64, all ten active at peak,
so the macros alone draw 43 mW.

The peak workload is the engine running its passes back to back while the
statistics unit and the front solver each take one pixel a cycle. The
testbench's ``workload`` run holds that state for most of its length. Over
a 960 x 3 rear image the engine runs the 12 correcting passes of the
``PASSES`` reset value and the blur pass, while one 3840 x 12 frame
streams on each of ``dma_spix`` and ``dma_fpix``. The run prints the span
in which all three units are busy as the figures ``peak_from_ns`` and
``peak_to_ns``. It starts when the last of the three starts, which is the
front solver, since its first pixel waits for a row of blur beats, and it
ends when the first of them ends. The sign-off takes power, and the static
drop from it, over that span alone, so that reset, configuration and the
tails of the streams do not lower the average. Because the image is only
three rows high, four of the seven rows of a correcting pass are flush
rows, in which the filters and line stores run as in any row and only the
record streams pause.

9 Floorplan
===========

9.1 Outline
-----------

The outline is an L: a square bounding box of side S with its northeast
quarter removed, because the rear timing controller occupies it. The core
lies one row (0.27 um) inside the die all round, so that the outer rails
and their vias stay within the die. Utilization is the placed
standard-cell area (scan flops and taps included) plus the macro area,
over the area of the L core, measured on the placed database before the
clock tree. The first placement at S = 240 um gave 58.5% and S = 254 um
gave 50.9% (run P7). At RTL freeze the outline was sized from the placed
database of run P7, whose cells take 11,164 um2 and macros 13,343 um2.
With the core C = (S - 0.54)^2 - (S / 2)^2, a fill of 52% needs C =
47,129 um2, so S is 251.4 um. The die area is 0.75 S^2 = 47,402 um2.
The clock tree and repair raise the figure after placement (54.89% on
the routed database of run C5). The floorplan check judges the placed
database against 52% +- 3 and only reports the figure of a routed
database that has no placement stage of its own, such as the ECO's.

9.2 Macros
----------

The macros are placed by script from the data flow, with their positions
on the placement and track grids. All ten have their pins on one long
edge on M4. The positions for S = 251.4 um are listed below, with x to the
east and y to the north from the southwest corner of the die.

==============  ============  ===========================================
Instance        Orientation   Box (um)
==============  ============  ===========================================
u_ls0           MY            10.04, 166.32 to 26.76, 250.32
u_ls1           R0            51.08, 166.32 to 67.80, 250.32
u_ls2           MY            67.82, 166.32 to 84.54, 250.32
u_ls3           R0            108.92, 166.32 to 125.64, 250.32
u_ds0           R180          10.04, 1.08 to 26.76, 85.08
u_ds1           MX            51.08, 1.08 to 67.80, 85.08
u_ds2           R180          67.82, 1.08 to 84.54, 85.08
u_ds3           MX            108.92, 1.08 to 125.64, 85.08
u_ss            R180          125.66, 1.08 to 142.38, 43.08
u_bs            R0            234.63, 41.04 to 251.35, 125.04
==============  ============  ===========================================

The line stores stand against the north edge of the west arm and the
delay stores against its south edge. u_ls1 and u_ls2 (and u_ds1 and
u_ds2) stand back to back, and the others face them across channels, so
that each pair's pin edges face one shared channel. u_ss stands in the
inner corner beside u_ds3, and u_bs hangs from the notch edge on the east
side with its pins facing west, toward the front solver.

The line-store buses run straight down into the engine band between the
two macro rows, and the delay-store buses up into it, so neither rounds
the inner corner. Both channels between facing pairs are 24.4 um wide.
The macros stand 10 um in from the west edge, whose whole length carries
the DMA pins. Rows shorter than 14 um beside a macro are removed, because
they would get no tap.

9.3 Pins
--------

The pin edges are listed below. Each pin sits on the layer that runs
across its edge (M4 on the west and east edges, M5 on the south and notch
edges), on the routing tracks.

=====================  ==================================  ==========
Ports                  Edge                                Layer
=====================  ==================================  ==========
dma_*                  west, y 1.0 to 250.4                M4
panel_front_*          east, y 1.0 to 39.7, below u_bs     M4
panel_rear_*           notch, south-facing inner edge,     M5
                       x 165.7 to 225.4
ahb_*, tap_*, scan_*,  south, x 145.7 to 246.4, east of    M5
clk, rst_n, tck,       u_ss
trst_n
=====================  ==================================  ==========

9.4 Power grid and bumps
------------------------

M1 and M2 carry the followpin rails. Straps run on M5 (0.12 um wide,
5.4 um apart), M6 (0.288, 5.4), M7 (0.544, 10.8), M8 and M9 (1.6, 8).
M3 and M4 carry only the stacked vias, because they are the cells' and
macros' pin-access layers. A macro grid on M5 joins each macro's M4
supply pins to the core's M6 straps. VDD and VSS bumps alternate on a
50 um checkerboard, offset 10 um from the die corner, which puts three
columns or rows of bumps on each arm: 11 VDD and 10 VSS bumps at S =
251.4 um. Signals route on M2 to M7 only.

10 ECO of release 1.1
=====================

Releases 1.2 to 1.4 are built by the full flow from RTL that holds the
change, so this ECO is not part of the build. Its patches in ``eco/``, its stages in
``flow/eco.mk`` and ``flow/eco1_*``, and its configuration
``signoff/tenaya_dls_eco1.toml`` stay in the tree and run at commit
b096e66, where the RTL is still that of release 1.0. This section
describes them as they run there.

Release 1.1 is made on the routed database of release 1.0 (run C5), whose
RTL, scripts and database stay as they are, so that ``make`` still builds
release 1.0 unchanged. The RTL, model and bench changes are patches in
``eco/``, which ``make eco-source`` applies to a copy of the sources under
``build/eco1/src``. The copy is synthesized with the frozen synthesis
script, and ``make eco1`` changes the frozen final database in the steps
below. The ECO has its own sign-off configuration,
``signoff/tenaya_dls_eco1.toml``, with the same locked limits.

10.1 Logic patch
----------------

No tool computes the patch. ``scripts/eco_cones.py`` reads the frozen and
the patched synthesis netlists and gives every flop output and input port
the same random 16,384-bit word in both. The value of every net then
follows from the cells' Liberty functions. An endpoint (a pin of a flop,
clock gate or macro, or an output port) is changed when its word differs
between the two netlists or when its cone reads a new flop. Because ABC
maps the flat netlist anew, the two netlists share no gate names, so a
structural comparison marks thousands of endpoints. The values mark
exactly the new flops and the read data register.

The cones of the changed endpoints are copied from the patched netlist,
down to the flops by name. A net of a copied cone is taken from the
layout instead when a net of the frozen netlist, which the routed netlist
still has with the same driver, reads the same flops and ports, at most
20 of them, and has the same truth table over all their values, unless
the routed netlist gives that net more than eight loads or a buffer, so
that no long path of the release takes new loads. Equal random words
only pick the candidates. A first version took equal words
as proof. Near-constant words, such as an address decode ANDed with
other conditions, then matched unrelated nets, and a review showed a
STATUS read that the copied logic got wrong.

``flow/eco1_patch.tcl`` then makes the patch on the database. New flops
become their scan twins, as in scan insertion. A rewired start pin loses
its old net, and every cell that then drives nothing is removed, back
through the old cone. A constant output that a tie cell drove gets an
output buffer like every other output.

10.2 Placement, clock and scan
------------------------------

Fill and decap are removed, every start cell is locked, and each new cell
starts at the mean place of the start cells that it connects to, then
legalized by ``detailed_placement``. A new flop is clocked from the
nearest leaf net of the tree of its own clock root (the ``clk`` port or
the clock gate that the patched netlist names), reached through the tree's
buffers.

New flops are added to the chains one at a time to the shortest chain,
so that the 16 lengths still differ by one flop at most. Each chain takes
first the flops of a clock key that it already holds, at the link between
two flops of that key nearest to them. Where a chain has no such key, the
flops go in at its nearest link with a lockup latch on the source flop's
clock at each change of key, as scan insertion does. A new flop takes
the scan enable of the nearest start scan flop, since its chain
neighbour can lie 150 um away. The chain file is written anew.

Repair leaves alone the nets that case analysis holds constant, so the
placement stage gives ``scan_mode`` a chain of repeaters to its loads. A
new cell on such an input is placed by its other neighbours and then
takes the chain's net whose driver is nearest. In run E6 a new
``scan_mode`` buffer hung on the pin buffer's net, which grew to 144 um
against the 100 um of section 7. In run E8 it takes the last repeater's
net, 3.2 um from that repeater.

10.3 Repair and route
---------------------

Repair reads placement estimates for the new nets and the extracted
parasitics of the frozen run for the start nets, which are read again
after the estimates. Placement estimates of every net read setup 148 ps
worse than the extraction and would have repaired start paths that meet
timing. With no estimates at all, the new nets carried no wire, and run
E2 read +19 ps of setup after repair where its routed database gave
-22 ps. ``repair_design`` also buffers every new net longer than 50 um,
and ``repair_timing`` keeps 15 ps of setup margin on the new paths. The
nets between start cells are held with ``dont_touch``, so repair can
only buffer or resize on nets that reach a new cell. Every start cell
stays locked through legalization, and a start cell that repair resized
to another width is set back, since run E6 resized 31 start cells and
legalization moved one of them. Fill goes back in as
in the frozen flow, and every fill cell that stands where a start fill
cell of the same master stood takes back its name. Every net whose pins
changed or moved loses its wires.

The detailed router rips up and lays again any net that it meets with
wires of type ROUTED, and a ``dont_touch`` net too. That was the cause
of the 917,916 markers of the ECO stage's first route in run E-C3. With
only the unrouted nets' guides kept, the route of run E1 stalled at 265
markers, most of them start wires over new cells, so E1 and E2 routed
every wire again. A net whose wire paths are encoded as FIXED, however,
is never ripped up, and the router still checks every rule against it.

``flow/eco1_held_route.py`` routes the ECO's nets in a scratch session
read from the patched DEF. The nets to route are the new nets, the start
nets whose pins changed, and the start nets with a shape on M1 or M2
within spacing of a new cell's pins or obstructions, which would short
to the cell. They are routed on the guides of the patch stage's global
route, which was made with the clocks known, so the clock leaves keep to
their layers. Every other start net is held with its own wires, in one
of two ways:

=============  =====================================  ==================================
Held as        Which start nets                       What the router does
=============  =====================================  ==================================
FIXED wires    a shape within 1.14 um (two global-    checks every rule against them
               route cells) of the guides of the      and never rips them up
               nets to route
special nets   every other, and any whose pin         leaves them in place, skips their
               stopped the router (DRT-1231)          pins, checks no corner spacing
=============  =====================================  ==================================

Held as special nets only, as in runs E3 to E7, the start wires were
never checked for corner spacing, and sign-off found 183 to 213 such
misses on M2 and M3 between new and held wires
(``runs/r23_eco1_held_route.rst``). Held as plain routed nets without
guides (run E5), each pass covered every net of the die and the router
ripped up start nets at markers until a scan enable pin lost its access.
The FIXED nets cost about twice the router's memory (36 GB on 14
threads) and time of special ones.

A round that ends with markers on held nets routes those nets too in
the next, and a FIXED net whose pin the router finds without an access
point is held as a special net in the next, for at most four rounds of
eight passes. ``flow/eco1_held_merge.py`` then writes the routed nets'
wires into the patched database from the router's DEF, since
``read_def -incremental`` reads no wires, and checks that the database
gives back the router's DEF for those nets and the patched DEF for every
other net. Last, the router's own ``check_drc`` runs over the routed
nets with every net as plain wiring again. A held net in one of its
markers is routed in another round. On the wires of run E7 it found 245
markers on routed nets and released 175 held nets. Run E8 took six
rounds, and its sign-off found no corner-spacing miss. If the last round
still has markers, ``flow/eco1_route.tcl`` routes every wire again on
its guides.

``flow/eco1_timing.tcl`` then extracts the routed database and swaps the
LVT and RVT cells of the data paths within 10 ps of setup at SS to SLVT
cells of the same size, which keep the footprint and pins and need no new
wire. The clock trees are left as they are. The frozen finish stage then
writes the final database, netlist, GDS and SPEF into
``build/eco1/route``.

10.4 Sign-off configuration and goals
-------------------------------------

``signoff/tenaya_dls_eco1.toml`` includes the locked limits and the
settings that it shares with the release configuration
(``signoff/tenaya_dls.common.toml``). Its ``design`` is the patched copy's
``design.json``, its ``files.synth`` the synthesis of the patched RTL, so
that the equivalence check proves the ECO'd netlist equal to it and the
RTL check compares it with the patched RTL. Its ``[frozen]`` table starts
at the frozen final database and keeps the pins, their order, the
outline, the placement and the clock tree, with each removed or resized
start cell and each added clock sink listed with its reason.

The goals bound the size of the ECO from the size of the patch, taken
from the two syntheses of the patched and the frozen RTL:

=================  =====  =====================================================
Figure             Bound  Derivation
=================  =====  =====================================================
``cells_added``    1050   48 flops and 866 copied cells, 2 output buffers, at
                          most 2 lockup latches for each of 16 chains, and
                          repair buffers up to a tenth of the patch (92)
``cells_removed``  300    the 269 cells of the frozen netlist that fed only the
                          changed endpoints, the 2 tie cells of
                          ``ahb_hrdata`` [15:14], and the flow's buffers
                          among them
``cells_moved``    0      start cells are locked in every legalization
``nets_rerouted``  2100   the 973 new nets, one for each new cell and port
                          buffer, the 697 start nets whose pins changed
                          (rewired pins, clock leaves and scan links), the 85
                          start nets with M1 or M2 wires at new cells, the 224
                          start nets that go with the removed cells, and
                          the rest, 121, for held nets that the route's
                          rounds take over (32 in run E7)
=================  =====  =====================================================

Runs E1 and E2 routed every wire again and missed ``nets_rerouted`` with
39,664 nets (``runs/r22_eco1_clipped.rst``). The first bound, 1,800, was
derived from the routed nets alone (1,784 in run E6). Sign-off also
counts the start nets that went away with the removed cells, and read
1,987 on run E6. The bound above counts them, from the figures of run
E7, whose patch differs from that of E8 only in the ``scan_mode`` net.
Sign-off counted 1,959 on run E8.
