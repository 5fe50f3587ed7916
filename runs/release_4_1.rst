Release 4.1
===========

Release 4.1 mends five function defects of release 4.0 and times two test
port relations that it left untimed, in one new layout from synthesis at
release 4.0's outline, pins, floorplan, grid and clock tree. Everything else
is release 4.0's, cycle for cycle at every port. This record covers each
defect, the trials of the loop rule, the new tests and the release run. The
timing of ``scan_en`` and of the memory test status has its own record (runs,
Timing of scan_en and of the memory test status).

Defects and mends
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Defect
     - Release 4.0
     - Release 4.1
   * - Loop update away from lock
     - The shift ``E + mu - 16`` took ``E`` from the current ``T``. After the pass's ``T = 1.0``, a cable locking at ``|T|`` 0.315 with ``mu = 2`` saw the error factor at -0.76 and -1.32 in turn, and every coefficient alternated between about (6799, 773) and (3739, 1232), 24 to 26% off ``R_F``, for ever.
     - The shift is also at least ``G - 10``, with ``G`` from ``|w|^2 <= 3 * 2^(G - 1)``, so the factor stays between -1/2 and 1 and the error shrinks at every update. The floor turns the old coefficient by 90 degrees instead of writing 0.5j.
   * - Memory test start one edge after the mode
     - A start first sampled one edge after the edge that entered the mode was lost, and ``bist_done`` never rose.
     - The entry edge takes ``start_last && bist_start``, so the start is acted on at the fourth edge of the entry and ``bist_done`` rises 8,202 edges later.
   * - Two ``COMMAND.clear`` writes close together
     - The ring node flipped a toggle on each write and the core cleared when its copy changed, so two writes inside one copy period cancelled (5 of 40 tries at 160 to 320 ns).
     - The node holds a clear request until a transfer load has taken it, and every copy that carries it clears.
   * - Three lanes, early frame start inside a channel
     - The cut channel's partial groups were never issued, and a frame start straight after a third beat delayed the new frame to latency 9.
     - With an idle cycle after the cut beat, its remainder goes out as a partial group in that cycle. A beat directly followed by the frame start has no lane cycle left and is not output, and the new frame keeps latency 8.
   * - Three lanes, noise error and the queued group
     - A noise error in the cycle of a channel's third beat did not stop the window end of group 3, which waits a cycle in the group queue; one in the idle cycle after it stopped that group through the lane's cancel.
     - A group issued after its beat's cycle takes its own beat's cancel at issue and is kept from the lane's cancel.

The loop rule
-------------

The first form of the second bound took ``G`` from ``|w|^2 <= 2^G``. It
kept the factor between 0 and 1, but with 4 lanes ``R_F`` is exactly
``2^11``, so any ``|w|`` above ``R_F`` gave ``G = 23`` and the error only
halved at each update from above lock where release 4.0 lands deadbeat. The
bench's ``loop_gain`` run, from ``T = 1.0`` to ``|T|`` 0.45 at ``mu = 2``,
failed on it:

::

    BENCH ERROR at 192313.140 ns: loop_gain: |T| swung back above the target after update 2
    BENCH ERROR at 269110.068 ns: loop_gain: |T| still 267.7 LSB from the target

With the threshold at ``3 * 2^(G - 1)`` the rule near lock is release 4.0's
up to ``|w| = 1.22 R_F``, and the same coefficient goes 16384, 5308, 6381,
7129, 7367, 7383 against the target 7384: one step past the target, then no
swing back, as the run requires. Every bench run then passes, the loop runs
included, with the reference and the expected data regenerated from the
model.

A trial layout of the first form at 7.5 ns gave the final timing of release
4.0 within 0.2 ps, and the shift register ``s5_shift`` at +0.22 ns before
derates. The maximum of the two bounds therefore moved from the error
product's cycle into the first cycle of the step slot, from registered
bounds.

A floor value of 0.5j traps a coefficient whose path to lock crosses the
floor again from there. After a delay write of half a turn on a locked
coefficient, 148 to 2,491 of 21,760 to 24,192 cables (64 phases, ``mu`` 1 to
6) stayed more than 1% off ``R_F`` with the 0.5j floor and none with the
turned coefficient (``mu`` up to 5; at 6 the dead band).

Tests
-----

Each defect has a run that fails on release 4.0's RTL and passes on release
4.1's:

.. list-table::
   :header-rows: 1

   * - Defect
     - Run
     - On release 4.0
   * - Loop update
     - ``loop_settle`` (in ``loop_gain,loop_settle``), 40 sweeps of the cable at ``|T|`` 0.315
     - "1536 of 1536 coefficients outside ``|T|`` 0.310 to 0.320 ... at T (6793,768)"
   * - Memory test start
     - ``bist_entry`` (in ``reset_core,bist_entry +seed=5``), starts first sampled at M + 1 to M + 5
     - "start first sampled at M + 1, no bist_done within 8244 cycles"
   * - Two clears
     - ``clear_twice`` (in ``framing,clear_twice +seed=3``), 80 tries over spacings and clock phases
     - "writes 160 ns apart ... STATUS 0x0022"; 10 of 80 tries at 8.333 ns, 6 at 7.5 ns
   * - Three lanes, cut channel
     - ``lanes3_cut`` (``make bench-lanes3``)
     - 519 errors: the cut beat missing with an idle cycle, the new frame a cycle late after a third beat
   * - Three lanes, queued group
     - ``lanes3_noise`` (``make bench-lanes3``), the error in the beat's cycle and in the idle cycle after it
     - 6 errors, paths 9 to 11

The model's tests sweep the loop from ``T = 1.0`` over the stated ranges of
``mu`` and locked ``|T|`` at 16 cable phases and every step of 0.005, with 4
and 3 lanes, and from random coefficients and half-turn delay writes.

First release run
-----------------

One ``make signoff THREADS=4 SIGNOFF_THREADS=6`` in a fresh clone of commit
422718e with an empty build folder built the layout to the filled GDS and
every view, then stopped at the model's tests, two of which still followed
the first form of the loop rule. The clone was moved to commit 0b4874d,
whose changes since 422718e touch the model's tests, the documents and two
messages of the bench's ``loop_gain`` run, and ``make signoff`` ran again in
the same build folder, where every layout stage was up to date by the
content of its inputs. The first call took 38 minutes and the second 1 hour
46 minutes:

::

    SIGNOFF PASS gusty_ceq: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS gusty_ceq_133: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks missed: check-scan-capture-bad
    check-views
    FAIL make signoff: see the failures above

``check-scan-capture-bad`` stopped before its simulations, because its two
bad cases wrote their scan descriptions without the final layout's enable
timing, which the description now needs. With the option given (commit
0be3d2c) it ran again on the release build: the netlist with the test
points cut misses 46 of 56 faults, and the netlist with one test point
moved onto a net that its group already observes misses 10 of 62, so both
fail as they must.
``check-views`` finds one port of the hand-off models outside its allowance:

::

    FAIL views: s_axis_noise_tvalid: the fast model's hold slack is 0.158 ns, the sign-off's 0.153 ns, 5 ps optimistic, 5 ps allowed

The difference is 5.2 ps against 5.0 ps, and every other port lies within
the allowance. The item stood in the pending list until its cause was found
(below).

Port buffers and the fast model
-------------------------------

In the first release run's layout the buffer of ``s_axis_noise_tvalid``
(``input12424``) stood 456 um from its pin, where the placement had put it
20 um away. The repair after the clock tree moves cells off the supply rails
that sag most. It moved 43 cells in that stage, and after it 43 port
buffers stood over 50 um from their pins, where none had before: those of
the three noise inputs ``s_axis_noise_tdata[15]``, ``_tuser`` and
``_tvalid`` 450 to 459 um away, and 40 output buffers 70 to 249 um away. The west edge at mid-height lies farthest from the supply pins on the
north and south edges. The port's net then carried 38.7 fF of wire, and the
model gives the parent that as a lumped load at the pin (48.0 fF with the
buffer's input). The parent's driver of the sign-off (``sg13g2_buf_4``)
therefore drives the whole load in the model, where the wire's resistance
shields part of it in the layout, and the model read the input's data later
and its hold slack better.

The port buffers now keep their placed spots from the clock tree stage on
(``flow/scenes.tcl`` marks them firm beside ``dont_touch``). In the release
run below, the repair after the tree moved 62 other cells, the farthest port
buffer stands 47.4 um from its pin (``scan_in[3]``), and the noise inputs'
hold slack rose by about 0.3 ns, since their long wires now follow the
buffers:

.. list-table::
   :header-rows: 1

   * - Fast hold slack (ns), sign-off / model
     - First release run (0b4874d)
     - Release run (dc51b3f)
   * - ``s_axis_noise_tvalid``
     - +0.1529 / +0.1582, 5.2 ps optimistic
     - +0.4608 / +0.4606, 0.2 ps pessimistic
   * - ``s_axis_noise_tdata[15]``
     - +0.1679 / +0.1702, 2.4 ps optimistic
     - +0.4640 / +0.4480, 16.0 ps pessimistic
   * - Every port, model minus sign-off, inputs / outputs
     - -178.6 to +5.2 ps / -1.0 to +1.7 ps
     - -154.7 to -0.2 ps / -0.1 to +1.7 ps

Release run
-----------

One ``make signoff THREADS=4 SIGNOFF_THREADS=6`` in a fresh clone of commit
dc51b3f, with an empty build folder, built the layout from synthesis to the
filled GDS and every view, ran both sign-offs and every own check, and
passed, in 2 hours 50 minutes:

::

    SIGNOFF PASS gusty_ceq: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS gusty_ceq_133: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks missed:
    PASS make signoff: both sign-off runs, and every own check or its pending row

The views check read the fast model within the allowance at every port, and
the pending list is empty. The scan capture check's bad cases failed as they
must (cut netlist 46 of 56 faults missed, the moved test point 10 of 62).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0
     - First release run (0b4874d)
     - Release run (dc51b3f)
   * - Setup at slow, 7.5 ns / 8.333 ns (ns)
     - +0.1445 / +0.9775
     - +0.1414 / +0.9744
     - +0.1399 / +0.9729
   * - Hold at fast / slow (ns)
     - +0.1132 / +0.2779
     - +0.1125 / +0.2700
     - +0.1113 / +0.2779
   * - Setup in scan shift at slow (ns)
     - +12.166 (``scan_en`` untimed)
     - +9.867 (the ``scan_en`` bound)
     - +9.850 (the ``scan_en`` bound)
   * - ``bist_done`` behind ``bist_fail`` at the pins, worst (ns)
     - not checked
     - +0.648 (fast)
     - +0.594 (fast)
   * - Power at the peak window, 133.33 / 120 MHz (mW)
     - 165.82 / 149.27
     - 163.73 / 147.40
     - 163.86 / 147.52
   * - Memory test 133.33 / 120 MHz, scan shift (mW)
     - 74.85 / 67.39, 21.60
     - 73.37 / 66.06, 21.03
     - 73.36 / 66.06, 21.09
   * - Hold buffers, clock tree buffers
     - 2,410, 1,361
     - 2,130, 1,325
     - 2,618, 1,325
   * - IR drop, 133.33 / 120 MHz
     - 1.02% / 0.92%
     - 1.01% / 0.91%
     - 1.02% / 0.92%
   * - Macro clock pin slew, worst (ps)
     - 46.3
     - 48.6
     - 49.5
   * - Capture edge after the last shift edge on ``clk``, slow / fast (ns)
     - 29.844 / 23.936 (measured afterwards)
     - 28.471 / 23.687
     - 28.451 / 23.524
   * - Cell area (um2), utilization after the clock tree
     - 806,520, 59.5%
     - 803,772, 59.4%
     - 811,365, 59.8%

The first release run's power fell by about 2 mW at both clocks against
release 4.0, most of it in the hold buffers, which its repairs needed fewer
of. The new loop logic adds a compare chain and 26 flip-flops to the engine.
The release run's layout needed 488 more hold buffers than the first run's
(1,633 on data nets against 1,243, 0.2 mW), and its worst macro clock pin
slew came 0.5 ps from the 50 ps bound.

Mode exit with no test
----------------------

The memory-test run (``ring,bist``) also raises ``bist_mode`` for 1 to 6 and
40 cycles without a start, so that the mode falls in every step of the entry
and while the controller waits for a start. After each fall it sends traffic
and holds the first accepted beat to the 519th edge after the first edge that
samples ``bist_mode`` low (Interface of gusty_ceq, Memory test). The faults
check plants two faults of the controller at that exit, the step count left
uncleared in the entry and in the wait, and the run fails on both.
``signoff run --only faults`` of each configuration on commit c19d51c, 278 s
each, gave at both grades the verdict line below, and these two items in its
report:

::

    PASS  faults       11 of 11 items passed, 278 s
    mbist_exit_from_entry_count_kept: caught by bench:run/test=ring,bist: BENCH FAIL: 362 errors
    mbist_exit_from_ready_count_kept: caught by bench:run/test=ring,bist: BENCH FAIL: 448 errors

``signoff run --only lock,design,bench,coverage,mutants`` of the 120 MHz
configuration on the same commit passed with the same figures as the release
run: 26 of 30 and 16 of 20 mutants caught, with the same eight survivors, and
coverage of 99.3% of lines and 98.8% of branches. The RTL and the layout are
the release run's. ``signoff run --only gatesim`` on the synthesized netlist
of the same commit passed every run, the memory-test run among them, from
three random starts and from all ones.

One ``make signoff THREADS=4 SIGNOFF_THREADS=6`` in a fresh clone of commit
a9a1a4e, with an empty build folder, then rebuilt the layout and ran both
sign-offs and every own check in 2 hours 24 minutes. Every figure recorded in
``runs/signoff.csv``, cell area and wire length among them, came out equal to
the release run's, and the gate simulation of the final netlist passed the
memory-test run with the rest:

::

    PASS  gatesim      24 of 24 items passed, 2138 s
    PASS  faults       11 of 11 items passed, 219 s
    SIGNOFF PASS gusty_ceq: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  gatesim      24 of 24 items passed, 2275 s
    PASS  faults       11 of 11 items passed, 222 s
    SIGNOFF PASS gusty_ceq_133: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks missed:
    PASS make signoff: both sign-off runs, and every own check or its pending row

