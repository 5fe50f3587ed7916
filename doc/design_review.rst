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
     - An update that leaves ``|T|`` below 1/16 writes ``0.5j``.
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
