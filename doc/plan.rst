Design specification of gusty_ceq
=================================

gusty_ceq equalizes the cable response of twelve antenna paths ahead of the
station beamformer. Each path arrives as 128 frequency channels. Every sample
is multiplied by an applied coefficient, and a calibration loop keeps each
coefficient tracking its cable, so that the injected calibration noise comes
out with the same gain and phase on every path. A residual-delay phase ramp,
set per path over the register ring, rides on top of the tracked coefficient.

The block is one flat level, ``gusty_ceq``, in IHP SG13G2 at the slow corner
(1.08 V, 125 C), with 16 SRAM macros. One layout serves two speed grades: it is
closed with ``clk`` at 7.5 ns (133.33 MHz) and signed off at that period and at
8.333 ns (120 MHz). Ports, registers and the
outcome of every event seen at them are in Interface of gusty_ceq.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Copies
     - Function
   * - ``gusty_ceq``
     - 1
     - Top level, ports, clock gates and reset synchronizers
   * - ``ceq_aligner``
     - 1
     - Input registers, frame position, noise queue, framing checks, window flags and armed bits, configuration application
   * - ``ceq_lane``
     - 4
     - Applied-table read, complex multiply, round and saturate, sign correlation, accumulator read-add-write, hand-over
   * - ``ceq_engine``
     - 1
     - Input queue, loop update, residual-delay phase, tracked and applied table writes, initialization pass
   * - ``ceq_ring_node``
     - 1
     - Ring protocol and registers on ``ring_clk``
   * - ``ceq_config_cdc``
     - 1
     - Configuration copy to ``clk``, status to ``ring_clk``
   * - ``ceq_mbist``
     - 1
     - March C- controller and one collar per macro
   * - ``ceq_sram_sp512x32``, ``ceq_sram_tp512x32``
     - 4, 12
     - Wrappers of ``RM_IHPSG13_1P_512x32_c2_bm_bist`` and ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - ``ceq_clock_gate``, ``ceq_sync``, ``ceq_reset_sync``
     -
     - Wrappers of the scan clock gate, a two-stage synchronizer and a reset synchronizer

The lane count is the parameter ``LANES`` (4, or 3 as the fallback that the
requirements accept). The text below is for 4 lanes. The 3-lane variant is
described at the end.

Data flow and addressing
------------------------

A frame is 384 beats. Beat ``b`` carries channel ``c = b / 3`` of paths
``4g + k``, ``g = b mod 3``, in lane ``k``. Lane ``k`` therefore serves paths
``k``, ``k + 4`` and ``k + 8``, and keeps the entry of path ``4g + k`` and
channel ``c`` at address ``a = b``. Addresses 384 to 511 are unused in
function and tested by BIST.

Each lane owns four macros. Each table word holds a complex value with the
real part in bits 15:0 and the imaginary part in bits 31:16.

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Port A
     - Port B
   * - tracked ``T``
     - single-port 512x32
     - engine, read and write on alternate cycles
     -
   * - applied ``A``
     - two-port 512x32
     - lane read, every beat
     - engine write
   * - accumulator, real
     - two-port 512x32
     - lane read
     - lane write
   * - accumulator, imaginary
     - two-port 512x32
     - lane read
     - lane write

``A_DLY`` and ``B_DLY`` are tied high, as the macro datasheet requires.

Lane pipeline and latency
-------------------------

The lane latency is the number of register stages between the input and the
output ports. A beat presented in cycle ``n`` is presented at the output in
cycle ``n + 7``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Sample path
     - Correlation path
   * - 1
     - Input port registers at the west edge; the applied-table address from the beat counter
     -
   * - 2
     - Address registered inside the applied macro (port A)
     -
   * - 3
     - Read data (6.6 ns clock to output at slow) captured at the macro pins; bypass of a same-cycle engine write
     -
   * - 4, 5
     - Complex multiply in two stages
     - Accumulator read address registered inside both accumulator macros at stage 5
   * - 6
     - Round and saturate to 12+12
     - Accumulator read data captured at the macro pins
   * - 7
     - Output register at the east edge
     - Correlation term and read data registered
   * - 8
     -
     - Sum; hand-over to the engine
   * - 9
     -
     - Write-back through port B

The beat counter and the per-beat flags are copied into each lane at stage 1,
so no address has to cross the die in the cycle that feeds the macro.

Lane arithmetic
~~~~~~~~~~~~~~~

All values are two's complement. ``round(v, s)`` is ``(v + 2^(s-1)) >>> s``
(half rounds towards plus infinity) and ``sat(v, n)`` clamps to
``[-2^(n-1), 2^(n-1) - 1]``.

Input ``x`` is 8+8 and the applied coefficient ``A`` is 16+16 in Q2.14 (1.0 is
``0x4000``).

::

   pr = xr*Ar - xi*Ai                     (25 bits)
   pi = xr*Ai + xi*Ar
   yr = sat(round(pr, 12), 12)
   yi = sat(round(pi, 12), 12)

With ``A = 1.0`` the output is four times the input. The correlation term
uses the signs of the aligned noise sample ``n``, with ``sr = +1`` when
``nr >= 0`` and ``-1`` otherwise, and ``si`` likewise:

::

   qr = yr*sr + yi*si                     (14 bits)
   qi = yi*sr - yr*si

that is ``y * conj(sgn(n))``. The 32-bit accumulators take ``S = q`` on the
first frame of a window and ``S = S + q`` on the others, with wrap-around,
which the window lengths never reach (``8 * 2^13 * 4096 = 2^28``).

Schedule
--------

Frames are numbered by the frame counter ``f``, which counts modulo
``F * 2^13`` (2^16 with 4 lanes), a multiple of every window length. It is 0
for the first frame after the initialization pass and counts every later frame
start, including an early one and the one that ends a resynchronization. A
frame lost while unlocked is not counted. A sweep is 8 frames
(``F = 8``), and a sweep boundary is the start of a frame with ``f mod 8 = 0``.

The entry of lane ``k`` at address ``a`` has the phase ``p = 4 * (a mod 2) + k``.
Its windows are ``L = 8 * 2^m`` frames long, and

- a frame with ``(f - p - 1) mod L = 0`` is the first of a window,
- a frame with ``(f - p) mod L = 0`` is the last of a window.

In a frame with ``f mod 8 = p`` exactly one lane ends windows, on every second
beat, so the engine receives one correlation every two cycles and refreshes
all 1,536 coefficients in one sweep of 8 frames (3,072 cycles) when ``m = 0``.
At the sweep wrap, lane 3's address 383 and lane 0's address 0 end one cycle
apart, which the engine's two-entry queue absorbs. The gap of three cycles
between phases 3 and 4 drains it again.

Armed bits
~~~~~~~~~~

Each phase has an armed bit. A correlation reaches the engine as an update
only from a beat that ends a window of an armed phase. The aligner samples
the armed bit, the window flags and the configuration set for every beat and
passes them down the lane with the beat, so that a change in the aligner
never acts on beats already in flight.

The armed bits are all cleared by the initialization pass, a framing error, a
noise error, an unlock, a change of ``m`` or of any delay at a sweep boundary,
and the memory test. A ring reset acts as a write of the reset values, so it
clears them only when ``m`` or a delay changes. A clear in a beat's own cycle
also stops that beat's own window end (a noise sample missing at beat ``3c``,
say), since the clear is sampled with the beat. A phase is armed again at beat 0 of the first frame that
starts one of its windows, provided that no clear happens at that beat, the
noise queue is aligned for that frame, and no rephase of that phase is still
due (below). A clear wins over a set in the same beat.

Rephase
~~~~~~~

An applied coefficient must always carry the phase with which the engine will
later de-rotate its correlation. Whenever the phases change, the engine
therefore first rewrites every ``A`` as ``T * cis(theta)`` without a loop
update, and only then may windows start.

A rephase is due after the initialization pass (which writes ``A = 1.0``) and
after every sweep boundary at which a delay changed. It is carried out in the
next sweep: in its frame ``j`` (``j = 0`` to 7), every beat of phase ``j`` hands
its entry to the engine for a rephase. Phase ``j`` is held unarmed until the
start of frame ``j + 1`` of the rephase sweep. A framing error or unlock during
the rephase sweep, up to and including the frame start that follows its frame
7, abandons it: every phase is held again, including those already released,
and the rephase runs again from the next sweep boundary. An early frame start
that opens a frame with ``f mod 8 = 0`` is that boundary.

Coefficient engine
------------------

The engine takes jobs from a two-entry queue, one every second cycle. A job
is an update (from an armed window end, with the 32+32 bit sum ``S``) or a
rephase. It carries the lane, the address and a one-bit tag that selects the
configuration set applied when its beat passed the aligner. The engine keeps
that set and the one before it, since a new set can be applied only a sweep
after the last, far longer than a job's life. Only a run of early frame starts
a few beats apart can bring two boundaries within a job's life, and those
frames carry framing errors, so no job of theirs is an update.

For the job's entry the engine reads ``T`` from the tracked table and computes
the residual-delay phase from the path's delay ``d`` (signed, 16 bits):

::

   theta = (d * (c - 64)) mod 2^16        (unsigned turn fraction)
   i     = theta >> 6                     (10-bit table index)

The sine table holds ``Q[r] = floor(16384 * sin(2*pi*r/1024) + 0.5)`` for ``r = 0``
to 256 (so ``Q[256] = 16384``). For the quadrant ``h = i >> 8`` and ``r = i mod 256``:

.. list-table::
   :header-rows: 1

   * - ``h``
     - ``sin``
     - ``cos``
   * - 0
     - ``Q[r]``
     - ``Q[256 - r]``
   * - 1
     - ``Q[256 - r]``
     - ``-Q[r]``
   * - 2
     - ``-Q[r]``
     - ``-Q[256 - r]``
   * - 3
     - ``-Q[256 - r]``
     - ``Q[r]``

and ``C = cos``, ``Z = sin`` are Q1.14 values.

Loop update
~~~~~~~~~~~

For an update job with ``LOOP.hold`` clear:

::

   n   = sat(S >>> m, 16)                   (saturates only on a malformed sum)
   wr  = round(nr*C + ni*Z, 14)             w = n * cis(-theta)
   wi  = round(ni*C - nr*Z, 14)
   er  = R_F - wr                           e = R_F - w, R_F = F * 256 = 2048
   ei  = -wi
   Pr  = sat((er*wr + ei*wi) >>> 10, 16)    P = e * conj(w), floor shift
   Pi  = sat((ei*wr - er*wi) >>> 10, 16)
   Qr  = Pr*Tr - Pi*Ti                      Q = P * T
   Qi  = Pr*Ti + Pi*Tr
   E   = the least even number, 20 or more, with Tr^2 + Ti^2 <= 2^E
   G   = the least number from 14 to 27 with wr^2 + wi^2 <= 3 * 2^(G - 1)
         (27 when wr or wi lies outside -8192 to 8191)
   s   = max(E + mu - 16, G - 10)
   T'r = sat(Tr + round(Qr, s), 16)
   T'i = sat(Ti + round(Qi, s), 16)
   if T'r^2 + T'i^2 < 2^20:  T' = j * T  (T'r = sat(-Ti, 16), T'i = Tr)

``R_F`` is the target level 256 per sample, scaled by the sweep length
``F = 8`` so that the normalization by ``L`` stays the shift by ``m``.
For a rephase job, or with ``LOOP.hold`` set, ``T' = T``. In both cases:

::

   A'r = sat(round(T'r*C - T'i*Z, 14), 16)       A' = T' * cis(theta)
   A'i = sat(round(T'r*Z + T'i*C, 14), 16)

``T'`` is written to the tracked table and ``A'`` to the applied table through
port B. Both writes complete within 96 cycles of the presentation of the beat
that handed the entry over, which is far less than the 384 cycles until the
entry's next beat at full rate.

Loop behaviour
~~~~~~~~~~~~~~

The correlation de-rotated by the entry's own phase is ``w = kappa * T`` for
an unknown cable factor ``kappa``. Since ``conj(w) * T = conj(kappa) * |T|^2``,
the update moves ``w`` to ``w + e * |w|^2 / 2^(s + 10)``, so the error shrinks
by the real factor ``1 - |w|^2 / 2^(s + 10)`` at every update, from any
starting phase. ``P`` saturates only far from lock, which shortens the step.

The first bound of ``s`` sets the gain near lock. ``E`` rounds ``log2 |T|^2``
up to an even number, so that step is never larger than with an exact
division by ``|T|^2`` and at most four times smaller. Rounding down instead
would multiply the gain near lock by up to four, and with the first bound
alone the loop would then oscillate for ``|T|`` just below a power of two.
The second bound limits the step by the correlation's own magnitude. Since
``|w|^2 <= 1.5 * 2^G``, the factor never falls below -1/2, so the error
shrinks at every update, from the pass's ``T = 1.0`` or from any other state,
and a step passes the target by at most half the error. Without it, ``E``
taken from a ``T`` far from lock can push the factor below -1, and because
``E`` moves in steps of 2 the loop can then cycle for ever across a step of
``E``.

At lock ``|w| = R_F``. With 4 lanes ``G`` is 22 there and stays 22 up to
``|w| = 1.22 R_F``, and with 3 lanes it is 21 up to ``|w| = 1.15 R_F``. Where
``E + mu >= 28`` the first bound is the larger in that range, so near lock the
rule is the first bound alone and the factor is
``1 - |w|^2 / 2^(E + mu - 6)``, which is ``1 - 2^(28 - E - mu)`` at lock with
4 lanes. The loop settles without overshoot when ``mu >= 28 - E`` and is
stable when ``mu >= 27 - E``, with ``E`` taken at the locked ``T``. For
smaller ``mu`` the second bound holds the factor at ``1 - |w|^2 / 2^G``,
which at lock is 0 (deadbeat) with 4 lanes and -0.125 with 3 lanes. The loop
therefore settles for every ``mu`` and every locked ``|T|`` from 0.09 to the
Q2.14 limit. Below that, just outside the floor, a path to lock that heads
towards zero can end in a cycle of four floors: with ``mu`` of 8 or more
(7 or more with 3 lanes) and the cable 135 to 225 degrees from ``T = 1.0``,
53 of the model's swept cables at ``|T|`` 0.065 to 0.085 never settle. No
input reaches that band, because with 8-bit samples a lane's correlation is
at most ``F * 1016 * |T|`` (``|w| <= 8128 |T|`` with 4 lanes), so ``R_F`` is
reached only for ``|T|`` of 0.252 or more. A large ``mu`` is slow and stops
short of lock, because the step rounds to zero once
``|e| * |w| * |T| < 2^(s + 9)``. With ``|w| = R_F`` that leaves an error
below ``2^(s - 2) / |T|`` (``T`` in LSB), 0.6% of ``R_F`` for
``|T| = 0.315`` at ``mu = 8``.

An update that would bring ``|T|`` below 1/16 writes ``j * T``, the old
coefficient turned by 90 degrees, instead. Without that floor a coefficient
can land on zero, after which ``w = 0``, every correction is zero and the
channel stays muted. The path that reached the floor ran from ``w`` through
zero towards ``R_F``, and turned by 90 degrees ``w`` lies off that line, so
the next path does not run through zero again. A fixed value can lie where
the path to lock crosses the floor again, and the loop would then return to
it for ever. With the turn a coefficient can still meet the floor a second
time after a large step, and it is held there only in the band below
``|T| = 0.09`` given above. At ``|T| = 1/16`` a full-scale sample still
gives 32 LSB at the output.

A 180-degree cable from reset shows the three regimes. With ``T = 1.0`` the
first window gives ``w = -2048`` and ``e = 4096``, with ``E = 28`` and
``G = 22``. With ``mu = 0`` the next ``T`` is ``-1.0`` (deadbeat). With
``mu = 1`` the update lands exactly on zero and the floor writes ``1.0j``,
from which the loop turns to ``-1.0``. With ``mu = 2`` the error falls by a
quarter at the first update and ``T`` moves along the real axis through zero
towards ``-1.0``.

Initialization pass
-------------------

After the core reset and after the memory test, the engine writes
``T = A = 1.0`` (``0x00004000``) to all 512 addresses of the four tracked and
four applied tables, one address per cycle in all eight at once. The pass
also waits until the core holds a copy of the ring registers. The core keeps its
copy through the memory test, so the pass after the test takes 512 cycles
whatever the ring does, even with the ring in reset, unless the core has taken
no copy since its own reset. Beats are dropped until it ends. It leaves the
block unlocked, all phases unarmed, and a rephase due.

Configuration crossing
----------------------

The ring registers stay in the ``ring_clk`` domain. The core copies them with
a four-phase handshake: the core raises a request, the ring side copies
``LOOP``, the delays and the clear request into a transfer register and raises
the acknowledge, the core takes the transfer register once it sees the
acknowledge through its synchronizer and drops the request, and the ring side
drops the acknowledge. The transfer register changes only while the
acknowledge is low and the request is high, so the core never samples it
while it changes. A ring reset clears the acknowledge but not the transfer
register, and the ring side reloads the transfer register no sooner than the
release of its reset synchronizer, 2 ``ring_clk`` cycles (80 ns) after which
the core has long taken a copy it saw acknowledged. The core repeats the
handshake without pause, so a copy is at most about 300 ns old, and applies
the newest one at each sweep boundary. A ``COMMAND.clear`` write sets the
clear request in the ring node, which holds it until a load of the transfer
register has taken it, and every copy that carries it clears the sticky status
bits at once, so two writes close together both clear. A write in the
``ring_clk`` cycle of a load is kept for the next copy. A ring reset clears
the request and no status bit.

From release 1.1 on, ``LOOP.hold`` resets set in the ring node, and nowhere
else. After a core reset the pass ends only once the core holds a copy, no
phase is armed before the rephase, and the first boundary applies that copy,
so the reset values of the core's own copy of ``LOOP`` are never used. The
hold therefore follows the ring's ``LOOP.hold`` from the end of the pass.
After a ring reset alone the reset values reach the core as a write received
at the release would, and windows that end before the boundary that applies
them still update.

Status bits go to the ring domain as levels through two-stage synchronizers.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - bist
     - shift
     - capture
   * - ``clk``, 120 MHz grade
     - 8.333 ns
     - 8.333 ns
     - 40 ns
     - 8.333 ns
   * - ``clk``, 133 MHz grade
     - 7.5 ns
     - 7.5 ns
     - 40 ns
     - 7.5 ns
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - 40 ns
     - 40 ns

The clocks are asynchronous in every mode. Uncertainty is 250 ps for setup
and 50 ps for hold, with 5% on-chip variation. Both grades keep the port
budgets in nanoseconds, since the neighbours' clock-to-output and the wires
of the channel do not shrink with the clock, and each grade has its own SDC
for func, bist and capture. The layout's stages read the 133 MHz grade's. Each mode has its own SDC, with
``test_mode`` fixed by case analysis, and ``scan_en`` too except in shift,
where its change is bounded from its pin. The only signals that
cross between the clocks are the configuration handshake and transfer
register and the status bits, each bounded to 20 ns.

Scan chains are inserted in layout: eight chains, chain 7 holding only the
``ring_clk`` registers, so no chain mixes clocks and no lockup latch is
needed. No chain ends on the first stage of a synchronizer. While
``scan_en`` is high the memory wrappers hold every memory enable of their
macro low, functional and test port alike, so that the data shifting through
the chains never reads or writes a macro. Capture, with ``scan_en`` low, is
not affected. The functional macro inputs are observed by test points (Test
points, below).

Clock gating
------------

Every clock gate is a ``ceq_clock_gate``, the kit's scan clock gate
(``sg13g2_slgcp_1``) with ``test_mode`` on its test enable, so every gated
register is clocked in shift and capture. A bank of eight or more flip-flops
that shares one load condition is gated when the ``workload`` run loads it in
fewer than half of its clock's cycles. The engine pipeline, the memory test
controller and the output register are gated as well. A gated register holds
in every cycle exactly the value that a free-running register with the same
load condition holds, and gating changes nothing at the ports or registers.

The gate latches its enable while its clock is low. Because the clock tree
reaches the gate earlier than the registers behind it, an enable has less of
the period than a data input. Where the load condition is a long function,
the enable is taken from a register that forecasts the load one cycle ahead,
or is a wider condition taken near the ports, and the load condition still
selects the register's next value. A gated bank with a reset is also clocked
while the reset is asserted. A simulation that starts in reset sees no
falling edge on the reset and applies it only on a clock edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Flip-flops
     - Clock
     - Enable
     - Loaded in the ``workload`` run
   * - ``ceq_sram_tp512x32``, 12 copies
     - ``b_dout``
     - 384
     - ``clk``
     - ``b_read_q``, a port B read in the cycle before
     - never
   * - ``ceq_sram_sp512x32``, 4 copies
     - ``dout``
     - 128
     - ``clk``
     - ``read_q``, a read in the cycle before
     - 1 cycle in 8
   * - ``ceq_config_cdc``
     - ``transfer_mu``, ``transfer_m``, ``transfer_hold``, ``transfer_delay``, ``transfer_clear``
     - 202
     - ``ring_clk``
     - ``load``
     - 1 cycle in 6
   * - ``ceq_config_cdc``
     - ``cfg_valid``, ``cfg_mu``, ``cfg_m``, ``cfg_hold``, ``cfg_delay``
     - 202
     - ``clk``
     - ``capture``, or reset
     - 1 cycle in 29
   * - ``ceq_aligner``
     - ``frame_in_sweep_q``, ``sweep_q``, ``first_q``, ``last_q``
     - 32
     - ``clk``
     - sample ``tvalid`` and ``tuser``, or reset, with ``frame_start`` selecting the load
     - 1 cycle in 384
   * - ``ceq_aligner``
     - ``mu_q``, ``m_q``, ``hold_q``, ``delay_q``, ``tag_q``
     - 202
     - ``clk``
     - sample ``tvalid`` and ``tuser`` in the frame that starts a sweep, or reset, with ``apply`` selecting the load
     - at most 1 cycle in 3,072
   * - ``ceq_engine``
     - ``queue_tail``
     - 45
     - ``clk``
     - ``tail_due``, with ``load_tail`` selecting the load
     - 19% of cycles
   * - ``ceq_engine``
     - ``init_count``
     - 9
     - ``clk``
     - initialization pass starting or running, or reset
     - never
   * - ``ceq_engine``
     - pipeline slots 1 to 7
     - 901
     - ``clk``
     - ``clk_a`` and ``clk_b``, a job in the pipeline in the first or second cycle of its slot
     - half the cycles each
   * - ``ceq_engine``
     - configuration slots
     - 402
     - ``clk``
     - ``cfg_load`` with that slot's tag
     - only with a new configuration
   * - ``ceq_mbist``
     - controller
     - 48
     - ``clk``
     - memory test mode selected, or a test running, ending or done
     - never
   * - ``gusty_ceq``
     - ``m_axis_eq_tdata``, ``m_axis_eq_tuser``
     - 96
     - ``clk``
     - a valid output beat
     - every beat
   * - ``ceq_ring_node``
     - ``ring_out_data``, ``local_read``, ``local_write``
     - 10
     - ``ring_clk``
     - a byte taken, or reset
     - never (no ring traffic)
   * - ``ceq_ring_node``
     - ``address``
     - 8
     - ``ring_clk``
     - byte 1 of a packet taken, or reset
     - never
   * - ``ceq_ring_node``
     - ``data_high``, ``read_low``
     - 16
     - ``ring_clk``
     - byte 2 of a packet taken, or reset
     - never
   * - ``ceq_ring_node``
     - ``loop_mu``, ``loop_m``, ``loop_hold``
     - 9
     - ``ring_clk``
     - a write of ``LOOP``, or reset
     - never
   * - ``ceq_ring_node``
     - ``delay_word``, one gate per path
     - 192
     - ``ring_clk``
     - a write of that path's delay register, or reset
     - never

The flip-flop counts are those of the synthesized netlist with 4 lanes, in
which 2,888 of 5,793 flip-flops are gated. The load rates were counted over
the output beats of the ``workload`` run.

A macro changes ``DOUT`` only on an edge at which its port reads, with
``MEN`` and ``REN`` high after its ``BIST_EN`` select (a write with ``REN``
high included). Each memory wrapper registers that read condition, and the
read data register at the pins is clocked only on the edge after a read.
Between reads a free-running register would load the same value again.

The queue tail loads when a job arrives behind a waiting one, which is with
two entries queued and one leaving, or with one entry queued in a cycle that
pops none. Each lane announces its hand-over one cycle ahead (``job_next``,
the register behind ``job_valid``), and ``tail_due`` is set when a hand-over
is announced and the queue will then hold two entries, or one entry in the
cycle of a slot that pops nothing. It can be high without a load but never misses one.

The aligner's enables use the sample ``tvalid`` and ``tuser`` ports and the
sweep position, because the full frame start and the apply decision
(including the 192-bit delay comparison) arrive too late for a gate.

These banks stay on the free-running clock:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Reason
   * - ``ceq_lane``
     - beat pipeline, sample, product and rounding registers, bypass, correlation terms
     - loaded every beat
   * - ``ceq_lane``
     - ``job_addr``, ``job_sum_re``, ``job_sum_im``
     - written every beat
   * - ``ceq_sram_tp512x32``
     - ``a_dout``
     - the applied table is read on every beat, the accumulators on every beat but the first frame of a window
   * - ``ceq_engine``
     - ``queue_head``
     - loaded on every hand-over, every second cycle, and ends the worst setup path, which a gated branch would reach earlier
   * - ``ceq_engine``
     - ``trk_addr_q``
     - loaded in nearly every cycle, by the read and the write of each job
   * - ``ceq_engine``
     - ``trk_din_q``, ``app_addr_q``, ``app_din_q``
     - loaded on every hand-over, every second cycle
   * - ``ceq_aligner``
     - beat position, lane copies, armed bits, rephase hold bits, noise signs
     - written every cycle
   * - ``ceq_noise_queue``
     - queue entries
     - three flip-flops per entry, each entry with its own load

Clock tree
----------

``clk`` enters at the middle of the west edge, and its farthest registers
lie about 3.6 mm of routing away, across the 2.64 mm of the core and half its
height. The kit's fanout limit of 8 binds the clock nets, so the 5,667 sinks
of ``clk`` need about 710 leaf buffers and four levels of branching above
them (8 to the fourth is 4,096), five levels in all. The distance binds
more. To hold its slew aim at the registers (84 ps at slow) the tree builder
repeats the trunk along the 3.6 mm, at about 360 um a level, so the farthest
leaf lies about ten levels from the port, and at about 0.2 ns a level at slow
the insertion delay comes near 2 ns. A clock gate adds its own delay and its
branch's levels below it. ``ring_clk`` enters at the north edge and reaches
462 registers in the north channel, six levels by fanout and distance. The
trees built follow this (table below).

Each clock's root buffer sits at the core edge beside its pin, so that the
port's net is a stub of about 20 um and the chip's clock driver sees the root
buffer's input, as the timing models give it.

The buffer of every other port keeps the place that the placement gave it,
within 50 um of its pin, through the clock tree, routing and the last
repairs. The timing models give the chip a lumped load at each pin, so a long
wire between a pin and its buffer makes the chip's driver read slower in the
model than in the layout. In the first layout of release 4.1 the repair
after the tree had moved the noise inputs' buffers about 450 um inward, off
the supply rails that sag most, and the fast model read the hold at
``s_axis_noise_tvalid`` 5.2 ps better than sign-off.

The gates are cells of the tree. The tree builder places a buffered branch
behind each gate and balances it against the free branches. The placer puts
each gate at its registers, since the gate drives only them. In release 2.0,
60 of the 68 gates lie within 45 um of the middle of their registers. The
eight others (the engine's two slot gates, its two pipeline gates and its
tail gate, the output gate and two spare gates) drive banks that spread over
0.3 to 1.6 mm, and lie 60 to 490 um from their middle. Each macro's clock pins and its read data bank hang on one branch of the
tree (Read data banks, below).

.. list-table::
   :header-rows: 1

   * - Tree, final layout
     - Release 1.1
     - Release 2.0
   * - ``clk``: buffers, gates, levels above a sink
     - 1,153, 6, 9 to 12
     - 1,194, 51, 12 to 15
   * - ``ring_clk``: buffers, gates, levels
     - 74, 0, 6
     - 143, 17, 7 to 8
   * - Insertion delay at slow: least, mean, most (ns)
     - 0.986, 1.938, 2.140
     - 1.397, 2.354, 2.555
   * - Insertion delay at fast (ns)
     - 0.453, 0.865, 0.965
     - 0.607, 1.050, 1.144

The insertion delays are the late arrivals at every register and macro clock
pin of ``clk`` and ``ring_clk`` (``make clock-report``), with ``test_mode``
free so that the spare flip-flops count too. Within one clock, the mean
arrival of a gated bank lies at most 0.10 ns at slow (0.07 ns at fast) from
the mean arrival of the registers that launch into it or capture from it
(the engine's queue tail). Against its macro's clock pin, a gated read data
bank is clocked between 0.11 ns earlier and 0.12 ns later, where release 1.1
clocked the same registers between 0.23 ns and 0.01 ns earlier. Three banks
arrive up to 0.08 ns earlier than in release 1.1, but the read paths' worst
setup slack at slow went from 0.791 ns to 0.849 ns (tracked tables) and from
0.696 ns to 0.809 ns (port B), because the layout around them changed too.
The root buffer at the edge adds two levels at the top of the tree of
``clk``.

Read data banks
---------------

A macro's read takes 6.6 ns of the period at slow before derating, so the
register bank that captures it at the macro's pins is the tightest stage of
the design. Setup times it with the bank's early clock arrival, plus the
credit for the clock path that the bank and the macro share, against the
macro's late arrival. The tree builder feeds a macro and the flip-flops of
its bank from branches that part about 1.4 ns above the pins, and the 5%
derates on that unshared path cost about 0.10 ns. The clock tree stage
therefore takes out each macro's own leaves and puts two branch buffers on
the net that fed them, at the macro's clock pins:

- a ``sg13g2_buf_16`` that drives the macro's clock pins alone (four on a
  two-port macro, two on a single-port one), with an edge of about 40 ps at
  slow and at most 50 ps on the final layout in every mode,
- a ``sg13g2_buf_8`` that drives four ``sg13g2_buf_8`` leaves of eight bank
  flip-flops each, and the gate of the bank that the memory test reads
  through port B. The single-port macro's read data bank is gated, and its
  gate alone hangs on this second buffer, since on the first it slowed the
  edge at the macro's pins to 50.7 ps.

The bank then lies one buffer below its macro's
pins, about 0.17 ns later at slow, and this useful skew is paid by the stage
that the bank launches. For the applied tables that is the multiplier's first
stage, for the accumulators a plain copy with about 5 ns to spare, and for
the tracked tables the engine's read of the tracked coefficient. A gated bank
gets further buffers after its gate in the clock tree stage and in the last
repairs while its read has less than 0.2 ns of setup slack and less than the
paths that it launches by more than a buffer's delay. The clock tree stage
and the last repairs print, for each macro, the arrival at its clock pins and
at its bank, the edge at its pins and the read's slack.

Timing budget of the 133 MHz grade
----------------------------------

The figures are at slow, in func, with the 7.5 ns period, 0.25 ns of setup
uncertainty and the 5% derates. Release 3.0's flow timing of its final
layout, taken at 7.5 ns, is the starting point.

.. list-table:: Worst read path, lane 2's applied table
   :header-rows: 1

   * - Term
     - Release 3.0 (ns)
     - Release 4.0, planned (ns)
   * - Macro clock pin, late arrival
     - 1.836 (``sg13g2_buf_2`` leaf, 66 ps edge)
     - shared path plus 0.14 (``sg13g2_buf_16``, 40 ps edge)
   * - Read, with the 5% derate
     - 6.959 (6.628 before it)
     - 6.93, from the sharper edge
   * - Bank clock, early arrival
     - 1.700
     - shared path plus 0.27 (two ``sg13g2_buf_8``)
   * - Credit for the shared clock path
     - 0.035
     - all of the shared path's derate
   * - Setup time, uncertainty
     - 0.334, 0.250
     - 0.32, 0.250
   * - Slack at 7.5 ns
     - -0.144
     - about +0.15

Without the derates, release 3.0's bank was clocked 40 ps after its macro.
The planned figures are those of the clock tree stage with the two branch
buffers. Of the gain of about 0.3 ns, about 0.10 ns comes from the shared
path, 0.03 ns from the edge at the macro's pins, and the rest from the bank's
useful skew.

.. list-table:: Path classes at 7.5 ns
   :header-rows: 1

   * - Class
     - Release 3.0 at 7.5 ns
     - Fix
     - Where
     - Planned at 7.5 ns
     - Release 4.0 at 7.5 ns
   * - Applied tables' read data into their banks (20 endpoints under +0.05 ns)
     - -0.146
     - One branch for each macro and its bank, sharp macro edge, useful skew
     - clock tree
     - about +0.15
     - +0.147
   * - Lane multiplier's first stage (``xr_ar_s4``, ``xi_ai_s4``, ``xr_ai_s4``, ``xi_ar_s4``), launched by the applied bank (20)
     - -0.081
     - Planned: products split by the coefficient's halves in the RTL. Built: sizing by the repairs, which now aim at 7.5 ns
     - layout
     - about +0.1
     - +0.229
   * - Accumulator sums (``job_sum_re``, ``job_sum_im``) and the hand-over to ``queue_head`` (8)
     - -0.077
     - Placement and sizing at the grade's clock
     - layout
     - about +0.1
     - +0.230
   * - Accumulators' read data, tracked tables' read data (24)
     - -0.033
     - As the applied tables' read
     - clock tree
     - about +0.15
     - +0.144
   * - Engine (``s1_index``, ``app_din_q``, ``queue_tail``, ``s5_q_re``) (7)
     - -0.055
     - Sizing and buffering by the repairs
     - layout
     - about +0.05
     - +0.217

The budget asked the multiplier's first stage to gain at least 0.26 ns in
the RTL before any work on the tree: it started at -0.081 ns, the bank's skew
would take 0.13 ns more from it than release 3.0's tree did, and the target
is +0.05 ns. The repairs of release 3.0 had aimed at 8.333 ns and left the
stage there; aiming at 7.5 ns they sized it to +0.229 ns with the skew in
place. A split of the products at the coefficient's middle byte gained
0.33 ns in synthesis but only 0.018 ns on the layout, and the equivalence
checker could not relate its registers to release 3.0's, so the RTL is
release 3.0's. A bank may be clocked after its macro by at most the slack
that the stage it launches has at zero skew, less 0.05 ns. For the applied
banks that bound is what the multiplier's first stage leaves, about 0.3 ns,
and for the accumulators' and tracked tables' banks it is several
nanoseconds, so their skew is set by the tree alone. The read banks are the
class that the grade leaves nearest its target, under +0.2 ns with one
endpoint of the multiplier's second stage; every other class has more.

The cells that the grade adds to the synthesized netlist must fit in the
14,800 um2 between release 3.0's starting utilization (56.2%) and the
floorplan check's limit (56.5%), about 230 scan flip-flops. Release 4.0 adds
none there, since its RTL is release 3.0's. The branch buffers (a
``sg13g2_buf_16`` and five ``sg13g2_buf_8`` a macro, less the leaves that
they replace) are layout cells and do not count there. At 120 MHz every path
has 0.833 ns more.

Memory test
-----------

The controller tests all 16 macros in parallel with all-zero and all-one
words and every mask bit set. On the two-port macros it runs March C- with
every write through port B and every read through port A, which are the
paths the function uses, then two elements that write through port A and
read back at once through port B, and two elements in which port A reads
while port B writes another word in the same cycle, as the accumulators do
on every beat. The single-port macros run March C- on their one port in the
same operation slots as the first six elements, and are idle in the last
four.

.. list-table::
   :header-rows: 1

   * - Element
     - Two-port macros
     - Single-port macros
     - Finds
   * - M0
     - up(w0), port B
     - up(w0)
     - nothing on its own, every word set to 0
   * - M1
     - up(r0 port A, w1 port B)
     - up(r0, w1)
     - bits stuck at 1, coupling faults from a rising write at a lower address, port A's test write enable stuck at 1
   * - M2
     - up(r1 port A, w0 port B)
     - up(r1, w0)
     - bits stuck at 0, rising transitions, coupling faults from a falling write at a lower address or a rising write at a higher one
   * - M3
     - down(r0 port A, w1 port B)
     - down(r0, w1)
     - falling transitions, coupling faults from a falling or rising write at a higher address
   * - M4
     - down(r1 port A, w0 port B)
     - down(r1, w0)
     - rising transitions, coupling faults from a rising write at a lower address or a falling write at a higher one
   * - M5
     - up(r0), port A
     - up(r0)
     - falling transitions, coupling faults from a falling write at a lower address
   * - M6
     - up(w1 port A, r1 port B)
     - idle
     - port A's write path and port B's read path stuck at 0, rising transitions written through port A
   * - M7
     - up(w0 port A, r0 port B)
     - idle
     - port A's write path and port B's read path stuck at 1, falling transitions written through port A, a port-B read register that loads late
   * - M8
     - up(r port A at a, w1 port B at a xor 256), both in one cycle
     - idle
     - port-A read faults while port B writes, a port-B test write enable stuck at 1 (its word written in M7)
   * - M9
     - up(r1), port A
     - idle
     - port-B write faults of the words written in M8's upper half, while port A read

M0 to M5 are March C-, so they also find address decoder faults (an address
that selects no word or several, a word that several addresses select) and
the inversion, idempotent and state coupling faults between cells of
different words, because M1 to M4 each read a word before writing its
complement, in both address orders. On the two-port macros the same elements
give port B's write path and port A's read path both values at every address,
and M6 and M7 give port A's write path and port B's read path both values.

In M8 port A reads address ``a`` while port B writes a 1 word to address
``a`` xor 256 in the same cycle, one address a cycle upward. In the lower
half (``a`` below 256) port A reads the 0 words that M7 left and port B
writes the upper half. In the upper half port A reads the words that port B
wrote 256 cycles earlier and expects 1, while port B writes the lower half,
which M9 reads back. The two ports never address one word in the same
cycle, as the macro datasheet requires.

During a read, a port's test data is the complement of the word that the
read expects. A test write enable stuck at 1 then turns a read into a write
of the wrong word. Port A's is found at once by M1, because the macro passes
the written word to its output. Port B's read data is taken only in M6 and
M7, so a stuck port-B write enable writes 1 into every word in M7, and M8's
reads of the lower half find it.

.. list-table::
   :header-rows: 1

   * - Element
     - Port A test data
     - Port A expects
     - Port B test data
     - Port B expects
   * - M0
     - 0
     -
     - 0
     -
   * - M1, M3
     - 1
     - 0
     - 1
     -
   * - M2, M4
     - 0
     - 1
     - 0
     -
   * - M5
     - 1
     - 0
     -
     -
   * - M6
     - 1
     -
     - 0
     - 1
   * - M7
     - 0
     -
     - 1
     - 0
   * - M8
     - inverse of address bit 8
     - address bit 8
     - 1
     -
   * - M9
     - 0
     - 1
     -
     -

M0 to M7 take one cycle an operation and M8 and M9 one cycle an address, so
the test runs 16 times 512 cycles (8,192) without an idle cycle between
elements. With the controller's ten cycles of start and drain, ``bist_done``
rises at the 8,202nd rising edge of ``clk`` after the edge that first samples
``bist_start`` high, and the test ends within 8,224 cycles of the rising edge
of ``bist_start``. A start first sampled during the mode entry counts from the
fourth edge after the first edge that samples ``bist_mode`` high (Interface of
gusty_ceq, Memory test). A collar at each port that reads (16 on port A, 12 on
port B) compares the read data with the expected word, and ``bist_fail`` is
high if any collar found a mismatch.

Every test command net is driven by a register of the controller, and port
B's test data by one gate after its register. The nets drive these pins.

.. list-table::
   :header-rows: 1

   * - Net
     - Single-port macros (4)
     - Two-port macros (12)
   * - ``bist_en``
     - ``A_BIST_EN``
     - ``A_BIST_EN``, ``B_BIST_EN``
   * - ``bist_s_men``
     - ``A_BIST_MEN``
     -
   * - ``bist_a_men``
     -
     - ``A_BIST_MEN``
   * - ``bist_a_wen``
     - ``A_BIST_WEN``
     - ``A_BIST_WEN``
   * - ``bist_a_ren``
     - ``A_BIST_REN``
     - ``A_BIST_REN``
   * - ``bist_a_addr``
     - ``A_BIST_ADDR``
     - ``A_BIST_ADDR``
   * - ``bist_a_din``
     - ``A_BIST_DIN``
     - ``A_BIST_DIN``
   * - ``bist_b_men``
     -
     - ``B_BIST_MEN``
   * - ``bist_b_wen``
     -
     - ``B_BIST_WEN``
   * - ``bist_b_ren``
     -
     - ``B_BIST_REN``
   * - ``bist_b_addr``
     -
     - ``B_BIST_ADDR``
   * - ``bist_b_din``
     -
     - ``B_BIST_DIN``

The memory enables reach the macros through the wrappers' gate that holds
them low while ``scan_en`` is high. ``bist_s_men`` is high in every operation
of M0 to M5, ``bist_a_men`` only for the two-port macros' port-A operations
and ``bist_b_men`` for their port-B operations. The single-port macros have an
enable of their own because they share the port-A address, write enable and
data nets: with one enable, a write of the single-port test would also write
port A of every two-port macro in the cycle in which port B writes the same
address, and port A's correct word would hide a port-B write fault. The
controller holds ``bist_b_din`` low while ``scan_en`` is high, because each of
the 384 ``B_BIST_DIN`` pins draws power on every toggle whatever its enable.
When ``BIST_EN`` changes, ``MEN`` and ``BIST_MEN`` are low for one cycle
before and after.

While ``BIST_EN`` is high the macros take their test pins in place of the
functional ones, so the memory test never drives the nets from the lanes'
and the engine's registers to the functional macro inputs. Those nets are
observed in scan capture by the test points below.

Test points
-----------

Every functional input pin of the 16 macros that is not tied is observed in
scan capture. In each memory wrapper, exclusive-or groups of the pins' nets
feed a bank of observe flip-flops (``observe``), which the scan chains
load and unload like any other register. A stuck net anywhere between a
source register and a macro pin then changes the captured bit of its group.

.. list-table::
   :header-rows: 1

   * - Observe bit
     - Two-port wrapper (8 bits)
     - Single-port wrapper (7 bits)
   * - 0 to 3
     - ``B_DIN`` bits 8k to 8k+7 for bit k
     - ``A_DIN`` bits 8k to 8k+7 for bit k
   * - 4
     - ``B_ADDR[8:0]`` and ``B_MEN``
     - ``A_ADDR[8:0]`` and ``A_MEN``
   * - 5
     - ``B_WEN``
     - ``A_WEN``
   * - 6
     - ``A_ADDR[8:0]`` and ``A_MEN``
     - ``A_REN``
   * - 7
     - ``A_REN``
     -

The 16 wrappers observe 824 pins (54 on each two-port macro, 44 on each
single-port macro) with 124 flip-flops and about 700 two-input exclusive-or
gates. The pins tied to a constant are not observed and cannot be tested:
``A_WEN``, ``A_DIN`` and ``B_REN`` of the two-port macros (34 pins each, 408
in all), and the delay and mask pins of every macro.

Two pins whose nets share a net of the cone must never go an even number
into one group, or a fault on the shared net flips both inputs and cancels.
The memory enable and the write or read enable of one port come from the
same register (``A_MEN`` and ``A_REN`` both follow ``app_read`` or
``acc_read``, ``B_MEN`` and ``B_WEN`` follow ``app_we`` or ``acc_write``),
so each enable pair is split over two groups. The accumulators of a lane
share their port-A address, port-A enables, port-B address and port-B
enables, and each wrapper observes its own pins, so these shared nets reach
two groups of two wrappers. The bits of one address or data bus come from
separate registers.

The observe bank's clock comes through its own ``ceq_clock_gate``, enabled by
the memory test's ``bist_en`` and test-enabled by ``test_mode``, so it runs in
shift, capture and the memory test and draws no clock power in function. The
bank's outputs reach the scan inputs of its chain neighbours, and a clock
held off in every functional mode would leave those inputs without a timed
path in the func and bist timing modes. In the memory test the bank takes its
groups as in capture, and its value is of no use there. The bank has no reset. Its bits
join the ``clk`` scan chains (0 to 6) by placement. In function the groups
switch with the macro inputs, which the power breakdown reports as the
observe logic's share.

A test point must sit at the macro pin's end of its net, after every buffer,
inverter and hold delay cell, or the cells beyond it are hidden again. The
layout's hold repair puts delay cells only in front of the load under its
margin, which is the macro pin (about 1 ns of hold at slow) and never the
test point. The layout therefore connects each test point's input to the net
on its macro pin after every hold repair: at the end of the clock tree stage,
after the repairs at global route, and after the last repairs on the routed
database. Where the buffer chain between the test point's old net and the
pin's net inverts, an inverter is placed in the test point's own branch, so
that the logic stays that of the RTL. A test point adds one gate input to
the pin's net and no cell to the functional path.

The cone count (``make check-cones``) lists the nets and cells that reach
nothing but functional macro inputs, by pin class and macro kind, on the
netlists after the clock tree, after routing and at the end. It must read
none but the ties.

.. list-table::
   :header-rows: 1

   * - Pins
     - Release 2.1 (release 2.0's final netlist), hidden cells
     - Release 3.0
   * - Two-port port B (``B_DIN``, ``B_ADDR``, ``B_WEN``, ``B_MEN``)
     - 875 cells and their nets (863 buffers, inverters and delay cells, 12 enable gates)
     - 0
   * - Two-port port A (``A_ADDR``, ``A_MEN``, ``A_REN``)
     - 249 (229 buffers, inverters and delay cells, 20 gates)
     - 0
   * - Single-port (``A_DIN``, ``A_ADDR``, ``A_WEN``, ``A_REN``, ``A_MEN``)
     - 203 (199 and 4)
     - 0
   * - Ties (``A_WEN``, ``A_DIN``, ``B_REN`` of the two-port macros)
     - 408
     - 408

The scan capture check (``make check-scan-capture``) shows on the final
netlist that the test points work. It finds its fault sites afresh in each
netlist from the macro pin, its source register and the nets between them,
plants stuck-at 0 and stuck-at 1 on at least one net of each pin class of
each macro kind, on every net that two test points of one group share, and
on a random sample of the rest, and runs scan load, one capture and unload
with random patterns in the netlist simulation, from the scan description.
A fault is caught when a scan output differs from the fault-free run, and
every planted fault must be caught.

Floorplan
---------

Utilization counts standard cells (scan flip-flops included, fill, decap and
spare cells excluded) and macros over the core area, as the placer and the
sign-off count it. The starting value is 56% and the outline is 1.4 wide to 1
high. The macros take 2.127 mm2 (12 two-port macros of 150,650 um2 and four
single-port macros of 79,696 um2).

Macros block Metal1 to Metal4, and Metal5 runs horizontally, so no signal
crosses a macro row vertically. The floorplan follows the west-to-east data
flow in four horizontal macro rows, one per lane, each with the applied table
at the west end next to the input registers and the two accumulators to its
east. The rows alternate their pin side so that two rows share one logic
channel: lanes 0 and 1 in the lower half, lanes 2 and 3 in the upper half,
with the central channel between them. The four tracked tables form a 2x2
block at the east end of the central channel, their pin rows facing each
other across an 80 um gap, so the engine's buses reach them horizontally.
East of the macro rows a strip of at least 450 um holds no macro beside any
lane row, so its whole width carries the vertical buses to lanes 0 and 3 and
the output bus to the east edge. The placer puts the engine in the central
channel next to the tracked tables. Fencing it into the east strip stretched
every engine-to-lane bus and overflowed the strip (runs, Placement study).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after scan swap
     - 634,886 um2
   * - Macros
     - 2,126,681 um2
   * - Core at 56%
     - 2641.0 x 1867.3 um (4.932 mm2)
   * - Die
     - 2681.3 x 1912.7 um
   * - West strip, input registers and aligner
     - 120 um
   * - East strip, free of macros beside the lane rows
     - at least 450 um
   * - Macro halo
     - 10 um

The core was solved from the scan-swapped netlist at 56% and 1.4 to 1, with
a 20 um margin rounded up to the site and row grid, and frozen with the RTL.
Since then the die and core are settings of the floorplan. The floorplan
prints the utilization that the netlist gives in them and stops when it
would exceed 56.5%. The plan's estimate of 5.14 mm2 assumed 0.75 mm2 of
cells.

Power grid
----------

Metal1 rails, vertical TopMetal1 straps of 10 um at a 75 um pitch per net
joined to the rails by via stacks, and horizontal Metal5 straps of 5 um at a
50 um pitch over the macros, crossing their Metal4 supply pins and rising to
TopMetal1. Metal5 stays off the standard-cell rows, because there it would
run parallel to the rails and block their via stacks. A sheet model of the feed at about 135 mA per rail gives about
14 mV of static drop, against 17 mV allowed (1.6% of 1.08 V at the workload's
power, which is 2% at 1.25 times the peak workload). Supply enters only at
three TopMetal1 pins per rail on the north edge and three on the south.
TopMetal2 belongs to the chip and is not used. The sign-off run measured 9.8 mV
(0.82%) at the workload's 134 mW (runs, First full pass).

Density fill
------------

The flow's GDS script adds fill squares on Activ, GatPoly, Metal1 to Metal5
and TopMetal1 wherever the drawn layout leaves room, with the kit's fill
spacing to every drawn shape. TopMetal2 gets no fill, because the chip draws
its own grid there. The density rules are the kit's own: the global minimum
and maximum of each layer, and the minimum and maximum coverage of every
800 x 800 um window on Activ and Metal1 to Metal5.

.. list-table::
   :header-rows: 1

   * - Layers
     - Global density
     - Any 800 x 800 um window
   * - Activ
     - 35% to 55%
     - 25% to 65%
   * - GatPoly
     - at least 15%
     -
   * - Metal1 to Metal5
     - 35% to 60%
     - 25% to 75%
   * - TopMetal1
     - 25% to 70%
     -

The sign-off run measures no density on this block, since the kit's deck
holds the whole layout to the global TopMetal2 minimum, which only the chip
can meet. ``make check-density`` therefore runs the kit's density deck on the
final filled GDS and fails on any marker of a rule other than TopMetal2's
(TM2.c and TM2.d), on a rule missing from its output, on an output line that
it does not understand, and when the deck does not run to its end. It also
measures every layer's global and window density itself and prints both
figures. The TopMetal2 rules are left to the chip.

Fill goes into the GDS alone, so the routed database that the timing runs read
has none. ``make fill-timing`` inserts the same fill squares into a copy of
the routed layout, extracts it, and times every mode at the slow and fast
corners with the fill held at ground, which is the upper bound of its
coupling. It reads the 133 MHz grade's constraints and fails when the worst
setup slack at slow falls under +0.000 ns or the worst hold slack at fast
under +0.086 ns with the fill. The run records give the slacks before and
after.

The fill is kept away from the wires of the nets with little setup margin, by
2.6 um on each wire's own layer and by 1.0 um around its outline on the metal
layers directly above and below. A net is kept clear when its worst setup path
at slow in functional mode has less than 0.75 ns of slack at 7.5 ns on the
final layout's parasitics, before fill. Grounded fill took up to 0.57 ns from
a path through the long lane-to-engine hand-over nets, so a path that is not
kept clear still has more than +0.18 ns of setup slack with the fill. On a
wire's own layer the distance lies beyond the widest spacing of the extraction
rules' patterns (2.52 um), where a neighbour no longer adds capacitance. The
list of nets is written after the final layout stage, and the GDS is drawn
again whenever the list changes.

Size
----

The plan's estimates against the first synthesis (commit 44e47d4). The units
marked alone were synthesized on their own, and the four lanes, the aligner
and the top are the remainder of the whole count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimated instances
     - Synthesized
   * - Lanes (4), aligner with noise queue, top
     - 18,600
     - about 15,600
   * - Engine
     - 6,500
     - 14,005 (alone)
   * - Ring node and configuration crossing
     - 1,500
     - 2,420 (alone)
   * - Memory test controller and 28 collars
     - 3,500
     - about 1,640 (alone)
   * - Total in the synthesized netlist
     - about 30,100
     - 33,670 (32,672 without buffers and ties)
   * - Added in layout (trees, hold cells, ties, repeaters, spare cells)
     - about 7,000
     -

The engine is twice its estimate because each entry needs sixteen wide
products, which take six 16x16 multipliers and two squarers shared over the
two-cycle slot, and the library has no full-adder cell. The crossing holds
two copies of the 203-bit configuration, one on each side of the handshake.
The choice between 4 and 3 lanes is in the run records.

Verification figures
--------------------

The testbench prints three figures that the specification's targets bind.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Target
   * - ``throughput_msps``
     - Output samples per microsecond over the workload run's sustained part, at the bench's clock period
     - at least 480 at 8.333 ns, at least 533.3 at 7.5 ns
   * - ``lane_latency_cycles``
     - Cycles from a beat's presentation at the input to its presentation at the output, printed as the largest and the smallest seen in every run that carries samples
     - 7, with no spread
   * - ``refresh_cycles``
     - At full rate with ``m = 0``, the cycles from the first beat that uses a coefficient rewritten in a sweep to the first beat that uses the last coefficient rewritten in that sweep, plus one
     - at most 3,072

The workload run is the peak-power case: a calibration integration at full
rate on full-scale noise with ``m = 0``, so that the engine works without a
pause.

Three-lane variant
------------------

With ``LANES = 3`` the ports keep their widths. The channelizer sends three
beats in every four cycles. The three beats of a channel arrive in consecutive
cycles, and at least one cycle with ``tvalid`` low follows each channel. The
aligner regroups the 12 samples of a channel into four groups of three (paths
``3g + k``, ``g = 0`` to 3), and the output regroups them into beats of four.
Every beat comes out 8 cycles after it was presented, one more than with 4
lanes, because a group takes samples from two input beats. A frame takes 512
cycles and uses all 512 addresses (``c = a / 4``, ``g = a mod 4``). The sweep
is 6 frames with the phase ``3 * (a mod 2) + k`` and ``R_F = 6 * 256``, so
normalization stays a shift and the engine still receives one correlation
every two cycles.

An early frame start inside a channel ends that channel. With at least one
idle cycle between the cut beat and the frame start, the samples that the
cut channel left over go to their lanes as a partial group in the first idle
cycle, and every beat of the channel comes out 8 cycles after it was
presented. A beat that is followed directly, in the next cycle, by the early
frame start is not output, because no lane has a free cycle for its remaining
samples at that rate. Nor is a channel's third beat that a frame start
follows directly, since the channel lacks its idle cycle. The earlier beats of
the channel and every beat of the new frame still come out after 8 cycles.
