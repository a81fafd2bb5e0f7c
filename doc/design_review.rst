.. ------------------------------------------------------------------
.. design_review.rst
.. Review findings against the plan and their coverage
.. ------------------------------------------------------------------

==============================
Tenaya-DLS design review
==============================

1 Findings
==========

The plan was reviewed by reading it against the requirements, with
concrete cases worked through it. Each finding below gives the failing
case, its severity, the fix that the specification now holds, and the
test or run that covers it. Bench runs are named by their plusargs
(``+test=NAME``); the model check is ``make check-model``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-1
     - After the last pass no record carries the blur, and the blur of a
       correcting pass belongs to the 16-bit estimate before correction,
       not to the 12-bit drive that the rear panel shows.
     - high
     - A final blur pass filters the drive at the 16-bit scale and writes
       blur records of kind 1 (specification 2.4).
     - ``frame`` (pass sequence ending in a blur pass, pixels to front
       output, against the model)
   * - DR-2
     - One shared pixel stream leaves 12 passes too little time in a
       frame period, or the front divides by another frame's blur.
     - high
     - Three-stage frame schedule with separate ``dma_spix`` and
       ``dma_fpix`` streams (specification 1.1).
     - ``workload`` (``row_cycles`` with all three units active)
   * - DR-3
     - Engine and statistics unit sharing ``dma_rout`` stretch a rear row
       to 549 cycles.
     - medium
     - Separate ``dma_tgt`` stream, no arbiter.
     - ``workload`` (``row_cycles`` at most 485 while statistics streams)
   * - DR-4
     - The rear estimate arrives three front rows before its pixels, at
       an offset that drifts with DMA timing.
     - high
     - Blur beat (r + 1, c) carries the drive of row r and is accepted in
       step with front pixel (4r + 1, 4c); rear cell (r, c) leaves one
       cycle after that pixel (interface 4.3).
     - ``stalls`` seeds 1 and 2 (offset assertion under random stalls)
   * - DR-5
     - A registered ready with synchronous reset completes a handshake
       that the reset then drops.
     - high
     - Every ready is gated by the synchronized reset level that also
       resets the control registers.
     - ``resets`` (no handshake while in reset, first beat after release)
   * - DR-6
     - An AHB transfer during reset stalls the bus and then completes
       OKAY with nothing written.
     - high
     - ``ahb_hreadyout`` stays high and every transfer gets ERROR during
       reset (interface 3.1).
     - ``regs`` and ``resets`` (transfers during reset and in the first
       cycle after it)
   * - DR-7
     - A white block rounds to target 0, full-scale estimates give a
       black rear cell, and a zero blur has no reciprocal.
     - high
     - Targets and drives saturate at 4095; an interpolated blur below 1
       is taken as 1 (specification 2.2, 2.4, 2.5).
     - ``edges`` (white blocks, full-scale estimates, black frame)
   * - DR-8
     - A fabric reset alone replays a TAP BIST command, a stopped ``tck``
       keeps a request stuck, and streams are not held off during BIST.
     - medium
     - Request taken only after a low level seen since reset; TAP-side
       reset synchronizer cleared by ``rst_n``; ``trst_n`` acts without
       ``tck``; readies low during BIST.
     - ``resets`` (each cycle of a TAP-to-``clk`` transfer) and ``bist``
       (a stream offered while BIST runs)
   * - DR-9
     - ``tap_tdo`` launched on the falling edge of a 10 ns ``tck`` misses
       the 8 ns TAP budget in scan modes.
     - high
     - In ``shift`` and ``capture`` every non-clock port has the 4 ns scan
       budget.
     - ``signoff`` timing in ``shift`` and ``capture`` on the routed
       layout: setup met with 630 ps to spare at SS in both (runs S-C1
       and S-C2)
   * - DR-10
     - The flow's timer passes no edge through an ICG whose SE is held at
       1, so shift hold would never be repaired.
     - high
     - The flow repairs against one merged constraint file with
       ``scan_en`` free; ``scan_mode`` is held at 0 there, since it only
       selects the reset bypass of the 10 ns scan modes.
     - ``signoff`` hold in ``shift`` on the routed layout: met at SS,
       TT and FF, worst +2.5 ps at FF (run S-C2; S-C1 missed by 7.2 ps
       on a port path before the port buffers were moved to their pins)
   * - DR-11
     - A one-stage 16x16 product misses 909 ps, and a two-stage Newton
       step on the pixel path makes the front latency 14 cycles.
     - high
     - Wide products take two stages; interpolation and reciprocal run
       ahead of the pixel, so the pixel path is 6 cycles.
     - placed timing at SS (run records); ``workload`` ``front_latency``
   * - DR-12
     - Utilization taken from synthesized area places at 54.5 to 57%.
     - high
     - Utilization is measured on the placed database over the L core.
     - floorplan check in CI on the placed database
   * - DR-13
     - Unit estimates did not add up to 48,000, and hold buffers on the
       macro inputs were not counted.
     - medium
     - Estimates restated with 6,500 hold buffers and 3,000 for tree and
       repair.
     - first synthesis count by unit (run records)
   * - DR-14
     - No logic between port and flop cannot hold for a full-rate output
       stream or AHB-Lite.
     - low
     - Inputs reach a flop through at most handshake enable logic, outputs
       leave a flop through at most a reset or mode gate.
     - port budgets in ``signoff`` timing (``--early`` in CI)
   * - R2-1
     - The error field accumulates the residual and the estimate adds the
       accumulated error, so a flat field (T = 1600, start 800, gain 1/4)
       overshoots and runs to the clamp.
     - high
     - The estimate moves by gain times the current residual, and the
       error field carries only the rounding remainder (specification 2.3).
     - ``make check-model`` (the old loop fails the same test) and
       ``converge``
   * - R2-2
     - An asynchronously asserted reset gates the readies at any point in
       a cycle, so a DMA can see ready change at its sampling edge.
     - high
     - ``rst_n`` is synchronized on both edges; ready gates, control
       resets and the AHB reset response use the registered level
       (specification 4.3).
     - ``resets`` (readies change only at clock edges)
   * - R2-3
     - A release synchronizer on ``trst_n`` makes the TAP ignore the first
       two ``tck`` edges, so TMS = 0, 1, 0, 0 misses Shift-DR.
     - high
     - ``trst_n`` clears the TAP flops directly, with TMS high required at
       release.
     - ``resets`` (TMS = 0, 1, 0, 0 after release)
   * - R2-4
     - A fabric reset while ``tck`` is stopped leaves the TAP request high
       against a ``clk`` side that waits for a low level.
     - high
     - The TAP side has a reset synchronizer on ``tck`` whose first stage
       ``rst_n`` clears asynchronously, and a pending request drops from
       its output.
     - ``resets`` (``rst_n`` pulse with ``tck`` stopped mid-request)
   * - R3-1
     - ``trst_n`` falling within about 30 ps of the ``clk`` edge that
       samples the TAP command's start bit clears that bit unclocked, so
       the ``clk`` side's start register can go metastable and leave some
       collar copies switched and others not.
     - medium
     - The start bit has no test reset and loads only with a new command
       (specification 4.3, interface 5.2).
     - TAP unit bench and ``resets``; ``signoff`` crossings lists the
       start bit as held data. Metastability itself is not simulated.
   * - R3-2
     - The collar copies on the gated BIST clock stand beside their
       macros across the die, and one leaf of run C1 spanned 58 x 49 um
       with a clock-pin slew of 72 ps at TT against 60 ps.
     - medium
     - The clock tree stage gives every register whose clock slew at SS
       exceeds 50 ps a buffer of its own at the centroid of such
       registers on its leaf.
     - ``signoff`` clocks on run S-C2: 39.6 ps at TT
   * - R3-3
     - ``scan_mode`` is constant in the flow's constraints, so its net was
       never buffered: 288 um of wire to nine loads, with 532 ps of slew
       at SS against 320 ps in run C1.
     - medium
     - Placement gives ``scan_mode`` a port buffer at its pin and a
       repeater every 60 um to its loads, because repair leaves a net
       that case analysis holds alone (run C2 still read 385 ps).
     - ``signoff`` electrical on run C3
   * - R3-4
     - In ``capture`` the reset bypass makes ``rst_n`` data to 1,099
       endpoints, which the constraints left without a hold check.
     - medium
     - The scan-mode constraints time ``rst_n`` and ``trst_n`` with the
       4 ns scan budget, hold included (specification 4.3).
     - ``signoff`` slack in ``shift`` and ``capture`` on run S-C2: hold
       met at every corner
   * - R3-5
     - The specification still gave the 254 um outline, a south pin range
       in front of ``u_ss``, no collar copies and only the instance
       estimate, and the interface omitted a write taken just before
       reset.
     - low
     - Specification 1.2, 3.4, 6.2 and 9.1 to 9.3 and interface 3.1
       restated.
     - floorplan check (pin edges and macro boxes against the
       configuration)

   * - R3-6
     - Input port buffers (BUFx2) at the west edge drove ``dma_spix_data``
       over 150 to 190 um of routed wire to single loads in the
       statistics unit: eight loads over the 320 ps slew limit at SS,
       worst 385 ps, in run C3, which global-route estimates had placed
       inside the 20% repair margin.
     - medium
     - Placement and global-route repair buffer every wire longer than
       100 um (specification 7), and the ECO stage repairs slew on the
       extracted wires of the routed database.
     - ``signoff`` electrical on runs S-C4 and S-C5, with the nets near
       the limit and the port nets over 100 um listed by finish
   * - R3-7
     - The flow had no working repair after detailed routing: two ECO
       routes of the touched nets failed on run C2.
     - medium
     - An ECO stage runs between detailed route and finish, and falls
       back to routing every wire again on its guides when the
       touched-net route grows.
     - run E-C3 on the routed C3: eight slew misses to none, setup
       +10.9 to +17.0 ps, router clean
   * - R3-8
     - Setup repair at global route removed the wire-length repeaters
       that repair_design had just placed, which left a 135.5 um port net
       in run C4, and the comparison of C4's final netlist with the RTL
       failed after that repair step.
     - medium
     - The last setup repair at global route keeps every buffer
       (specification 7).
     - run C5: no port net over 100 um, and ``signoff`` rtl 7 of 7 on
       S-C5 (``runs/r17_rtl_by_stage.rst``)
   * - R3-9
     - The scan-mode constraints released hold between ``clk`` and
       ``tck`` in both directions, although the tester drives the two in
       phase, so chain 2's links through ``scan_lockup_2_0`` (into the
       ``tdo`` register) and ``scan_lockup_2_2`` (back into ``clk``) had
       no hold check.
     - medium
     - ``shift`` and ``capture`` time the two clocks as one synchronous
       pair. Hold is released only at the D pins of the ``clk`` side's
       request synchronizer and start bit, which the patterns treat as
       unknown after a capture (specification 6.1).
     - run H-C5 on C5: hold met on both links at SS, TT and FF, by
       177.2 ps at least (into ``tdo`` at FF, ``runs/r20_scan_hold.rst``)

   * - R4-1
     - The timing models read setup 21 to 34 ps low, hold 30 to 41 ps low
       and the earliest clock-to-output 13 to 164 ps late at the DMA
       ports at SS (run V-C4), all in the parent's favour, so a parent
       could pass a hold check that fails in flat timing.
     - high
     - Each corner has a late and an early model whose arcs come from
       flat timing of the netlist and SPEF, and ``make views`` fails when
       any figure lies more than 2 ps in the parent's favour
       (integration notes 7.1).
     - run V-C5b: every figure of every port group within 0.002 ps at SS,
       TT and FF, and the read-back fails on the old models
       (``runs/r21_bounded_models.rst``)
   * - R4-2
     - The views of release 1.0 came from a later commit's ``make views``
       (run V-C5), so no single commit builds that release.
     - medium
     - ``make signoff`` builds the database, its views, the project's
       checks on its netlist and the sign-off run, all from one commit.
     - Run G1: one ``make signoff`` from a fresh clone of one commit
       builds release 1.3, its views, the project's checks and its
       sign-off (``runs/r25_rtl_check_release.rst``); the release 1.1
       runs had started from C5's database
   * - R4-3
     - The ECO took a frozen net in place of a patched one when their
       random words were equal. Near-constant words matched unrelated
       nets: with ``stat_en`` and ``fs_en`` low, a STATUS read returned
       bits [2:1] as 1 where the patched RTL gives 0.
     - high
     - A net is reused only when it reads the same flops and ports, at
       most 20, and has the same truth table over all their values
       (specification 10.1).
     - ``signoff`` equiv on run S-E2: the ECO'd netlist proved equal to
       the patched synthesis (rtl fails there as on release 1.0's
       database, ``signoff/pending``)
   * - R4-4
     - ``make eco-patch`` called ``scripts/eco_cones.py`` without the
       routed netlist that it needs, so ``make eco1`` stopped on a clean
       checkout.
     - high
     - The rule passes ``--routed`` and depends on the frozen final
       database.
     - ``make eco-patch`` on the inputs of run E2 gives E2's patch file
       to the byte
   * - R4-5
     - The ECO's configuration kept placement and clock tree with no
       exceptions, while the ECO removes start cells and adds clock
       sinks, so its frozen check failed by design.
     - medium
     - ``[frozen] except`` lists the 224 removed cells and the 60 added
       sinks, with their reason.
     - ``signoff`` frozen on run S-E2
   * - R4-6
     - The specification estimated the ECO at about 310 cells, from the
       cones that feed only new or changed registers, while it copies
       whole cones: 982 cells were added in run E2.
     - low
     - The goals on ``cells_added``, ``cells_removed`` and
       ``cells_moved`` are derived from the patch (specification 10.4).
     - ``signoff`` goals on run S-E2
   * - R4-7
     - The register unit bench ``tb/unit/regs_tb.sv`` reported an unknown
       response at cycle 3 under Icarus 13, on release 1.0 and 1.1 alike.
     - low
     - The bench was at fault, not the RTL or the simulator. Its
       power-up window for unknown outputs still allowed for two reset
       flops, but since each unit got its own reset copy, ``ahb_irq``
       (``irq_q`` gated by ``rst_sync_n``) stays unknown up to the third
       edge. The unknown check now starts once the block is seen in reset,
       which must happen three edges after ``rst_n`` falls (interface
       5.1). The bench's part of ``eco/clipped_rtl.patch`` was
       regenerated to match.
     - ``tb/unit/regs_run.sh`` passes on the frozen tree (10,123 checks)
       and on the tree that ``make eco-source`` patches (10,246), and fails
       with ``irq_q`` left out of the reset in ``rtl/regs_file.sv``
   * - R5-1
     - A read whose address phase is taken at the edge where a ``CTRL``
       start write completes returned the state before the start:
       ``BIST_STATUS`` 0x00000006 of the previous run and ``STATUS`` [0]
       and [3] low, so firmware that polls at once stopped on the first
       read.
     - high
     - The register block decodes the accepted launch of its registered
       starts and shows it in the read multiplexer in that cycle (interface
       3.5). The ERR bit of a refused start is set one edge later (interface
       3.3).
     - ``tb/unit/regs_run.sh``: directed start cases, 15 failing checks
       before the mend, 12,859 passing after; run S-C6 bench
   * - R5-2
     - The TAP side read the asynchronously cleared output of its fabric
       reset synchronizer as data in 108 registers, so an ``rst_n`` fall
       near a ``tck`` edge could drop the request without recording the
       abort, or load part of ``BIST_RESULT``.
     - high
     - The first stage, cleared by ``rst_n``, is read only by a two-flop
       synchronizer, whose output all registers of the TAP side use
       (specification 4.3). ``rst_n`` must now also be low for 4 ``tck``
       cycles while ``tck`` runs (interface 5.1).
     - ``tb/unit/tap_gate_run.sh``: 36 of 513 trials failed on gates with
       delays before the mend, all pass after; ``make check-resets``;
       ``tb/unit/tap_tb.sv`` and the ``resets`` run at the new edges
   * - R5-3
     - Power and drop were taken over the whole workload run, in which
       the engine's clock gate was closed for about 78% of the time, not
       at the peak workload.
     - medium
     - The workload keeps the engine busy through both pixel frames, and
       sign-off takes power over the window in which all three units run
       (specification 8).
     - Run S-C6: 120.7 mW and 1.75% drop in the window
   * - R5-4
     - The rtl check of the sign-off command failed on release 1.2, as
       on the ECO databases of release 1.1, and was listed as a fault of
       the command. On release 1.2 the sign-off configuration was at
       fault: its [[retimed]] entry named six of the 42 groups of RTL
       registers that synthesis merges into equal registers or replaces
       by a constant, so the check found no partner for the others and
       could not prove what they feed. Release 1.1 was not tried again.
     - medium
     - [[retimed]] names the 42 groups, the RTL registers without a
       partner whose names no register of the synthesized netlist
       carries, and the row leaves ``signoff/pending``. A change of the
       RTL or of synthesis that merges other registers needs the list
       renewed.
     - Runs T-C6a (the report of S-C6 again), T-C6d (7 of 7) and the
       release run R-C6 (SIGNOFF PASS), ``runs/r25_rtl_check_release.rst``
   * - R6-1
     - After an ``rst_n`` pulse during which ``tck`` was stopped, the TAP
       side's synchronized reset still read high at the first two ``tck``
       edges. A start updated there (``tck`` stopped in Exit1-DR, Exit2-DR
       or Update-DR) reached a ``clk`` side that had left reset, so BIST
       ran, and the TAP side then dropped the request and reported it
       aborted. A host that sends an aborted command again then had it
       refused or started a second run.
     - high
     - ``rst_n`` also sets a reset busy flag on the TAP side, a chain of
       its own that falls at the fourth ``tck`` edge after ``rst_n``
       rises, and the ``clk`` side takes a request only while the flag is
       low (specification 4.3, interface 5.1).
     - ``tb/unit/tap_run.sh``: a start left in Exit1-DR, Exit2-DR or
       Update-DR across the pulse, nine cases, and the start at the n-th
       edge after a stopped-tck pulse; 11 failing checks before the mend
       (status 0100 with one run), 1,648,079 passing after. ``resets``:
       the three stop states and the edges after a stopped-tck pulse, 5
       errors before the mend (``BIST_STATUS`` 00000001), passing after,
       and in S-M1r on the final netlist. ``tb/unit/tap_gate_run.sh``,
       crossing run on gates with unit delays: 288 of 1,290 trials
       failing before the mend, all passing after
   * - R6-2
     - The rtl check of the sign-off command, with its default draw,
       fails on every database of run M1 after scan insertion, with
       registers of the same name on both sides left without a partner,
       while it passes M1's database before scan insertion and C6's
       scan-inserted placement with the same configuration.
     - medium
     - None found. The item stands in ``signoff/pending`` as a fault of
       the command, and equiv (final netlist against synthesis), gatesim,
       the check before scan, and the scan shift and BIST simulations on
       the final netlist stand in.
     - Runs T-M1b to T-M1u and T-C6p, ``runs/r26_m1_reset_busy.rst``:
       on M1's final database two other draws of the command
       (``--seed 2``, ``--seed 3``) pass it, 7 of 7

2 Review of the architecture changes
====================================

The changes made after the first review (one reset copy for each unit,
the collar copies, ``scan_mode`` held in the flow's constraints, LANES = 2
with the measured instance count, and the outline fixed at 251.4 um) were
reviewed against the requirements in the same way, with the routed
database of run C1 for measured figures. Rows R3-1 to R3-5 above are its
findings. Reset entry and release cycle by cycle in every unit, the
collar sequence and its value in each mode, shift hold with ``scan_en``
free, the rear-row and front-row cycle budgets at LANES = 2, and the area,
channel and pin arithmetic at 251.4 um held.

3 Review of release 1.1
=======================

The ``CLIPPED`` change (specification 3.6, interface 3.5) and its ECO
plan (specification 10) were reviewed against the requirements in the
same way, with the patch applied to a copy of the RTL and the ECO's first
patch of the layout. Rows R4-3 to R4-7 are its findings, and R4-1 and
R4-2 come from the review of the release 1.0 hand-off. These cases held:
a read whose address phase is taken at the update edge or at the edge
before it (new and old value, as the interface states), the count at the
row end with two lanes for W = 4 to 960, a reset in the middle of a run,
``PASSES`` = 0 after a run with more passes, back-to-back runs and a
start refused while busy, the 20-bit field, the alignment of the flags
with the corrected point, and the new flops in the scan chains, on their
own clock trees, and in BIST mode.

4 Review of release 1.2
=======================

Rows R5-1 to R5-3 are faults of the delivered release 1.1 and their
mends, each with the test that failed before the mend. Row R5-4 is a
fault of the sign-off configuration of release 1.2, shown by the rtl
check with and without the mend. The documents of
the interface were checked against the RTL for the outcomes that they
had left open, and restated where a reader had to guess.

5 Review of release 1.3
=======================

Row R6-1 is a fault of the delivered release 1.3 and its mend, with the
tests that failed before the mend. Row R6-2 is the open rtl check of
release 1.4. The reset sections of the
specification and the interface were restated for the mended crossing.
