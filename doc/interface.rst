.. ------------------------------------------------------------------
.. interface.rst
.. Ports, streams, registers and TAP of tenaya_dls
.. ------------------------------------------------------------------

=============================
Tenaya-DLS interface
=============================

1 Ports
=======

1.1 Port list
-------------

Every port of ``tenaya_dls`` is listed below. Directions are seen from the
block. All ports other than ``tck``, ``trst_n`` and the ``tap_`` ports are
in the ``clk`` domain.

==========================  =====  =====  ==========================================
Port                        Dir    Width  Function
==========================  =====  =====  ==========================================
``clk``                     in     1      fabric clock, 1.1 GHz
``rst_n``                   in     1      fabric reset, active low
``dma_spix_valid``          in     1      statistics pixel stream
``dma_spix_ready``          out    1
``dma_spix_sof``            in     1      first pixel of a frame
``dma_spix_data``           in     48     R[47:32], G[31:16], B[15:0]
``dma_fpix_valid``          in     1      front pixel stream
``dma_fpix_ready``          out    1
``dma_fpix_sof``            in     1      first pixel of a frame
``dma_fpix_data``           in     48     R[47:32], G[31:16], B[15:0]
``dma_blur_valid``          in     1      blur stream
``dma_blur_ready``          out    1
``dma_blur_sof``            in     1      first beat of a frame
``dma_blur_data``           in     32     blur beat (section 2.3)
``dma_rin_valid``           in     1      rear records into the engine
``dma_rin_ready``           out    1
``dma_rin_sof``             in     1      first record of a pass
``dma_rin_data``            in     80     record (section 2.2)
``dma_rout_valid``          out    1      records out of the engine
``dma_rout_ready``          in     1
``dma_rout_sof``            out    1      first record of a pass
``dma_rout_kind``           out    1      0 pass result, 1 blur record
``dma_rout_data``           out    80     record or blur record
``dma_tgt_valid``           out    1      target records
``dma_tgt_ready``           in     1
``dma_tgt_sof``             out    1      first record of a frame
``dma_tgt_data``            out    80     record
``panel_front_valid``       out    1      front panel codes
``panel_front_ready``       in     1
``panel_front_sof``         out    1      first pixel of a frame
``panel_front_data``        out    36     R[35:24], G[23:12], B[11:0]
``panel_rear_valid``        out    1      rear panel cells
``panel_rear_ready``        in     1
``panel_rear_sof``          out    1      first cell of a frame
``panel_rear_data``         out    12     rear drive
``ahb_hsel``                in     1      AHB-Lite slave select
``ahb_haddr``               in     12     byte address
``ahb_htrans``              in     2
``ahb_hwrite``              in     1
``ahb_hsize``               in     3
``ahb_hwdata``              in     32
``ahb_hready``              in     1      bus ready (HREADY)
``ahb_hreadyout``           out    1
``ahb_hrdata``              out    32
``ahb_hresp``               out    1      0 OKAY, 1 ERROR
``ahb_irq``                 out    1      interrupt, active high, level
``tck``                     in     1      test clock, up to 50 MHz
``trst_n``                  in     1      test reset, active low
``tap_tms``                 in     1
``tap_tdi``                 in     1
``tap_tdo``                 out    1      changes on the falling edge of ``tck``
``scan_mode``               in     1      0 in functional and BIST use
``scan_en``                 in     1      scan shift enable
``scan_in``                 in     16     scan chain inputs
``scan_out``                out    16     scan chain outputs
==========================  =====  =====  ==========================================

``scan_mode`` and ``scan_en`` must be 0 in functional use. ``scan_out`` is
driven low by the RTL and connected to the chains by scan insertion.

1.2 Streams
-----------

Every stream uses valid/ready. A beat is transferred on a rising edge of
``clk`` at which both valid and ready are high. The source holds valid,
data and sof stable from the cycle in which valid rises until the
transfer. The block holds an output's valid, data and sof until the
transfer, except where reset (section 5.1) or a cleared enable
(sections 4.2 and 4.3) drops the output. The block never makes a valid
depend combinationally on a ready, and no ready depends combinationally
on any input. Every stream carries its frame or pass in raster order, row
0 first and column 0 first within a row.

The sof bit marks the first beat of a frame or pass. The block checks sof
on every input stream and never uses it to resynchronize. A beat whose sof
disagrees with the block's own count sets that stream's bit in ``ERR``
(section 3.3), and the beat is used at the position that the count gives.

2 Data formats
==============

2.1 Pixels and panel codes
--------------------------

An input pixel holds three linear 16-bit channels, R[47:32], G[31:16] and
B[15:0]. A front panel pixel holds three 12-bit codes, R[35:24], G[23:12]
and B[11:0]. A rear cell is a 12-bit drive.

2.2 Rear point and record
-------------------------

A rear point is 40 bits. A record carries two neighbouring points of one
row, point 0 (the even, left column) in [39:0] and point 1 in [79:40].

=============  ===========  ===================================================
Field          Bits         Meaning
=============  ===========  ===================================================
error          [39:28]      rounding remainder of the last correction, signed
target         [27:16]      target, 12 bits
estimate       [15:0]       rear estimate, 16 bits
=============  ===========  ===================================================

A pass of a rear image of width W and height H carries H x W/2 records.

2.3 Blur beat and blur record
-----------------------------

A blur beat carries one rear point of the blur pass. A blur record, on
``dma_rout`` with ``dma_rout_kind`` = 1, carries the blur beats of two
neighbouring points, point 0 in [31:0] and point 1 in [63:32], with
[79:64] zero. The DMA writes blur records to memory and reads them back as
blur beats on ``dma_blur``, one point a beat.

=============  ===========  ===================================================
Field          Bits         Meaning
=============  ===========  ===================================================
zero           [31:28]      0
drive          [27:16]      rear drive of row r - 1 (row 0 for r = 0)
blur           [15:0]       blur of row r
=============  ===========  ===================================================

The blur pass writes H + 1 rows, r = 0 to H. Row H carries the drive of
the last row, and its blur field is the filter result of the clamped row H,
which the front solver does not use.

3 Registers
===========

3.1 Bus behaviour
-----------------

Registers are 32 bits wide at word addresses in a 4 KB space, on AHB-Lite
in the ``clk`` domain. Writes complete with no wait state. Reads insert one
wait state, so ``ahb_hreadyout`` is low in the first cycle of every read
data phase. The table below gives the response to each kind of transfer.

=================================================  ==============================
Transfer                                            Response
=================================================  ==============================
word (``hsize`` = 2), aligned, mapped               OKAY, read or written
word, aligned, unmapped address                     OKAY, reads 0, write ignored
write to a read-only register                       OKAY, ignored
``hsize`` other than 2, or ``haddr[1:0]`` not 0     ERROR, no effect
IDLE or BUSY (``htrans[1]`` = 0)                    OKAY, zero wait, no effect
any transfer while the block is in reset            ERROR, no effect
=================================================  ==============================

An ERROR takes two cycles, ``ahb_hreadyout`` low with ``ahb_hresp`` high
and then both high. During reset ``ahb_hreadyout`` is high at every cycle
outside such a response, so the bus never stalls, and ``ahb_hrdata`` is
zero. A read whose address phase was taken in the last cycle before reset
keeps its wait state in the first reset cycle and completes OKAY with
data 0. A read whose wait state is the last cycle before reset completes
OKAY in the first reset cycle, also with data 0. A write whose address
phase was taken in the last cycle before reset completes OKAY with no
effect, because the registers are then held in reset. The first transfer
whose address phase falls in the cycle after the block leaves reset
(section 5.1) is served normally.

3.2 Register map
----------------

The registers are listed below. Reset values apply after ``rst_n``.
``CLIPPED`` was added in release 1.1, and release 1.0 reads 0 at its
offset.

=======  ===============  ====  ===========  ==========================================
Offset   Name             Acc   Reset        Contents
=======  ===============  ====  ===========  ==========================================
0x000    ``ID``           RO    0x7D150100   block identifier
0x004    ``CTRL``         RW    0x00000000   [0] ``eng_start`` (write 1, reads 0),
                                             [1] ``stat_en``, [2] ``fs_en``,
                                             [3] ``bist_start`` (write 1, reads 0)
0x008    ``STATUS``       RO    0x00000000   [0] engine busy, [1] statistics active,
                                             [2] front solver active, [3] BIST busy,
                                             [8:4] current pass, [25:16] current row
0x00C    ``IRQ_STATUS``   W1C   0x00000000   [0] engine done, [1] BIST done,
                                             [2] any bit of ``ERR`` set
0x010    ``IRQ_ENABLE``   RW    0x00000000   enables for the bits of ``IRQ_STATUS``
0x014    ``ERR``          W1C   0x00000000   [0] ``rin`` sof, [1] ``spix`` sof,
                                             [2] ``fpix`` sof, [3] ``blur`` sof,
                                             [4] engine start refused, [5] BIST start
                                             refused, [6] BIST start ignored,
                                             [7] size out of range
0x018    ``REAR_SIZE``    RW    0x021C03C0   [9:0] width W (multiple of 4),
                                             [25:16] height H
0x01C    ``PASSES``       RW    0x0000000C   [4:0] correcting passes per frame
0x020    ``GAIN``         RW    0x00000800   [11:0] correction gain, Q12
0x024    ``FLOOR``        RW    0x00000004   [11:0] black floor, Q12
0x028    ``KH01``         RW    0x03800460   [11:0] kh0, [27:16] kh1
0x02C    ``KH23``         RW    0x008001C0   [11:0] kh2, [27:16] kh3
0x030    ``KH4``          RW    0x00000010   [11:0] kh4
0x034    ``KV01``         RW    0x03800460   [11:0] kv0, [27:16] kv1
0x038    ``KV23``         RW    0x008001C0   [11:0] kv2, [27:16] kv3
0x03C    ``KV4``          RW    0x00000010   [11:0] kv4
0x040    ``CLIPPED``      RO    0x00000000   [19:0] rear points clipped in the last
                                             correcting pass (section 3.5)
0x080    ``BIST_STATUS``  RO    0x00000000   [0] busy, [1] done, [2] pass,
                                             [13:4] fail map, bit 4 + i for macro i
0x084    ``BIST_ADDRi``   RO    0x00000000   [7:0] first failing address of macro i,
                                             [8] valid; at 0x084 + 4i for i = 0 to 9
=======  ===============  ====  ===========  ==========================================

Bits that the table does not name read 0, and writes to them are
ignored. Every register field is unsigned, and the error field of a record
(section 2.2) is the only signed field of the interface. Bits [1:0] of
``REAR_SIZE`` are always zero.

``STATUS`` [1] is high while ``stat_en`` is 1, also while the unit waits
for a frame or is held idle by BIST, and until the unit has stopped, at
most one cycle after the write that clears the enable. ``STATUS`` [2]
follows ``fs_en`` and the front solver in the same way. ``STATUS`` [8:4]
is the pass in progress, 0 to ``PASSES`` - 1 for the correcting passes and
``PASSES`` for the blur pass, and is kept after the run. ``STATUS``
[25:16] is the row that the sequencer issues, 0 to H + 3 with the flush
rows (H + 4 in the blur pass), and is 0 while the engine is idle.
``BIST_ADDRi`` reads 0 while no failing address is held.

The macro numbers are 0 to 3 for ``u_ls0`` to ``u_ls3``, 4 to 7 for
``u_ds0`` to ``u_ds3``, 8 for ``u_bs`` and 9 for ``u_ss``. The default kernel is the 9-tap binomial
kernel (1, 8, 28, 56, 70, 56, 28, 8, 1) / 256 in Q12, whose taps sum to
4096 (1120 + 2 x (896 + 448 + 128 + 16)).

3.3 Status and errors
---------------------

``ERR`` bits are set by the events named in the map and cleared by
writing 1. ``IRQ_STATUS`` [0] and [1] are set when the engine finishes its
blur pass and when a BIST run ends.
When an event and a write that clears its bit act at the same edge, the
bit is set, so no event is lost. ``IRQ_STATUS`` [2] follows the OR of
``ERR``. ``ahb_irq`` is high when any bit of ``IRQ_STATUS`` is set together
with its bit of ``IRQ_ENABLE``, and changes one cycle after either register.

A start written to ``CTRL`` that is refused or ignored sets its bit of
``ERR`` ([4] to [7]) at the rising edge after the one at which the write
completes. A read whose address phase is taken at the edge where the
write completes returns the bit clear, and a read whose address phase is
taken one edge later returns it set.

3.4 Configuration timing
------------------------

Each unit takes a copy of the configuration when it starts: the engine on
``eng_start``, and the statistics unit and the front solver when they
begin to wait for a frame. These two copy the value that ``REAR_SIZE``
holds in the second cycle after the write that sets their enable
completes (after BIST ends, if BIST is busy then), and in the cycle after
the last pixel of each frame on ``dma_spix`` or ``dma_fpix``. A write
during a run has no effect until the next start. The three units work on
three frames and take their copies at their own starts, so ``REAR_SIZE``
must be changed only while the engine is idle and ``stat_en`` and
``fs_en`` are 0.

A start with W outside 4 to 960 or H outside 1 to 540 is refused, sets
``ERR`` [7] and leaves the unit idle. An engine start refused because the
engine or BIST is busy sets ``ERR`` [4] alone, since the size is checked
only for a start that would otherwise run. The statistics unit and the
front solver check the size when they begin to wait for a frame, so
``ERR`` [7] can be set before any beat arrives.

3.5 Clipped points and read timing
----------------------------------

``CLIPPED`` holds the number of rear points whose residual ``res`` was
non-zero in the last correcting pass of the last engine run, that is, the
points with ``T16 > B`` or ``T16 < F`` (specification, section 2.3). Only
pass ``PASSES`` - 1 counts, and the blur pass never does. The register is
written once in each run, at the rising edge that sets ``IRQ_STATUS`` [0]
and clears ``STATUS`` [0], and holds its value until the next run ends.
A run with ``PASSES`` = 0 writes 0, and a refused start changes nothing.
The count can't saturate, because a pass has at most 960 x 540 = 518,400
points.

A read returns the value that ``CLIPPED`` holds in its wait state, the
first cycle of its data phase. When a run ends at the rising edge E, a
read whose address phase is taken at the edge before E returns the old
value, and a read whose address phase is taken at E or later returns the
new one. The same holds for ``STATUS`` [0] and ``IRQ_STATUS`` [0], which
change at E.

``rst_n`` clears ``CLIPPED`` to 0 together with any count in progress. A
run cut short by a reset never writes it, so it reads 0 until a later run
ends.

A start written to ``CTRL`` is seen by a read whose address phase is
taken at the edge where the write completes. After an accepted engine
start that read returns ``STATUS`` [0] = 1. After an accepted BIST start
it returns ``STATUS`` [3] = 1, ``BIST_STATUS`` = 0x00000001 (busy, with
done, pass and the fail map clear) and 0 in every ``BIST_ADDRi``. A start
that is refused or ignored changes none of these. A start whose write
completes at the edge E where a run of the same unit ends is accepted, so
``STATUS`` [0] or [3] then reads 1 at E and later. ``STATUS`` [8:4] and
[25:16] take the new run's values two edges after the write completes, so
the reads taken at the completion edge and one edge later return
``STATUS`` [0] = 1 with the pass of the previous run.

4 Operation
===========

4.1 Engine
----------

Writing 1 to ``CTRL.eng_start`` starts a frame's pass sequence: ``PASSES``
correcting passes and one blur pass. Each pass reads H x W/2 records on
``dma_rin``. A correcting pass writes H x W/2 records on ``dma_rout`` with
``dma_rout_kind`` = 0, and the blur pass writes (H + 1) x W/2 blur records
with ``dma_rout_kind`` = 1. The first output record of each pass has
``dma_rout_sof`` = 1. ``STATUS`` [0] is high from the start to the last
output record of the blur pass; it falls, and ``IRQ_STATUS`` [0] is set,
within eight cycles after that record's handshake.
A start while the engine is busy or BIST is busy is refused and sets
``ERR`` [4]. Section 4.4 gives the outcome of starts that meet other
requests. ``dma_rin_ready`` is low while the engine is idle.

4.2 Statistics unit
-------------------

While ``CTRL.stat_en`` is 1, the unit takes frames of 4H rows of 4W
pixels on ``dma_spix`` and writes H x W/2 target records on ``dma_tgt``.
Target record points carry error 0, the target T and the initial estimate
16 T. The records of block row j leave while pixel row 4j + 3 streams in.
The last of them is transferred at most 6 cycles after the last pixel of
that row while ``dma_tgt_ready`` is high.

Clearing ``stat_en`` drops the frame in progress. When the write that
clears it completes at edge E, a handshake on ``dma_spix`` or ``dma_tgt``
at edge E + 1 still belongs to the dropped frame. From E + 1
``dma_spix_ready`` and ``dma_tgt_valid`` are low, and every record that
the unit still holds is dropped without a transfer.

4.3 Front solver and rear cells
-------------------------------

While ``CTRL.fs_en`` is 1, the front solver takes, for each frame, the
(H + 1) x W blur beats on ``dma_blur`` and 4H x 4W pixels on
``dma_fpix``, and writes 4H x 4W panel pixels on ``panel_front`` and
H x W rear cells on ``panel_rear``.

The front solver accepts blur row 0 before front pixel (0, 0), and blur
row r + 1 during front row 4r + 1. Beat (r + 1, c) is accepted no earlier
than the second edge after front pixel (4r + 1, 4c - 5), and for c < 2
no earlier than the second edge after the last pixel of front row 4r.
Front pixel (4r + 1, 4c) is accepted no earlier than the second edge
after beat (r + 1, c), so a late blur beat stalls the front stream and an
early one waits. The drive field of beat (r + 1, c) is rear cell
(r, c), which is offered on ``panel_rear`` in the cycle after front pixel
(4r + 1, 4c) is accepted. A front pixel accepted in cycle t is offered on
``panel_front`` in cycle t + 6. Both outputs have queues, and the front
solver holds ``dma_fpix_ready`` low when either queue could overflow, so
these two offsets grow only while a panel holds its ready low, and the
rear timing controller needs to add only the front latency of 6 cycles.

Clearing ``fs_en`` drops the frame in progress. When the write that
clears it completes at edge E, a handshake on ``dma_blur``, ``dma_fpix``,
``panel_front`` or ``panel_rear`` at edge E + 1 still belongs to the
dropped frame. From E + 1 the two readies and the two panel valids are
low, and every panel pixel and rear cell that the unit still holds is
dropped without a transfer.

4.4 Memory BIST
---------------

Writing 1 to ``CTRL.bist_start``, or the TAP command of section 6.2,
starts March C- on all ten macros. ``BIST_STATUS`` gives the result after
``done`` rises. ``STATUS`` [3] and ``BIST_STATUS`` [0] are high while the
run lasts, at most 2,999 cycles from the start request to ``done``.

The outcome of requests that meet is given below.

=========================================================================  =====================================
Requests                                                                   Outcome
=========================================================================  =====================================
BIST start while BIST is idle and the engine is busy                       refused, ``ERR`` [5], no run
BIST start while BIST is idle and ``stat_en`` or ``fs_en`` is 1            refused, ``ERR`` [5], no run
``bist_start`` in the write that clears ``stat_en`` or ``fs_en``           refused, ``ERR`` [5], no run, because
                                                                           the unit stops one cycle later
BIST start while BIST is busy, whatever the enables                        ignored, ``ERR`` [6], the run goes on
AHB and TAP starts in the same ``clk`` cycle                               one run, neither flagged
``eng_start`` and ``bist_start`` in one ``CTRL`` write, all idle           both start, and the engine takes no
                                                                           record until BIST ends
``eng_start`` while BIST is busy                                           refused, ``ERR`` [4]
Start whose write completes at the edge where ``STATUS`` [0] or [3] falls  accepted
``stat_en`` or ``fs_en`` set while BIST is busy                            the unit stays idle until BIST ends
Stream beat offered while BIST is busy                                     not accepted, ready low
Configuration write while a pass runs                                      no effect until the next start
=========================================================================  =====================================

A start that begins a run clears done, pass, the fail map and every
``BIST_ADDRi``.

5 Resets
========

5.1 Fabric reset
----------------

``rst_n`` is synchronized to ``clk`` on both edges by two flops, followed
by one register for each unit that holds a copy of the level, so the block
enters reset three or four rising edges after ``rst_n`` falls and leaves
it three or four edges after ``rst_n`` rises. While the block is in
reset every input ready is low, every output valid is low, every transfer
on AHB-Lite receives ERROR, and ``ahb_irq`` is low. A beat that was
accepted before reset is dropped. Reset clears the registers to their
reset values, stops the engine, both streaming units and BIST, and clears
the BIST results. ``rst_n`` must be low for at least 4 cycles of ``clk``
while ``clk`` runs, and for at least 4 cycles of ``tck`` while ``tck``
runs, so that the TAP side is in reset at the edges given below.

A fabric reset alone also aborts a TAP command in flight. The TAP side of
the crossing holds an ``rst_n`` pulse without ``tck`` and passes it to its
registers through a two-flop synchronizer on ``tck``, so the request, the
status bits and ``BIST_RESULT`` take the reset at the same rising edge of
``tck``. The edges at which the TAP side is in reset are counted from the
first rising edge of ``tck`` after the change of ``rst_n``, as given below.

===============================  ==========================================
``rst_n``                        TAP side in reset
===============================  ==========================================
falls                            from the 3rd ``tck`` edge, or the 4th if
                                 ``rst_n`` falls within the setup window
                                 of the 1st
rises                            up to the 3rd ``tck`` edge, or the 4th if
                                 ``rst_n`` rises within the recovery
                                 window of the 1st
falls and rises while ``tck``    at the 3rd ``tck`` edge only, or the 3rd
is stopped                       and 4th if ``rst_n`` rises within the
                                 recovery window of the 1st
===============================  ==========================================

At each of these edges a pending request is dropped and the command is
recorded as aborted at the same edge, and ``BIST_RESULT`` keeps its
previous snapshot. The ``BIST_CTRL`` capture shows the abort from the next
edge on. A scan that leaves Run-Test/Idle at the first edge after a pulse
during which ``tck`` was stopped therefore still captures the request as
pending, and the host's next poll reads it as aborted. A command taken at
the first or second edge after ``rst_n`` falls is aborted with the rest,
and a command updated at an edge where the TAP side is in reset raises no
request and is recorded as aborted. After a pulse during which ``tck`` was
stopped, a command updated at the first or second edge raises a request
that is dropped and recorded as aborted at the third.

No BIST run completes for a command that is recorded as aborted.
``rst_n`` sets a reset busy flag on the TAP side asynchronously, and the
flag falls at the fourth ``tck`` edge after ``rst_n`` rises, or the fifth
if ``rst_n`` rises within the recovery window of the first. That is
always a later edge than the one at which the TAP side drops a pending
request. The ``clk`` side takes a request only while the flag is low, so
it never acts on a request that the TAP side drops, and a command
updated once the TAP side is out of reset is carried out and
acknowledged. A BIST run that the ``clk`` side started before it
entered reset is stopped by that reset, whether the TAP side took the
acknowledge first or recorded the command as aborted.

5.2 Test reset
--------------

``trst_n`` clears the TAP controller to Test-Logic-Reset, its instruction
register to ``IDCODE`` and the TAP side of the crossing, asynchronously and
without ``tck``. ``trst_n`` must be low for at least 10 ns, and must not
rise within 10 ns before a rising edge of ``tck`` unless ``tap_tms`` is high
at that edge, so that a release that races an edge leaves the TAP in
Test-Logic-Reset. The first ``tck`` edge after a clean release acts on
``tap_tms``, so TMS = 0, 1, 0, 0 reaches Shift-DR. A test reset alone aborts a request in
flight. The ``clk`` side then sees the request fall and completes its
handshake without a command; a BIST run that had already started goes on.
The start bit of the command is not cleared by ``trst_n``, so a request
caught by it either starts BIST or does not.

6 TAP
=====

6.1 Instructions
----------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register.
Capture-IR loads 0b0001. The instructions are listed below.

=======  ===============  ======  ===============================================
Code     Name             DR      Contents
=======  ===============  ======  ===============================================
0x1      ``IDCODE``       32      0x1D150F0F on capture
0x8      ``BIST_CTRL``    4       update: [0] start, [1] status request;
                                  capture: [0] request pending, [1] acknowledged,
                                  [2] aborted, [3] last start refused or ignored
0x9      ``BIST_RESULT``  103     capture: [0] busy, [1] done, [2] pass,
                                  [12:3] fail map, [102:13] first failing
                                  addresses, 9 bits for each macro (address
                                  in the low 8, valid above), macro 0 in
                                  the lowest bits
0xF      ``BYPASS``       1       0 on capture
other    ``BYPASS``       1
=======  ===============  ======  ===============================================

Shift-DR moves bits in at ``tap_tdi`` toward ``tap_tdo``, least significant
bit first out, and ``tap_tdo`` is 0 outside the shift states. The block has
no boundary-scan register, so SAMPLE/PRELOAD and EXTEST are not provided
and their codes select BYPASS. IR and DR updates take effect at the rising
edge that leaves Update-IR or Update-DR.

6.2 BIST commands
-----------------

An Update-DR of ``BIST_CTRL`` with bit 0 or bit 1 set sends a command to
the ``clk`` side by a four-phase request and acknowledge, unless a request
is already pending, in which case it is ignored. On the request the
``clk`` side applies a start (bit 0) with the rules of section 4.4, copies
the BIST status into a snapshot once, in the cycle before it raises the
acknowledge, and acknowledges. The snapshot holds until the next command,
so ``BIST_RESULT`` gives the status at the request, however long the host
waits before it reads. The TAP side loads the snapshot into the
``BIST_RESULT`` register when it sees the acknowledge and then drops the
request. Bit 0 of the ``BIST_CTRL`` capture stays set until the
acknowledge has fallen again, and a command sent while it is set is
ignored. Bit 3 changes only on start commands that the ``clk`` side
answers and on ``trst_n``, which clears it. An aborted start leaves it
unchanged. A host polls ``BIST_CTRL`` until bit 0 is clear. Bit 1 is then
set for an acknowledged command, and bit 2 for a command that a fabric
reset aborted, which is sent again. After an acknowledge the host reads
``BIST_RESULT``, which reads 0 before the first command after ``trst_n``.
A new command clears bit 2, and ``trst_n`` also clears it. Each command
takes about four ``tck`` cycles and four ``clk`` cycles.
