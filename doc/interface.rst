Interface of gusty_ceq
======================

gusty_ceq sits between the station channelizer and the beamformer. It takes
four complex samples per core clock cycle, multiplies each by the applied
coefficient of its path and channel, and passes the result on with a fixed
latency. Its configuration and status are reached over the station's register
ring. This document gives everything that can be seen at the ports and
registers. The arithmetic and the internal schedule are in the design
specification (Design specification of gusty_ceq).

Ports
-----

All ports are synchronous to ``clk`` unless the table says otherwise. Samples
are two's complement. In every complex field the real part is in the low half.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     -
     - Core clock, 120 MHz or 133.33 MHz by speed grade (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - Core reset, active low
   * - ``s_axis_sample_tdata``
     - in
     - 64
     - west
     - clk
     - Four 8+8 samples, lane ``k`` in bits ``16k+15:16k`` (real ``16k+7:16k``)
   * - ``s_axis_sample_tvalid``
     - in
     - 1
     - west
     - clk
     - Beat present
   * - ``s_axis_sample_tuser``
     - in
     - 1
     - west
     - clk
     - Frame start, set on beat 0 of a frame
   * - ``s_axis_noise_tdata``
     - in
     - 16
     - west
     - clk
     - One 8+8 noise reference sample, real in bits 7:0
   * - ``s_axis_noise_tvalid``
     - in
     - 1
     - west
     - clk
     - Noise sample present
   * - ``s_axis_noise_tuser``
     - in
     - 1
     - west
     - clk
     - Set on the noise sample of channel 0
   * - ``m_axis_eq_tdata``
     - out
     - 96
     - east
     - clk
     - Four 12+12 samples, lane ``k`` in bits ``24k+23:24k`` (real ``24k+11:24k``)
   * - ``m_axis_eq_tvalid``
     - out
     - 1
     - east
     - clk
     - Beat present
   * - ``m_axis_eq_tuser``
     - out
     - 1
     - east
     - clk
     - Frame start, on the output of beat 0
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - Ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - async
     - Ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - north
     - ring_clk
     - Ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - north
     - ring_clk
     - Ring byte present
   * - ``ring_out_data``
     - out
     - 8
     - north
     - ring_clk
     - Ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - north
     - ring_clk
     - Ring byte present
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - Scan test: reset synchronizers bypassed, clock gates open
   * - ``scan_en``
     - in
     - 1
     - south
     - clk
     - Scan shift enable; while high, no macro is read or written
   * - ``scan_in``
     - in
     - 8
     - south
     - clk
     - Scan chain inputs (chain 7 is the ``ring_clk`` chain)
   * - ``scan_out``
     - out
     - 8
     - south
     - clk
     - Scan chain outputs, read only in shift mode
   * - ``bist_mode``
     - in
     - 1
     - south
     - async
     - Memory test mode, a static level
   * - ``bist_start``
     - in
     - 1
     - south
     - async
     - Memory test start, acting on its rising edge, high and low for at least two ``clk`` cycles each
   * - ``bist_done``
     - out
     - 1
     - south
     - static
     - Memory test finished
   * - ``bist_fail``
     - out
     - 1
     - south
     - static
     - Memory test found a fault, settled at its pin when ``bist_done`` rises and valid while it is set

The sample and noise inputs have no ``tready``. The block never stalls them.
The output has no ``tready`` either, and the beamformer must take every beat.

Sample stream
-------------

A frame is 384 beats. Beat ``b`` carries channel ``c = b / 3`` of the paths
``4g + k`` with ``g = b mod 3`` and ``k`` the lane (0 to 3). The frame start
(``tuser``) is set on beat 0. With 4 lanes, beats may be separated by any
number of cycles with ``tvalid`` low, within and between frames. The 3-lane
variant needs a stricter spacing (Design specification of gusty_ceq,
Three-lane variant).

Every accepted beat of a locked frame comes out exactly 7 cycles (8 with 3
lanes) after it was presented: a beat with ``tvalid`` set in cycle ``n``
appears on the output with ``m_axis_eq_tvalid`` set in cycle ``n + 7``, with
``tuser`` copied. While ``m_axis_eq_tvalid`` is low, ``m_axis_eq_tdata`` and
``m_axis_eq_tuser`` hold the values of the last beat that was output (zero
after reset).

Each output sample is the input sample multiplied by the applied coefficient
of its path and channel, rounded and saturated to 12+12 bits as the design
specification gives.

Framing
~~~~~~~

After reset, after the initialization pass and after a late or missing frame
start the block is unlocked. An unlocked block drops beats, with no output, until a beat
with ``tuser`` set arrives. That beat is beat 0 of a new frame and the block is
locked.

.. list-table::
   :header-rows: 1

   * - Event while locked
     - Outcome
   * - ``tuser`` on beat 0 (the beat after beat 383)
     - Normal frame start
   * - ``tuser`` on any other beat (early frame start)
     - Framing error. The beat is output and is beat 0 of a new frame. With 3 lanes, a beat that left its channel incomplete and is directly followed by this one is not output (Design specification of gusty_ceq, Three-lane variant).
   * - Beat after beat 383 without ``tuser`` (late or missing frame start)
     - Framing error. The beat is dropped and the block is unlocked.

A framing error sets the sticky bit ``STATUS.frame_error`` and clears all armed
bits (design specification, Armed bits).

Noise stream
~~~~~~~~~~~~

The noise reference carries one sample per channel, 128 per frame, channel 0
marked by ``tuser``. The block keeps an eight-entry queue of noise samples. A sample presented
while eight are waiting at the start of the cycle is lost, even if that
cycle's beat takes one. The ``tuser`` of a sample is checked when its beat uses
it, not when it arrives.
The noise sample of channel ``c`` must be presented no later than the cycle in
which beat ``3c`` of the same frame is presented, and no earlier than the
queue allows (at most eight samples waiting). Noise samples are taken only
while the sample stream is locked, and in the cycle of the beat that locks it.
After reset, after an unlock of the sample stream and after a noise error the
block discards noise samples until one with ``tuser`` set, keeps that one, and
uses the queue again from the next beat 0, which may be in the cycle of that
sample.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Queue empty when beat ``3c`` needs its noise sample (noise lagging or missing)
     - Noise error
   * - Noise sample with ``tuser`` taken for a channel other than 0, or without ``tuser`` for channel 0
     - Noise error
   * - Noise sample presented while eight are waiting (noise leading)
     - Noise error; the sample is lost
   * - Noise error
     - ``STATUS.noise_error`` set, all armed bits cleared, queue emptied, resynchronization as above. A noise sample presented in the cycle of the error is discarded, even with ``tuser`` set. Samples continue to be output.

Noise never changes the output samples. It only decides whether a correlation
window reaches the coefficient engine.

Register ring
-------------

The ring carries bytes with a valid bit on ``ring_clk``. Every byte that enters
the node leaves it one ``ring_clk`` cycle later, changed as below. A packet is
four bytes on consecutive cycles with ``ring_in_valid`` set. Packets may follow
each other without a gap. A cycle with ``ring_in_valid`` low ends any packet in
progress. A packet cut short is passed on as far as it came, with the changes
of the table, and writes nothing.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``{op[1:0], hop[5:0]}``
   * - 1
     - Register address
   * - 2
     - Data bits 15:8
   * - 3
     - Data bits 7:0

.. list-table::
   :header-rows: 1

   * - ``op``
     - ``hop``
     - Outcome at this node
   * - 01 (write)
     - not 0
     - Passed on with ``hop`` decreased by one
   * - 10 (read)
     - not 0
     - Passed on with ``hop`` decreased by one
   * - 01 (write)
     - 0
     - Register written with bytes 2 and 3 when byte 3 arrives. Passed on as a response: byte 0 becomes ``0xC0``, bytes 1 to 3 unchanged.
   * - 10 (read)
     - 0
     - Passed on as a response: byte 0 becomes ``0xC0``, byte 1 unchanged, bytes 2 and 3 replaced by the register's value in the cycle after byte 1 arrived
   * - 11 (response) or 00
     - any
     - Passed on unchanged

A read of an address that the map below does not list returns 0, and a write
to it changes nothing. Both still produce a response. While ``ring_rst_n`` is
low, and until its release has passed the node's reset synchronizer,
``ring_out_valid`` is low and incoming bytes are neither acted on nor passed
on. A packet already under way when the reset is released is ignored, and not
passed on, up to the next cycle with ``ring_in_valid`` low.

Registers
~~~~~~~~~

All registers are 16 bits wide and live in the ``ring_clk`` domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0xCE24
     - 0xCE, then version 2, then the lane count
   * - 0x01
     - ``LOOP``
     - RW
     - 0x0102
     - ``[3:0] mu`` loop-gain shift; ``[7:4] m`` integration exponent; ``[8] hold``; other bits read 0
   * - 0x02
     - ``COMMAND``
     - WO
     - 0x0000
     - ``[0] clear``: writing 1 clears the sticky status bits; reads return 0
   * - 0x03
     - ``STATUS``
     - RO
     - 0x0000
     - ``[0] init_busy``, ``[1] frame_error``, ``[2] noise_error``, ``[3] queue_overflow``, ``[4] bist_mode``, ``[5] locked``; other bits 0
   * - 0x10 + p
     - ``DELAY[p]``
     - RW
     - 0x0000
     - Residual delay of path ``p`` (0 to 11), signed, as phase per channel in units of 2^-16 turn

A write of 14 or 15 to ``LOOP.m`` stores 13. The integration length is
``L = F * 2^m`` frames, where the sweep length ``F`` is 8 (6 with 3 lanes).
``LOOP.hold`` set keeps every tracked coefficient as it is, while the applied
coefficients still follow the delays.

``LOOP`` resets with ``hold`` set, so the loop stays held after power-up
until the control software has written the delays and then a ``LOOP`` value
with ``hold`` clear. Release 1.0 of the layout reads ``ID`` as 0xCE14 and
resets ``LOOP`` to 0x0002, with ``hold`` clear. Releases 1.1 and 2.0 give the
values in the table.

The ``STATUS`` bits come from the core clock domain through two-stage
synchronizers. An event at the ports shows in ``STATUS`` within 3 ``clk``
cycles plus 3 ``ring_clk`` cycles.
``STATUS.frame_error``, ``noise_error`` and ``queue_overflow`` are sticky until
cleared through ``COMMAND.clear`` or a core reset. ``queue_overflow`` reports a
correlation that found the engine's input queue full and was lost. It never
happens on a well-formed stream, and after framing errors it cannot happen
either (design specification, Coefficient engine).

When the configuration takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``LOOP`` and ``DELAY`` are copied to the core as one set and applied at a
sweep boundary, the start of a frame whose frame number is a multiple of
``F``. A write whose byte 3 is received at least 1 us before a sweep boundary
is applied at that boundary. A write received less than 1 us before one is
applied at that boundary or at the next; the order is free. ``COMMAND.clear``
acts on the core within 1 us, without waiting for a boundary. A clear received
less than 1 us before a ring reset may be lost.

At the boundary where the delays change, every applied coefficient is
rewritten as ``T * cis(theta)`` with the new delays during the following ``F``
frames, without a loop update, and the windows then start afresh. A change of
``LOOP.m`` clears the armed bits. A change of ``LOOP.mu`` or ``LOOP.hold``
takes effect for the windows that end at or after the boundary's beat 0.
Windows that ended earlier use the set of their last beat, even when they
reach the engine after the boundary.

Memory test
-----------

``bist_mode`` and ``bist_start`` are synchronized to ``clk`` in two stages.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``bist_mode`` rises
     - The functional path stops: input beats are dropped, the output stops and correlations in flight are discarded. Beats presented from the first rising edge of ``clk`` that samples ``bist_mode`` high on never come out, and of those presented in the 7 cycles before that edge the earlier ones may still come out. After one idle cycle the macros are under test control.
   * - ``bist_start`` rises while ``bist_mode`` is high and no test runs, after it was seen low with ``bist_mode`` high
     - ``bist_done`` and ``bist_fail`` go low and the memory test of all 16 macros starts (March C- through both ports of the two-port macros, then reads through port A during writes through port B, see Design specification of gusty_ceq, Memory test). It ends within 8,224 cycles with ``bist_done`` high and ``bist_fail`` high if any macro failed. A ``bist_start`` that rises just after a rising edge of ``clk`` is first sampled at the next edge, and ``bist_done`` rises at the 8,202nd rising edge after that one. A ``bist_start`` first sampled in the three edges after the first edge that samples ``bist_mode`` high is acted on as one first sampled at the fourth edge after it, provided that it is still high there, and ``bist_done`` then rises at the 8,202nd edge after that fourth edge.
   * - ``bist_start`` rises while a test runs, or while ``bist_mode`` is low
     - Ignored
   * - ``bist_mode`` falls
     - A running test is abandoned. ``bist_done`` and ``bist_fail`` go low. After one idle cycle the macros return to the function, the initialization pass runs, and the block resumes unlocked. The first beat that can be accepted is the one sampled at the 519th rising edge of ``clk`` after the first edge that samples ``bist_mode`` low, provided that the core holds a copy of the ring registers by then.
   * - ``bist_mode`` falls during a core reset
     - Never seen, because the reset holds its synchronizer cleared. If ``bist_mode`` is sampled low at the third rising edge of ``clk``, counting the first edge that samples ``rst_n`` high as the first, and stays low, the block leaves the reset as it does with ``bist_mode`` low: the memory test is not entered, ``bist_done`` and ``bist_fail`` stay low, the initialization pass runs once, and the first beat that can be accepted is the one sampled at the 515th rising edge after that first edge. A level still sampled high at the third edge is seen: the block enters the memory test mode as on a rise of ``bist_mode`` and leaves it as on a fall.

Scan
----

``test_mode`` is high in shift and capture and low in function and memory
test. The scan chains are stitched in layout and handed off as the scan
description among the views.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``scan_en`` high, ``test_mode`` high, ``clk`` at the shift period
     - Every chain shifts one bit a clock from ``scan_in`` to ``scan_out``. No macro is read or written.
   * - ``scan_en`` low, ``test_mode`` high, one ``clk`` edge (capture)
     - Every register takes its functional next state. Each memory wrapper's ``observe`` bank takes the exclusive-or of its groups of functional macro input pins (Design specification of gusty_ceq, Test points), so the captured bits show the nets that drive the macros.
   * - ``test_mode`` low
     - The ``observe`` banks hold, with their clock stopped, except while the memory test controls the macros (``bist_mode`` high), when they load on every edge and their value is of no use.

The capture edge must follow the last shift edge, and the next shift edge the
capture edge, by no less than the enable spacing that the scan description
gives for each clock (Integration notes, Scan description).

Resets
------

Both resets are asserted asynchronously and released through two-stage
synchronizers. ``test_mode`` bypasses the synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Core registers to their reset values, outputs low, sticky status cleared, memory test abandoned. ``STATUS`` reads 0 while ``rst_n`` is low, from at most 3 ``ring_clk`` cycles after it falls. After release the initialization pass writes ``T = A = 1.0`` to every entry (512 cycles) and the core fetches the ring registers. Beats are dropped until the pass ends (``STATUS.init_busy``); the block then waits unlocked for a frame start. With the ring registers copied during the pass, the first beat that can be accepted is the one sampled at the 515th rising edge of ``clk`` after the first edge that samples ``rst_n`` high. The core's own copy of ``LOOP`` is the ring's: with ``LOOP.hold`` set in the ring, no tracked coefficient changes after the pass until a ``LOOP`` write with ``hold`` clear has taken effect at a sweep boundary, and with it clear the loop resumes tracking once the phases are armed again after the pass.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Ring registers to their reset values and ``ring_out_valid`` low. The first byte that the node acts on after the release is the one sampled at the third rising edge of ``ring_clk`` that samples ``ring_rst_n`` high. The core keeps running with its last set. The reset values, ``LOOP.hold`` set among them, are copied as a write received at the release of the reset would be, and take effect at the sweep boundary that such a write reaches. Windows that end before that boundary still update the tracked coefficients.
   * - Both
     - the longer of the two
     - As each alone. The core's initialization pass ends only once it holds a copy of the ring registers, so the loop is held from the end of the pass until a ``LOOP`` write with ``hold`` clear has taken effect at a sweep boundary.

No port accepts a transfer while the logic behind it is in reset: sample and
noise beats are dropped from the assertion of ``rst_n`` until the
initialization pass has ended, and ring bytes are ignored from the assertion
of ``ring_rst_n`` until its release has passed the synchronizer.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Engine writes an applied coefficient in the cycle in which the lane reads the same entry
     - The lane uses the new coefficient.
   * - A beat of an entry arrives while the engine's update of that entry is still under way (only after an early frame start or a gap shorter than the engine's latency)
     - The beat uses the old or the new coefficient; the order is free. A beat presented 96 cycles or more after the beat that handed the entry over always uses the new one.
   * - Accumulator read of an entry while its previous write is pending (only after an early frame start)
     - The sum may be wrong. The framing error has cleared the armed bits, so no such sum reaches a coefficient.
   * - Two correlations handed over in consecutive cycles (sweep wrap, or early frame start)
     - Both are queued and both update their coefficients.
   * - Register write during a sweep
     - Applied at a sweep boundary, as above
   * - Change of ``LOOP.m``
     - Armed bits cleared at the boundary; each window restarts whole
   * - Ring reset during a configuration copy to the core
     - The core keeps either the old set or the reset values, never a mix
   * - ``bist_mode`` rises during traffic
     - As in Memory test. No beat presented from the first edge that samples ``bist_mode`` high on comes out, and of those presented in the 7 cycles before it the earlier ones may still come out.
