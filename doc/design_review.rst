Design review
=============

The plan was reviewed against the requirements before design work began, by
reading concrete cases through it step by step. A second reading of the plan
and the requirements added four cases on the coefficient loop. Every finding
below held for the plan as first written, and the specification was changed
as the table says. Severity is serious where a target or the function is
missed, and moderate where only an estimate is wrong.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - 1
     - Registers at the pipeline's edges 0 to 7 are eight stages in series, so a beat presented in cycle n left in cycle n + 8, over the 7-cycle target.
     - serious
     - Latency counted as register stages between the ports; the pipeline has seven (port, macro address, read capture, two multiply stages, round, east-edge register).
     - Bench check on every output beat in every run; ``lane_latency_cycles`` printed in every run and held by the limits to 7 with no spread.
   * - 2
     - With ``T' = T + (T * e) >>> s``, ``T = 1.0`` and a 180-degree cable, the error grows at every update and ``T`` saturates while its phase never turns.
     - serious
     - Gradient step ``T + mu * e * conj(w) * T / |T|^2`` with the division as a shift, and ``T`` saturated (Design specification, Loop update).
     - Model tests of convergence from 180 degrees and over the full circle; bench run ``converge`` compared frame by frame with the model's checksums.
   * - 3
     - Settling at ``e = 0`` forces ``A * kappa = R`` whatever the delay, so ``T`` absorbs ``cis(-theta)`` and a delay write has no lasting effect.
     - serious
     - The correlation is de-rotated by the entry's phase before the error is formed, and ``A = T * cis(theta)``.
     - Model test of a delay write under lock; bench run ``delay``.
   * - 4
     - After reset with ``L = 8`` the entries of phase p end a window after p + 1 frames on stale data, and a change of ``L`` from 2^16 to 8 scales a whole window's sum by 2^13.
     - serious
     - An armed bit per phase, cleared by initialization, memory test, framing and noise errors and a change of ``m``, set at the phase's next whole window.
     - Model tests of a reset and an ``L`` change; bench runs ``reset_core``, ``reset_both`` and ``integration``; gate-level simulation from random starts in sign-off, passed (runs, First full pass).
   * - 5
     - Lane 3's address 383 and lane 0's address 0 end their windows one cycle apart at the sweep wrap, and an engine that takes one correlation every two cycles loses one.
     - serious
     - Two-entry queue at the engine input, drained by the three-cycle gap between phases 3 and 4.
     - Bench check in ``converge``, ``delay`` and ``reset_ring`` that every sweep at ``m = 0`` updates every entry exactly once, and in every run that the queue never overflows; model test of the queue depth.
   * - 6
     - With 3 lanes a frame is 512 cycles and an 8-frame sweep 4,096 cycles, over the 3,072-cycle refresh target; narrowed ports would break the channelizer and beamformer interfaces.
     - serious if 3 lanes are kept
     - Six-frame sweep with the phase ``3 * (a mod 2) + k`` and windows of ``6 * 2^m`` frames; ports keep their widths with regrouping.
     - First synthesis at both lane counts (runs, First synthesis and the lane count); 4 lanes kept and benched.
   * - 7
     - A 416.6 um tracked table in a 450 um east strip leaves 33 um, about 138 vertical tracks, for about 184 engine nets to each outer lane.
     - serious
     - East strip kept free of macros beside the lane rows; tracked tables placed where the engine's buses reach them horizontally.
     - Placement and global route with no overflow, congestion map and layout picture (runs, Placement study).
   * - 8
     - The platform's 2.2 um straps give about 54 mV of static drop from the six-pin feed at about 135 mA per rail, against 24 mV allowed.
     - serious
     - TopMetal1 straps of 10 um at 75 um per net and Metal5 straps of 5 um at 50 um, about 14 mV in the sheet model.
     - Sign-off ``ir`` with the six pins per rail as the only supply pins, at the workload's power, limit 1.6%: 0.82% (runs, First full pass).
   * - 9
     - Clock and scan-enable trees, hold cells at the SRAM inputs, ties and repeaters add about 7,000 instances that the size table left out.
     - moderate
     - Counted on their own line; the lane count is chosen on the synthesized count.
     - Synthesis and placement records (runs).
   * - 10
     - An entry converged at ``T = 1`` meets a 90-degree delay change: the engine de-rotates a window accumulated under the old phase by the new one, and ``T`` moves to ``0.75 + 0.25j``. Core reset writes ``A = 1.0`` while the delays stay non-zero, with the same effect.
     - serious
     - A rephase sweep after initialization and after every delay change rewrites every ``A`` as ``T * cis(theta)`` without an update, and no phase is armed until its entries are rewritten (Design specification, Rephase).
     - Model test of a delay change under lock with ``T`` unchanged; bench run ``delay``, where ``T`` moves by under 0.9%.
   * - 11
     - With ``mu * R^2 = 1/2`` and a 180-degree cable the first update gives ``T' = 0``; then ``w = 0`` and every later correction is zero, so the channel stays muted.
     - serious
     - An update that leaves ``|T|`` below 1/16 writes the old coefficient turned by 90 degrees (row H3).
     - Model test of the floor; bench run ``loop_gain`` at ``mu = 1`` with a 180-degree cable.
   * - 12
     - The armed bit and the configuration were read when a correlation reached the engine, about eight cycles after its last beat. A window cut by a framing error, or summed under an old ``L``, could then pass as whole.
     - serious
     - The aligner samples the armed bit, the window flags and a one-bit configuration tag for every beat, and they travel with the beat to the engine, which keeps the current and the previous configuration.
     - Model test of an ``L`` change with entries in flight; bench runs ``framing``, ``noise`` and ``integration``.
   * - 13
     - Rounding ``log2 |T|`` down multiplies the loop gain by up to four: a target ``|T|`` of 0.45 at ``mu = 1/4`` swings by more than 10% of full scale for ever.
     - serious
     - The shift rounds ``log2 |T|^2`` up to an even number, so the step never exceeds that of exact division, and the stable range of ``mu`` is given for the smallest kept ``|T|``.
     - Model test that converges with the rule and is seen to oscillate with the rounded-down rule; bench run ``loop_gain`` with a target near 0.45.

Found sound in the same readings: the beat, path and address mapping; 1,536
hand-overs in 3,072 cycles with 4 lanes; the accumulator read and write slots;
the applied write well inside the 384 cycles to the entry's next beat; 14-bit
terms and 32-bit accumulators; SRAM read slack of about 0.65 ns at the slow
corner with 5% OCV and a register at the macro pins; the port budgets; two
delay cells per SRAM input for hold; utilization as the placer and the
sign-off count it; the spare grid and decap area; the scan shift budgets.

Metal-only change, ECO 1
------------------------

The change that holds the loop after reset and reads ``ID`` as version 2
(Integration notes, ECO 1) was read the same way against the interface, the
specification and the release 1.0 RTL and netlist before it was made. The
proposal was restated as the table says.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - E1
     - A ring reset alone cannot hold the loop at once. The core keeps its last set while the ring is in reset and applies the reset values at the sweep boundary that a write at the release reaches; at ``m = 0`` the windows of phases 1 to 7 end before that boundary and still update.
     - serious
     - The interface states it so: after a ring reset alone the hold takes effect at that boundary, and earlier windows still update.
     - Bench run ``hold``: every phase 1 to 7 coefficient moves before the boundary after a ring reset alone, and none in the 18 frames after it; model test of the same case.
   * - E2
     - The core's hold copies are the wrong place for the change. After a core reset the initialization pass runs before the first copy of the ring's registers is taken, and no phase is armed before the rephase sweep, so their reset values are never used; inverters there would sit on 120 MHz paths. The pass also writes ``T = 1.0``, so coefficients compared from before a reset fail a correct design.
     - serious
     - Only the ring node's ``LOOP.hold`` register changes its reset value. Coefficients are compared from the end of the initialization pass.
     - Bench run ``hold``: no tracked coefficient changes after both resets, and after a core reset alone with the ring's ``LOOP.hold`` set; sign-off equivalence of the ECO netlist with the patched RTL.
   * - E3
     - The ``ID`` is a constant folded into the ring node's read multiplexer, not a register. Bit 4 of the read value takes the ID select through one AOI input, and bit 5 has no ID term, so both need new logic behind the read multiplexer.
     - serious
     - The netlist was traced from the ``read_low`` registers back to the decode of address 0x00. A spare NAND2 takes over the AOI's data inputs for bit 4, and the AOI, its data inputs tied low, gives the inverted ID select for bit 5 (spare inverter and NAND2).
     - Bench run ``hold`` and every run's boot read ``ID`` as 0xCE24; sign-off equivalence and gate-level simulation of the ECO netlist.
   * - E4
     - The scan chain runs through the ``LOOP.hold`` register, which now holds the inverted bit. A chain taken from the inverter's output would add a cell to the chain's timing and change the pattern that the tester shifts.
     - moderate
     - The chain stays on the register's own output, so the shifted bit is the stored, inverted one. Scan patterns of release 1.1 load and unload ``LOOP.hold`` inverted (Integration notes, ECO 1).
     - ``make eco1-checks``: scan shift through all eight chains of the ECO netlist; sign-off ``frozen`` (clock tree and placement unchanged).
   * - E5
     - The router moves neighbouring wires when it routes a few nets, and the metal fill exists only in the GDS, so a comparison of layouts cannot show that the filled GDS keeps its base layers.
     - serious
     - Every other net is held during the ECO route, the changed layers are recorded, and an own check compares the two filled GDS files layer by layer and fails on any change below Metal1.
     - Sign-off ``frozen`` with ``base_layers`` and the unchanged layers; ``make check-base-layers`` and its bad case.
   * - E6
     - A fix of the multi-mode timing script, which the clock tree, route, ECO and final stages of release 1.0 source, would change the layout that the ECO starts from.
     - serious
     - The script stays as it is; the cause of its slack error is recorded, and the fix waits for the next full release.
     - Runs, Multi-mode slack error of the router; release 1.0's layout rebuilt in the ECO's ``make signoff``.

Power recovery, release 2.0
---------------------------

The change that gates rarely loaded register banks, quiets the spare
flip-flops and times the layout stages on corner parasitics (Design
specification, Clock gating and Clock tree) was read the same way against the
requirements, the plan, the specification, the RTL and the run records, with
release 1.0's power at the workload by class and unit from the sign-off's
per-instance table (135.4 mW: macros 71.7, flip-flops 33.3, clock tree buffers
12.9, other logic 10.0, buffers and inverters 7.5). The proposal was changed as
rows P1 to P6 say before the work began. Rows R1 to R8 are the hazards of the
change itself and what the work found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - P1
     - The banks first listed save about 7.5 mW at best (enable banks 4.05, spare flip-flops 1.8, their leaf buffers about 1.55) against 7.9 mW needed for 127.0 mW, and about 5.5 mW in practice, since the lanes' enabled flip-flops are one-bit fail flags and ``job_addr`` and ``job_sum_*`` load every beat.
     - serious
     - The port-B read data of the twelve two-port macros (384 flip-flops, read only by the memory test) and the tracked tables' read data (128, used one cycle in eight) are gated too.
     - Sign-off ``power_mw`` as a goal of 127.0 mW; ``make power-breakdown`` by class and unit before and after (Runs, Power recovery).
   * - P2
     - Corner-true timing cannot free repair buffers. The layout sessions were optimistic by 0.128 ns on setup and 0.072 ns on hold, and with corner parasitics the ECO's hold repair finds endpoints that it passed before, mostly SRAM inputs that switch every beat. Most repair buffers carry static nets (``scan_en``, resets) at the fanout limit and draw no workload power.
     - serious
     - Repair and hold buffers are counted as a cost of the timing fix, reported by net class and activity before and after, and none is removed that a limit or a slack needs.
     - ``make power-breakdown``: repair and hold buffers by driven net, switching or static (Runs, Power recovery).
   * - P3
     - ``test_mode`` is held at 1 in shift and capture, and the router's timer passes no edge through a gate whose test enable is held at 1. A gated ``queue_head`` would drop out of ``capture_slow`` in the layout while sign-off times it, and the hold repair of chain 7 would miss the ring-clock banks.
     - serious
     - In the layout sessions only, ``test_mode``'s case value goes to its other loads and the gates' test enables stay free (``flow/test_enables.tcl``); the committed SDCs are unchanged.
     - ``make check-stage-timing``: the final stage's worst setup and hold slack within 10 ps of sign-off's in every mode and corner.
   * - P4
     - ``queue_head`` loads on every hand-over and ends the release's +0.536 ns path; a gated branch arriving earlier by any amount misses the "no worse" target. The same holds for ``trk_addr_q``, ``trk_din_q``, ``app_addr_q`` and ``app_din_q``.
     - serious
     - Only banks loaded in fewer than half the workload's cycles are gated; these stay on the free clock and the specification lists them with their reasons.
     - Sign-off setup at slow in func, bist and capture, at least +0.536 ns.
   * - P5
     - A spare flip-flop behind a gate whose enable an ECO ties to 1 gets no clock in the router's timer, and a ``dont_touch`` gate is a leaf sink without a balanced branch, so a taken flip-flop is clocked about 0.07 ns (fast) to 0.2 ns (slow) late against +0.029 ns of hold.
     - serious
     - The spare gates are free cells of the tree, whose builder gives each a balanced branch. An ECO drives the enable from a net that is high in operation, and the test enable is ``test_mode`` (Integration notes, Spare cells).
     - ``make backend-checks``: the spare clock check on the final netlist and DEF, and its bad case in ``backend-checks-fail``.
   * - P6
     - The spare flip-flops exist only in the layout netlist and reach no port, so no bench can test their clock.
     - minor
     - An own check on the final netlist and DEF instead, and the gates' open shares from the workload's activity.
     - The spare clock check and its bad case; ``make power-breakdown``.
   * - R1
     - A gate's enable is timed to the gate's clock pin, which the tree reaches earlier than the registers behind it. A long load condition (the aligner's apply decision with its 192-bit delay comparison, the engine's queue count) as enable would cost part of the period.
     - serious
     - Enables come from registers set one cycle ahead (``read_q``, ``b_read_q``, ``tail_due``) or from wider conditions near the ports, with the load condition still selecting the next value.
     - Sign-off setup of the gates' enable pins in every mode; the final stage report.
   * - R2
     - A gate whose enable rises one cycle late misses the load of the cycle in which it changes (a configuration copy at a sweep boundary, the first load after a reset).
     - serious
     - Every enable is the exact load condition or a wider one; a gated bank with a reset is also clocked while the reset is asserted.
     - Extra bench ``gusty_ceq_gate_tb``: its runs fail on copies of the RTL in which the ring node's delay registers, the aligner's boundary bank or the tracked read data load one cycle late. A port-B read data register loaded one cycle late passed every run until release 2.1's memory test, which fails it (row Q7); a queue tail loaded one cycle late fails 9 of the main bench's 12 runs and the clock-gating bench's ``tail`` run of release 2.1 (row Q8).
   * - R3
     - In capture the gates are open through their test enable, so a bank gated on its exact load condition loads every cycle instead of holding.
     - moderate
     - Accepted: capture loads the next-state values, as scan expects. Scan patterns must be generated for the release 2.0 netlist (Integration notes, Test).
     - Scan shift through all eight chains of the final netlist (``make check-scan``).
   * - R4
     - The locked testbench of release 1.1 must pass unchanged, so ECO 1's patches must be part of the sources before any gating.
     - serious
     - The RTL, model, testbench and bench list of release 1.1 were folded into the sources first; ECO 1's own scripts left main.
     - Sign-off ``lock`` and ``bench`` on the release 2.0 sources.
   * - R5
     - A gate in each of the 138 spare groups adds 138 sinks to the running tree. The tree builder gave each its own branch and the tree of ``clk`` grew from 1,015 to 1,549 buffers on the same placement.
     - serious
     - One spare gate in each of 24 regions, whose branch the tree builder balances behind the gate (31 buffers more).
     - Clock tree stage logs (Runs, Power recovery, Clock tree).
   * - R6
     - The router's timer leaves nets that case analysis holds constant out of its slew checks, while sign-off checks them. A repair buffer on the ``scan_en`` tree drove 0.48 pF from an ``inv_1``, and sign-off read 3.2 ns of slew in every mode.
     - serious
     - The design repairs run with ``scan_en`` and ``test_mode`` free of case analysis, and the constraints are read again after them.
     - Sign-off ``electrical`` (slew, capacitance and fanout in every mode).
   * - R7
     - With the test enables free in shift and capture, the 20 ns port budget of ``test_mode`` timed it as data into the gates' test-enable pins, and the clock tree stage read -14 ns.
     - serious
     - In the layout sessions no path is timed to the test-enable pins in shift and capture, where ``test_mode`` is a static level (the committed case value).
     - Clock tree, route and ECO stage logs; sign-off times the committed constraints.
   * - R8
     - The port-B read data of the two-port macros is never read in function, and the memory test's port-B pass reads only zeros, so a stale port-B read register shows at no port.
     - moderate
     - Accepted and listed. The enable is the macro's own read condition, registered, and the memory test's fail flags are the only readers.
     - Not covered by any bench; sign-off equivalence of the netlist with the RTL covers the implementation, not the design.
   * - R9
     - The memory enables come from pipeline registers that sit on the scan chains, so in shift the shifted data reads and writes the macros about half the cycles. With the new layout's chain order the scan shift power rose from 29.6 mW to 32.0 mW (macros 11.5 mW to 13.5 mW), over release 1.1's figure.
     - serious
     - The memory wrappers hold every memory enable low while ``scan_en`` is high. Capture and function are unchanged.
     - ``make mode-power``: scan shift and memory test power on the final netlist; sign-off equivalence with ``scan_en`` low.
   * - R10
     - A re-spin places the pins again from the new netlist. The first clean run moved ``clk`` by 74 um and ``ring_clk`` by 162 um against the abstract of release 1.1, and left ``clkbuf_0_clk`` 600 um from its pin, so the fast timing model, whose clock pin carries the stub as a lumped load, read the outputs' hold 7 to 8 ps better than sign-off.
     - serious
     - The floorplan places every signal pin from the positions of release 1.0 (``flow/pin_positions.txt``), and each clock's root buffer is moved to the core edge beside its pin after the tree is built.
     - ``make check-views``: outputs within 1 ps on hold at fast; the pin table of the integration notes against the abstract.
   * - R11
     - The final stage and sign-off count the port budgets from reference registers that each timing session picks by clock arrival over its own corners, so a port path can read tens of picoseconds apart where the block's own paths agree.
     - moderate
     - Not fixed. The stage is the pessimistic side, so its repairs do not fall short of sign-off there; the miss of the 10 ps bound at the fast corner is in the pending list.
     - ``make check-stage-timing`` (fails at fast setup in func, bist and capture).

Memory-test ECO, release 2.1
----------------------------

The change that tests port B's write path, moves the power and IR drop to the
peak window and hands off a scan description (ECO 2 on release 2.0's routed
layout) was read against the requirements, the plan, the specification, the
interface, release 2.0's RTL and the run records of ECO 1 and the power
recovery. The proposal was changed as rows Q1 to Q5 say before the work began.
Rows Q6 to Q15 are the findings that started the change and the hazards of the
change itself.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - Q1
     - While ``B_BIST_EN`` is high the macro takes ``B_BIST_DIN`` and ``B_BIST_WEN``, not ``B_DIN`` and ``B_WEN``, so a fault planted on the functional port-B data never reaches the array in the memory test. The nets from the lanes' registers to the macro pins end at a black box, so scan does not observe them either.
     - serious
     - The faults are planted on the macros' port-B test pins and port-B read data. The specification counts the functional port-B nets and cells that neither test covers (887 of each in release 2.0's final netlist) as an open test item.
     - The ECO configuration's six faults; the same faults shown to pass release 2.0's memory test (Runs, ECO 2).
   * - Q2
     - The single-port macros' test enable was the two-port macros' port-A test enable, so a write step of their March wrote port A of every two-port macro in the cycle in which port B wrote the same address, and port A's correct word masked a stuck port-B write enable.
     - serious
     - The single-port macros have their own test enable, ``bist_s_men``; ``bist_a_men`` reaches only the two-port macros' port A.
     - Memory-test run with the fault "port B's test write enable stuck low"; ``make check-bist`` counts each port's accesses at every address.
   * - Q3
     - The changed endpoints are mostly macro test pins tied through a tie cell each (396 ties), so copying only the changed registers' cones misses them, and removing the ties and the fill that makes room fails the frozen placement.
     - serious
     - The patch is the fan-in of every changed register and macro pin. The removed release cells are the frozen table's exceptions, written by the edit stage and committed.
     - Sign-off ``frozen`` and ``equiv``; ``make eco2-check-frozen``.
   * - Q4
     - 384 ``B_BIST_DIN`` pins on a net driven from a scan flip-flop would toggle in scan shift, and each pin draws power on every toggle whatever its enable: about 0.4 mW over the shift budget.
     - serious
     - The port-B test data is held low while ``scan_en`` is high; the shift target is 20.5 mW.
     - ``make mode-power`` on the ECO's final netlist with its bounds.
   * - Q5
     - A shift-through returns its pattern whatever order a scan description lists, so two swapped flip-flops would pass and fail every pattern on the tester.
     - serious
     - The check loads an m-sequence and reads each listed flip-flop by instance name in the netlist simulation.
     - ``make check-scan-order`` and its bad case with two flip-flops swapped.
   * - Q6
     - Port B's test write pins were tied and the memory test read port B with zeros only, so a fault in port B's write data, write enable or address decoding, or a stuck-at-0 of its read data, passed the test and corrupted every coefficient or correlation in function.
     - serious
     - March C- with every write through port B and every read through port A, then port-A writes with port-B reads (Design specification, Memory test).
     - The six faults of the ECO configuration, each caught by the memory-test run.
   * - Q7
     - A port-B read data register loaded one cycle late held the expected zeros and passed both benches.
     - moderate
     - Elements M6 and M7 read ones, then zeros, through port B, so the first compare of each sees the old word.
     - Fault ``port_b_read_data_late`` caught by the memory-test run.
   * - Q8
     - A queue tail loaded one cycle late passed the clock-gating bench, none of whose runs loaded the tail.
     - moderate
     - Run ``tail`` in the clock-gating bench starts frames one cycle later, so the tail loads in every hand-over.
     - Run ``tail`` fails on two copies of the RTL with the tail loaded late; the main bench fails them in 9 of 12 runs.
   * - Q9
     - Sign-off's power and IR drop averaged the whole workload run, reset and initialization included, so neither was the peak.
     - serious
     - The workload run prints the first and last output beat at full rate with the engine sweeping, and sign-off's power window names them.
     - Sign-off ``power`` and ``ir`` at the window; release 2.0 and 1.1 measured at the same window (Runs, ECO 2).
   * - Q10
     - No scan description was handed off, so the chip's pattern generation had no chain order.
     - serious
     - A script derives the chains, their order and the shift protocol from the final netlist, as a hand-off view.
     - ``make scan-description`` and its bad case with a chain cut; ``make check-scan-order``.
   * - Q11
     - ``BIST_EN`` or a port changing in the cycle in which an element starts would break the macro's rules between elements.
     - serious
     - ``BIST_EN`` moves only on entry and exit, with every enable low the cycle before and after; one operation a cycle, and no element puts both ports on one address in one cycle.
     - ``make check-bist`` on the final netlist: accesses with ``BIST_EN`` low fail, and each port's reads and writes are counted at every address.
   * - Q12
     - The test could reach a functional cone through the shared wrapper logic.
     - serious
     - The change stays in the controller, the test pins and the wrappers' test inputs. The patch finder compared 16,059 endpoints; outside the controller and the test pins only the tracked tables' read-condition registers changed, through their test enable.
     - Sign-off ``equiv`` (ECO netlist against the patched synthesis) and ``rtl``; both benches on the final netlist (``gatesim``).
   * - Q13
     - The ECO's cells could move or resize release cells, and its route could move release wires.
     - serious
     - Release cells are locked and kept from every repair; the route holds every net it did not touch except those over a new pin.
     - Sign-off ``frozen``; the repair stage's own check of every release cell's place, master and orientation; sign-off slack against release 2.0's less 10 ps.
   * - Q14
     - The patch finder's random vectors passed the controller's state register as unchanged, although its end-of-test condition had moved from element 6 to element 7; the first ECO netlist ended the test at edge 6,150.
     - serious
     - An endpoint of the controller that is not proved equal over its whole support is copied.
     - ``make check-bist`` with release 2.1's edge (it failed that netlist); sign-off ``equiv``.
   * - Q15
     - ``B_BIST_WEN`` stuck at 1 is not caught: in M6 and M7 a port-B read that also writes stores the word it should read.
     - minor
     - Not fixed; listed.
     - Not covered.

Re-spin for test coverage, release 3.0
--------------------------------------

The re-spin that brings release 2.1's memory test into the RTL, observes
every functional macro input in scan and adds memory-test elements was read
against the requirements, the plan, the specification, the interface, the
RTL and ECO 2's patch, the flow scripts and the run records of the power
recovery and ECO 2. It followed a count on release 2.0's final netlist of
1,327 cells besides ties that reach nothing but a functional macro input.
The proposal was changed as rows S1 to S6 say before the work began. Rows S7
to S13 are the findings that started the change and the hazards met while it
was built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - S1
     - The hold repair puts delay cells only in front of the load under its margin. A macro pin needs about 1 ns of hold at slow and a test point none, so the delay cells would land between a test point and its pin, as 709 of them did behind the ``job_sum_re`` branch to the engine.
     - serious
     - The layout moves each test point's input to the net on its macro pin after every hold repair (clock tree, global route, last repairs), with an inverter in the test point's own branch where the chain inverts (Design specification, Test points).
     - ``make check-cones`` on the netlists after the clock tree, after routing and at the end.
   * - S2
     - The final stage's port paths read 44 to 77 ps under sign-off at fast setup, and both corners in one session and one corner a session were tried.
     - serious
     - A third attempt timed the port paths against sign-off's own reference registers and found that the register was not the cause: the router's timer counts an output budget from the register's early arrival with reconvergence credit, sign-off from the arrival on the path's own side. The port timing stage after sign-off counts as sign-off does.
     - ``make check-stage-timing`` on the port timing stage; Runs, Release 3.0.
   * - S3
     - Fault sites named from release 2.1's netlist cannot be found in a new layout, whose buffers carry new names.
     - serious
     - The scan capture check finds its sites afresh from the macro pin, its source register and the nets between them; the bad case is release 3.0's own netlist with every test point's input cut by a script.
     - ``make check-scan-capture`` and its bad cases.
   * - S4
     - Two test points that share a net of the cone (``A_MEN`` and ``A_REN`` both follow ``acc_read``) cancel in one exclusive-or group, so a fault on the shared net is missed while the cone count reads it as observed.
     - serious
     - A port's memory enable and its read or write enable go to different groups; faults are planted on every net that two inputs of one group share; a bad case puts two equal test points in one group.
     - ``make check-scan-capture`` and its grouping bad case.
   * - S5
     - The last repairs aimed at +0.6 ns of setup, and two of release 2.0's four layouts read +0.607 ns, under the +0.608 ns goal.
     - serious
     - The last repairs aim at +0.75 ns, the margin of a trial that read +0.720 ns at sign-off.
     - Sign-off setup goals at slow in func, bist and capture.
   * - S6
     - Port A's test write enable stuck at 1 is already caught by M1, whose first read runs with the complement of the expected data.
     - minor
     - Kept as a regression fault; only the port-B write enable and the fault between the ports are shown to pass release 2.1.
     - The three new faults of the sign-off configuration (Runs, Release 3.0).
   * - S7
     - 875 cells at the two-port macros' port B, 249 at their port A and 203 at the single-port macros reached nothing but a functional macro input, so a stuck net there passed every test of the chip.
     - serious
     - Test points on every functional macro input that is not tied (Design specification, Test points).
     - ``make check-cones``; ``make check-scan-capture``.
   * - S8
     - ``B_BIST_WEN`` stuck at 1 passed the memory test, because a port-B read that also writes stores the word it should read.
     - serious
     - During a read a port's test data is the complement of the expected word; M7's port-B reads then write 1 into every word and M8 reads them back.
     - Fault ``port_b_test_write_enable_high`` caught by the memory-test run, and shown passing release 2.1.
   * - S9
     - No element read one port while the other wrote, though the accumulators do so on every beat.
     - serious
     - M8 reads port A at every address while port B writes the word 256 away in the same cycle, and M9 reads back what port B wrote.
     - Fault ``port_a_read_bit12_flips_during_port_b_write`` caught by the memory-test run, and shown passing release 2.1.
   * - S10
     - Synthesis shares the observe groups' gates between wrappers whose pins carry one signal (the two accumulators of a lane, the applied tables of all lanes), and the repairs put one buffer in front of several wrappers' test points, so one test point could only sit on one of the pins' nets.
     - serious
     - The floorplan copies every shared cone gate so each observe flip-flop has a cone of its own, and the move to the pin's net walks through repair buffers shared between wrappers.
     - The layout stages' count of observed pins (824 of 824); ``make check-cones``.
   * - S11
     - A test point placed by the nets of synthesis lies by its source register (the engine for the applied tables' write port); moved to the pin's net it pulled long wires from the pin and slowed its edge.
     - moderate
     - After the global placement each test point's gate goes to its pin, and each bank with its clock gate to the middle of its pins.
     - Layout trials of release 3.0 (Runs, Release 3.0).
   * - S12
     - The observe flip-flops are clocked only in shift and capture. The multi-mode layout sessions let the constraints' helper pick one as the reference of the port budgets, and func and bist then counted every input and output from the ideal edge: 1.5 ns of hold missed at each input at global route, and the delay cells that fixed it went onto setup paths.
     - serious
     - The layout sessions free the clock gates' test enables in every mode, so the observe flip-flops are clocked in each scene; the committed constraints are unchanged.
     - Layout trials of release 3.0 (Runs, Release 3.0); sign-off setup and hold.
   * - S13
     - With ``test_mode`` high every clock gate opens, so a bench that captures during traffic sees the engine's pipeline load on every edge and cannot check the outputs there.
     - minor
     - The capture window comes at the end of run ``converge``, with the outputs unchecked from its first edge.
     - ``make check-observe``, which compares every observe bank with its groups in that run.
   * - S14
     - With its clock gate held closed by ``test_mode`` in function and memory test, an observe bank launched nothing there, and the scan inputs of its chain neighbours had no timed path: sign-off's early run found 78 unconstrained endpoints in every mode.
     - serious
     - The bank's gate is enabled by ``bist_en`` too, so it loads in the memory test and is timed in the func and bist modes; it still draws no clock in function.
     - Sign-off ``constrained`` (early and final).
   * - S15
     - The tree builder balances a gated read data bank against the free registers, not against its macro, and fed one macro's clock pins over a 470 um wire across a macro row: the macro came 0.42 ns after its bank and the read path fell to +0.448 ns.
     - serious
     - The clock tree stage and the last repairs put buffers after such a bank's gate until it is clocked within 30 ps of its macro.
     - Sign-off setup goals at slow; Runs, Release 3.0.

Speed grade of 133 MHz, release 4.0
-----------------------------------

The change that closes release 3.0's function, outline and pins at 7.5 ns and
signs the one layout off at 133.33 MHz and at 120 MHz was read against the
requirements, the plan, the specification, the interface, the lane and engine
RTL, the constraints, the clock tree and read-bank scripts, the sign-off
configuration and release 3.0's run record, after release 3.0's final layout,
timed at 7.5 ns, showed 37 setup endpoints under +0.833 ns at 8.333 ns. The
proposal was changed as rows G1 to G4 say before the work began. Rows G5 to
G13 are the hazards of the change and what the work found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - G1
     - Lane 2's applied table: macro pin 1.836 ns late, bank 1.700 ns early, credit 0.035 ns. Without derates the bank was clocked 40 ps after its macro, so a rule that a bank is no earlier than its macro, judged late against late with a 30 ps tolerance and only for gated banks, passes the worst bank as it is. The loss is the 5% derate on about 1.4 ns of tree that the two do not share.
     - serious
     - A bank is judged as setup judges it. Each macro's clock pins and its bank hang on one branch at the macro's pins (Design specification, Read data banks); gated banks get buffers by setup slack against the stage that they launch.
     - ``make check-macro-clock`` (per macro: arrivals early and late at the clock pins and the bank, the last shared pin, the read's slack at 7.5 ns); sign-off setup at slow at both grades.
   * - G2
     - The kit's 6.555 ns read needs an 8 ps edge that no kit buffer gives at slow, so a sharp edge gains about 0.05 ns, not 0.15 ns, and the multiplier's first stage, launched by the bank, would become the critical item.
     - serious
     - The budget states the first stage's required gain before any tree work; the edge at every macro clock pin is bounded to 50 ps at slow in every mode.
     - Specification, Timing budget of the 133 MHz grade; ``make check-macro-clock``; sign-off setup.
   * - G3
     - The 120 MHz configuration held ``power_mw`` and the memory test's bound at 147.9 mW, so a layout at 148.5 mW would meet the grade's targets and fail sign-off at 120 MHz.
     - serious
     - The 120 MHz goal and the memory test's bound move to 149.6 mW (release 3.0's 146.69 mW plus 2%), since the grade's cells draw power at 120 MHz too.
     - Sign-off power goal of both configurations; ``make mode-power``.
   * - G4
     - Release 3.0 measured 20.96 mW of scan shift power against 21.0 mW; about 24 clock cells or 40 flip-flops use the margin, and the grade adds branch buffers and leaves.
     - serious
     - The shift bound moves to 22.0 mW; quieting the test points' exclusive-or groups in shift is the way back.
     - ``make mode-power``.
   * - G5
     - A bank clocked a leaf after its macro launches later into the stage behind it, and its scan input, fed by a chain neighbour on the ordinary tree, sees a later capture edge, so hold there gets harder in shift.
     - serious
     - The stage behind each bank is timed with the skew in every mode and corner; the repairs fix hold with the skew in place, and the last repairs' hold margin is raised to 0.115 ns.
     - Sign-off slack in every mode and corner at both grades; the class table of the run record (multiplier's first stage at 7.5 ns).
   * - G6
     - The multiplier's first stage was planned to need about 0.3 ns from the RTL. A split of the products at the coefficient's middle byte gained 0.33 ns in synthesis but 0.018 ns on the layout, where the repairs at 7.5 ns had already sized the stage to +0.219 ns, and the equivalence checker could not relate the retimed registers to release 3.0's, for the whole design or for the lane alone.
     - moderate
     - The RTL keeps release 3.0's multiplier, hand-over and engine, which the layout closes at 7.5 ns. Any later retiming is covered by the random-cycle comparison of both RTLs at the ports.
     - ``make rtl-equivalence`` (the RTL against release 3.0's) and ``make rtl-compare``; runs, Release 4.0.
   * - G7
     - The hand-over from the lanes to the engine crosses the die and stood at -0.073 ns at 7.5 ns in release 3.0's layout; a retiming would move registers around framing errors and mode changes.
     - serious
     - Not retimed: the repairs aiming at 7.5 ns close ``queue_head`` and ``job_sum`` with about 0.3 ns to spare, so the hand-over's behaviour at framing errors and mode changes is release 3.0's.
     - Sign-off setup at slow at 7.5 ns; ``make rtl-compare`` (framing errors, resets and memory tests mid-traffic).
   * - G8
     - The memory test and scan capture run at the grade's clock, so their paths and the memory test's power move with it.
     - serious
     - The grade's bist and capture modes are timed at 7.5 ns, the bench's memory-test run is judged at 7.5 ns with every planted fault, and the memory test's power is taken at 133.33 MHz.
     - Sign-off slack, bench and faults of the 133 MHz configuration; ``make mode-power``.
   * - G9
     - At 7.5 ns the fill keep-out's bound of 1.0 ns took 17,346 nets, and Metal3 fell to 34.90% of the die, under its 35% minimum.
     - serious
     - The bound is 0.75 ns, the fill's worst loss of 0.57 ns over the grade's +0.000 ns target.
     - ``make check-density``; ``make fill-timing`` at 7.5 ns.
   * - G10
     - Release 3.0's macro clock pins saw edges of 50.9 to 70.1 ps (``A_CLK``) and up to 98.0 ps (test clock pins) from ``sg13g2_buf_2`` leaves; the first branch with the single-port bank's gate on the macro's buffer left lane 1's tracked table at 50.7 ps.
     - serious
     - A ``sg13g2_buf_16`` drives each macro's clock pins alone; the gates hang on the bank's buffer.
     - ``make check-macro-clock`` on the final layout in every mode.
   * - G11
     - The timer does not flag a 7.5 ns activity dump read against the 8.333 ns constraints, so the memory test's power at one grade could be taken with the other's clock.
     - moderate
     - Each mode power report compares the dump's own ``clk`` period with the constraints'.
     - ``make mode-power`` and its bad case, which reads the 133 MHz dump against the 120 MHz constraints.
   * - G12
     - The port timing stage reads sign-off's own port delays, so a final timing stage that misjudged the port budgets at one grade would steer the repairs where the grade's margins are thin and pass the stage-timing check.
     - serious
     - The final timing stage times both grades from the committed constraints alone and is held within 10 ps of each sign-off at slow in every mode.
     - ``make check-final-timing`` and ``make check-stage-timing`` at both grades.
   * - G13
     - The last repairs route their changes around about a thousand new hold cells, with no wires of their own to time: in the first release run lane 0's ``pi_s5[22]`` came out of them at 368 fF (220 fF before) and an inverter at 305 fF, over the kit's 300 fF, and sign-off's capacitance check failed at every mode and corner.
     - serious
     - A stage after the last repairs extracts the routed layout, buffers every net over the limit with 10% in hand and routes again.
     - Sign-off electrical at both grades; runs, Release 4.0.

Function mends of release 4.1
-----------------------------

Five function defects of release 4.0 and two test-port relations that it left
untimed were mended in one new layout. The proposed mends were read against
the requirements, the plan, the specification, the interface and release
4.0's RTL before the layout, with the loop update worked through numerically
over the specification's ranges. Rows H1 to H9 are what that read found and
how the release answers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - H1
     - With the second bound taken from ``|w|^2 <= 2^G``, any ``|w|`` just above ``R_F = 2^11`` gives ``G = 23``, so at ``mu = 28 - E`` the error halves from above lock instead of falling to zero (the cable at ``|T|`` 0.315: ``|w| / R_F`` 1.0508, 1.0234, 1.0117 where the first bound alone gives 1.0508, 0.9961, 1.0).
     - minor
     - ``G`` is the least exponent with ``|w|^2 <= 3 * 2^(G - 1)``. The factor stays between -1/2 and 1, and up to ``|w| = 1.22 R_F`` the rule is release 4.0's.
     - Bench run ``loop_gain`` (from ``T = 1.0`` to ``|T|`` 0.45 at ``mu = 2``, one step past the target and no swing back); model tests of the update near lock.
   * - H2
     - For ``mu`` of about 8 and more the step rounds to zero short of lock with either rule, so a sweep that demands ``R_F`` at every ``mu`` cannot pass with a 16-bit ``T`` (at ``mu = 12`` the loop stops 9.9% to 46.6% off ``R_F``).
     - moderate
     - The specification gives the dead band; the model's sweep accepts a coefficient that has stopped inside it and sizes its length by ``mu``.
     - ``make model-test`` (sweeps from ``T = 1.0`` over the stated ranges, both lane counts).
   * - H3
     - After the floor turns a coefficient by 90 degrees it can still meet the floor again (a cable locking at ``|T|`` 1.646, start ``(-865, 814)``, ``mu = 2``: two floors, then settled).
     - minor
     - The specification says that a coefficient can meet the floor twice but is not held there.
     - Model tests from random coefficients and after a delay write of half a turn.
   * - H4
     - The second bound's compare and the maximum in slot 4 chain behind the error product's squarer, on a path with about +0.40 ns at 7.5 ns.
     - moderate
     - Slot 4 registers both bounds, and the maximum is taken in the first cycle of slot 5, since the step reads the shift only in the second.
     - Sign-off setup at slow at both grades.
   * - H5
     - With 3 lanes, a cut channel's remaining samples have no lane cycle when the early frame start follows the cut beat directly (16 samples in five cycles against 15 lane slots), so every beat cannot come out at latency 8.
     - serious
     - With an idle cycle after the cut beat, the remainder goes to its lanes as a partial group in that cycle; a beat followed directly by the frame start is not output, and the new frame keeps latency 8 (Design specification, Three-lane variant).
     - ``make bench-lanes3``, run ``lanes3_cut`` (cuts after 1, 2, 4 and 5 beats with and without an idle cycle, and after a third beat).
   * - H6
     - With 3 lanes, a noise error in the idle cycle after a channel's third beat reached group 3 of that beat through the lane's cancel, which stops only later beats in the 4-lane build.
     - moderate
     - Groups issued after their beat's cycle (from the group queue or as a partial group) take the cancel of their own beat at issue and are kept from the lane's cancel.
     - ``make bench-lanes3``, run ``lanes3_noise`` (second round).
   * - H7
     - A ``COMMAND.clear`` write in the ``ring_clk`` cycle of a transfer load would be lost if the load's clear of the request won.
     - minor
     - The write wins and the request waits for the next load.
     - Bench run ``clear_twice`` (write spacings and clock phases stepped).
   * - H8
     - The scan description let the capture edge follow the last shift edge by 8.333 ns, less than the 20 ns that ``scan_en`` may take to arrive.
     - serious
     - Scan shift times ``scan_en`` from the port to every scan enable, memory enable and ``B_BIST_DIN`` gate within the 20 ns budget, and the scan description takes each clock's spacing from the final layout's timing in that mode.
     - Sign-off slack in shift; ``make scan-description`` and its bad case.
   * - H9
     - A data check between ``bist_fail`` and ``bist_done`` is dropped where the 20 ns ``set_max_delay`` to both outputs covers the checked pin.
     - moderate
     - The relation is a hold data check at ``bist_done`` against ``bist_fail``, which keeps its bound and loses only its own hold check.
     - Sign-off slack in func, bist and capture at both grades.

Found sound in the same read: the loop model against the project's (20,000
random updates); the release 4.0 cycle of the cable at ``|T|`` 0.315; the
mended rule from ``T = 1.0`` over the stated ranges and from 20,000 random
states per ``mu``; the memory-test start mend, which changes only a start
sampled low at the first mode edge and high at the next, the latest
``bist_done`` at the 8,205th edge; the clear request, in which every copy
follows its own load, so that nothing is cleared twice and a ring reset clears
nothing.
