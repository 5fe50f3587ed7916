Power recovery, release 2.0
===========================

Release 2.0 is a new layout from synthesis of release 1.1's function, with
register banks that load rarely behind clock gates, the spare flip-flops
behind gates that stay closed, and the layout stages after placement timed
on each corner's own parasitics. It keeps the outline, pins, floorplan, grid,
scan plan, spares, decap and fill of release 1.0. The release run is one
``make signoff THREADS=4`` from a clean checkout of 744eb63 in a new,
empty build folder (runs, table, Release 2.0), which took 85 minutes and ended

::

   SIGNOFF PASS gusty_ceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL stage timing: bist_fast setup +2.8839 ns in the stage, +2.9279 ns at sign-off (-0.0440 ns)
   FAIL stage timing: capture_fast setup +2.8839 ns in the stage, +2.9279 ns at sign-off (-0.0440 ns)
   FAIL stage timing: func_fast setup +2.8839 ns in the stage, +2.9279 ns at sign-off (-0.0440 ns)
   FAIL make signoff: see the failures above

Every other own check passed and failed on its bad case. The one miss is the
final stage's worst setup at the fast corner, where the worst path is an
output port (Timing, below).

Power
-----

The sign-off's power at the workload fell from 134.92 mW (release 1.1) to
126.53 mW, against the goal of 127.0 mW.

.. list-table::
   :header-rows: 1

   * - Sign-off power at the workload (mW)
     - Release 1.1
     - Release 2.0
   * - Total
     - 134.92
     - 126.53
   * - Macros
     - 71.33
     - 71.33
   * - Sequential
     - 33.23
     - 26.38
   * - Clock network
     - 12.88
     - 10.68
   * - Combinational
     - 17.48
     - 18.14
   * - Leakage
     - 0.09
     - 0.09

``make power-breakdown`` gives the project's own figures by class and unit.
It simulates the locked testbench's ``workload`` run on the final netlist and
takes the activity of the 12,288 cycles from the first to the last output
beat, which is the full-rate stretch of the run. Its total is higher than the
sign-off's (143.7 mW for release 1.1), mostly in the macros (87.9 mW against
71.3 mW). The sign-off takes its activity from the whole run on the RTL, and
the difference was not traced further, so the breakdown serves to compare the
two layouts class by class and only the sign-off figure counts.

.. list-table::
   :header-rows: 1

   * - Class (own breakdown)
     - Release 1.1 cells
     - Release 1.1 (mW)
     - Release 2.0 cells
     - Release 2.0 (mW)
   * - Macros
     - 16
     - 87.88
     - 16
     - 87.87
   * - Flip-flops (spares apart)
     - 5,780
     - 23.21
     - 5,797
     - 20.52
   * - Clock gates
     - 6
     - 0.03
     - 44
     - 0.08
   * - Clock tree buffers
     - 1,227
     - 13.13
     - 1,337
     - 10.80
   * - Repair buffers
     - 6,376
     - 6.10
     - 6,106
     - 6.22
   * - Hold buffers
     - 1,431
     - 0.76
     - 1,812
     - 0.95
   * - Other buffers and inverters
     - 2,885
     - 1.91
     - 2,530
     - 1.98
   * - Other logic
     - 23,842
     - 9.88
     - 23,058
     - 10.18
   * - Spare, tie, fill and decap cells
     - 172,671
     - 0.83
     - 171,624
     - 0.13
   * - Total
     - 214,234
     - 143.73
     - 212,324
     - 138.72

.. list-table::
   :header-rows: 1

   * - Unit (own breakdown)
     - Release 1.1 (mW)
     - Flip-flops
     - Release 2.0 (mW)
     - Flip-flops
   * - Each lane (mean of four)
     - 26.03
     - 746
     - 25.71
     - 750
   * - ``u_engine``
     - 3.73
     - 1,520
     - 3.62
     - 1,521
   * - ``u_aligner``
     - 1.63
     - 443
     - 1.03
     - 443
   * - ``u_config_cdc``
     - 0.69
     - 429
     - 0.09
     - 429
   * - ``u_ring_node``
     - 0.13
     - 241
     - 0.01
     - 241
   * - ``u_mbist``
     - 0.01
     - 47
     - 0.01
     - 47
   * - Spare cells
     - 0.75
     - 276
     - 0.04
     - 276
   * - Clock tree
     - 13.13
     - 0
     - 10.80
     - 0

Clock gating
------------

Of the 5,797 functional flip-flops 2,888 are clocked through a gate (49.8%),
against 1,447 of 5,780 (25.0%) in release 1.1. With the 276 spare flip-flops,
which are all behind their closed gates, 3,164 of 6,073 (52.1%) are gated, against
23.9%. Open shares over the workload window (``make power-breakdown``):

.. list-table::
   :header-rows: 1

   * - Gates
     - Flip-flops each
     - Open share
   * - ``u_output_clock_gate``
     - 97
     - 99.99%
   * - ``u_engine.u_gate_a``, ``u_gate_b`` (pipeline)
     - 198, 703
     - 49.99%
   * - ``u_engine.u_gate_tail``
     - 45
     - 18.75%
   * - tracked read data, 4 gates
     - 32
     - 12.5%
   * - ``u_config_cdc.u_gate_cfg``, ``u_gate_transfer``
     - 203, 203
     - 3.47% (of ``clk`` and ``ring_clk`` edges)
   * - ``u_aligner.u_gate_frame``, ``u_gate_boundary``
     - 32, 202
     - 0.25%, 0.02%
   * - port-B read data (12), engine slots (2), ``u_gate_init``, memory test, ring node (16), spare (24)
     - 6 to 201
     - 0

The newly gated banks saved most in the configuration crossing (0.69 to 0.09
mW), the aligner (1.63 to 1.03 mW), the lanes' read data registers and the
spare flip-flops (0.75 to 0.04 mW). The clock tree's own power fell from 13.13
to 10.80 mW, since the branches behind closed gates stand still.

Clock tree
----------

Design specification, Clock tree, gives the tree of both releases. The tree
of ``clk`` has 41 buffers more than release 1.1's, and ``ring_clk``'s 69 more,
because every gate gets a branch of its own. Most of the new buffers sit
behind gates that stay closed at the workload, so the clock tree's power
still fell. The tree builder's choices were measured on the clock tree stage
of one placement, with the spare gates as the only change:

.. list-table::
   :header-rows: 1

   * - Spare flip-flops' clock
     - Buffers of ``clk``
     - Leaf buffers
     - Latency at the stage (ps)
   * - On the free tree (release 1.1's scheme)
     - 1,015
     - 812
     - 1,782 to 2,059
   * - A gate in each of the 138 groups
     - 1,549
     - 1,320
     - 1,818 to 2,096
   * - A gate in each of 12 regions (4 by 3)
     - 1,096
     - 796
     - 2,279 to 2,545
   * - A gate in each of 24 regions (6 by 4), kept
     - 1,046
     - 811
     - 1,736 to 2,026
   * - A gate in each of 48 regions (8 by 6)
     - 1,194
     - 960
     - 1,675 to 1,976

With a gate per group the builder formed many leaf clusters of two to four
sinks (691 leaves of four). With 12 regions each gate's branch spans about
660 by 620 um and is deep, and the builder delayed the whole tree by about
0.5 ns to balance it.

Repair and hold buffers
-----------------------

The repair buffers that carry static nets draw nothing at the workload. The
design repairs now run with ``scan_en`` and ``test_mode`` free, so the
``scan_en`` tree has 1,111 buffers where it had 1,064, all static. The hold
buffers grew from 1,431 to 1,812 (0.76 to 0.95 mW), the cost of timing the ECO
stage on corner parasitics (P2): it found 88 to 169 endpoints under the 0.1 ns
hold margin across the trials, mostly SRAM inputs. None was removed.

.. list-table::
   :header-rows: 1

   * - Driven net
     - Repair, release 1.1 (switching, static)
     - Repair, release 2.0
     - Hold, release 1.1
     - Hold, release 2.0
   * - ``scan_en`` tree
     - 1,064 (0, 1,064)
     - 1,111 (0, 1,111)
     - 0
     - 0
   * - Resets
     - 899 (0, 899)
     - 774 (0, 774)
     - 0
     - 0
   * - Data
     - 4,394 (3,348, 1,046), 6.10 mW
     - 4,170 (3,133, 1,037), 6.22 mW
     - 1,196 (1,020, 176), 0.72 mW
     - 1,266 (1,156, 110), 0.85 mW
   * - Other (scan data, ``test_mode``, ties)
     - 19
     - 51
     - 235, 0.05 mW
     - 546, 0.11 mW

By the router's names, the repair buffers serve setup (``rebuffer``), fanout
(``fanout``), slew (``load_slew``) and capacitance (``max_cap``).

Timing
------

.. list-table::
   :header-rows: 1

   * - Worst slack (sign-off)
     - Release 1.1
     - Release 2.0
   * - Setup, slow, func, bist and capture
     - +0.536 (``job_valid`` to ``queue_head[2]``)
     - +0.618
   * - Setup, slow, shift
     - +12.019
     - +11.899
   * - Hold, fast, every mode
     - +0.029 (``job_addr[2]`` to ``B_ADDR[2]``)
     - +0.099
   * - Hold, slow
     - +0.205
     - +0.216
   * - Setup with grounded fill, slow
     - +0.153
     - +0.280
   * - Hold with grounded fill, fast
     - +0.048
     - +0.096
   * - IR drop, VDD and VSS
     - 0.81%, 0.75%
     - 0.77%, 0.74%
   * - Memory test power, scan shift power (mW)
     - 79.6, 29.6
     - 74.4, 20.2

The final timing stage now reads the slow and fast files of the open
extractor per scene and frees the gates' test enables in shift and capture
(runs, Slack of the multi-mode layout sessions, gave the cause). Its worst
slack agrees with the sign-off's within 3.1 ps in 13 of the 16 figures (within
1 ps at slow in func, bist and capture and on hold at fast), where release
1.0's stages read up to 0.13 ns better on setup and 0.07 ns better on hold. At fast, setup, the worst path of func,
bist and capture is the output port ``m_axis_eq_tdata[35]``, and the stage
reads it 44 ps worse than sign-off (+2.884 against +2.928 ns), over the 10 ps
that ``make check-stage-timing`` allows. The port budgets count from a
reference register that the constraints' helper picks by its clock arrival
over the corners of the session, and the registers it picks differ by tens of
picoseconds in arrival. Sign-off's session of the fast corner picks
``g_lane[1].u_lane.job_sum_im[12]`` (+2.928 ns). A session of the fast corner
alone on the same layout picks ``g_lane[2].u_lane.x_s3[15]`` and reads
+2.850 ns, so a final stage of one corner a session, which was tried, does
not close the gap either. In the runs of 08676a0 and b14fb95 the worst fast
setup path lay inside the block and the check passed (4.2 and 4.0 ps). The
miss is in the pending list.

These runs decided the last settings:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow (ns)
     - Hold, fast (ns)
     - What it showed
   * - Layout trial, release 1.1's RTL, a spare gate in each group, design repairs under case analysis
     - +0.113
     - +0.096
     - The tree's mean arrival, the reference of the port budgets, rose to 2.21 ns while the aligner's input registers were clocked at 1.96 ns, so ``s_axis_noise_tdata[7]`` to the aligner read +0.113 ns. Sign-off read 3.2 ns of slew on the ``scan_en`` tree in every mode (``rebuffer4947/A``, limit 2.507 ns). The spare gates went to 24 regions and the design repairs now run with ``scan_en`` and ``test_mode`` free.
   * - Layout trial, ECO stage aiming at 0 ns of setup
     - +0.491
     - +0.095
     - The repair stops at 0 ns, and release 1.1's +0.536 ns was missed on a multiplier path of lane 0 (``x_s3[10]`` to ``xi_ai_s4[22]``, a ``nor2_1`` driving 64 fF). The ECO stage now aims at +0.6 ns.
   * - Layout trial, ECO stage aiming at +0.6 ns
     - +0.607
     - +0.095
     - Sign-off electrical failed: ``ring_in_data[0]`` met logic without a buffer. The repairs before detailed routing had taken out 983 buffers, the port's among them. Port buffers are now kept.
   * - Clean run of b14fb95
     - +0.633
     - +0.101
     - SIGNOFF PASS at 124.93 mW. Scan shift drew 32.0 mW against release 1.1's 29.6 mW (macros 13.5 against 11.5 mW), and the fast timing model read the outputs' hold 7 to 8 ps better than sign-off, over the views check's 5 ps. The clock pins had moved (``clk`` by 74 um, ``ring_clk`` by 162 um) and ``clkbuf_0_clk`` stood 600 um from its pin, so the chip's driver of ``clk`` saw the stub as a lumped load in the model (0.0309 ns against 0.0236 ns in the layout).
   * - Clean run of 08676a0, memory enables held off in shift
     - +0.607
     - +0.097
     - SIGNOFF PASS at 126.16 mW and every own check passed, with scan shift at 20.5 mW. Grounded fill took the lanes' buses to ``queue_head`` to +0.147 ns, under release 1.1's +0.153 ns, and the pins still stood elsewhere than in release 1.1.
   * - Release run of 744eb63, pins from release 1.0, root buffers at the pins
     - +0.618
     - +0.099
     - The release: SIGNOFF PASS at 126.53 mW, fill timing +0.280 ns, views within 1 ps at the outputs; the final stage's fast setup misses the 10 ps bound at an output port.
   * - Clean run of 8d058ef, ECO stage aiming at +0.75 ns
     - +0.720
     - +0.099
     - Started as a hedge on the fill timing while the run of 744eb63 went on. SIGNOFF PASS at 126.53 mW, fill timing +0.319 ns, and the same fast-corner miss of the stage timing check, with the slow setup 10.3 ps from sign-off as well. The run of 744eb63 already left +0.280 ns with the fill, so the margin went back to +0.6 ns (6d459aa).

Not covered
-----------

- A queue tail or port-B read data loaded one cycle late passes every run of
  both benches. The port-B read data is read only by the memory test, whose
  port-B pass reads zeros, and the queue tail's late load is hidden while
  the hand-over entry holds for another cycle. Their enables are the
  registered read condition and ``tail_due``, which no bench observes.
  A later trial (Runs, ECO 2) found the queue tail half of this wrong: two
  copies of the RTL with the tail loaded one cycle late (enable late, data
  late) fail 9 of the main bench's 12 runs. The clock-gating bench alone
  missed it, since none of its runs loaded the tail.
- Eight mutants survive the sign-off's draw on the release 2.0 RTL with both
  benches (26 of 30 and 16 of 20 caught, against bars of 85% and 70%). Two lie in the new enables. Survivor 99 holds the aligner's
  ``frame_start`` at 1 as the load select of ``first_q`` and ``last_q``
  behind the frame gate. It differs only while tvalid and tuser arrive with
  the aligner inactive, and the next accepted beat is always a frame start
  that reloads both, so no port shows it. Survivor 103 holds lane 3's
  ``b_read_q`` at 1, so the port-B read data register loads every cycle. The
  macro changes ``B_DOUT`` only on a read, so it reloads the value it holds
  and nothing differs. The other six are release 1.1's (runs, Bench, mutants
  and coverage).
- Glitch power is left out of every power figure, since the activity comes
  from simulations without cell delays. The own breakdown's total is higher
  than the sign-off's, mostly in the macros, and the cause was not traced.
- The skew between a gated bank and its neighbours is measured by mean
  arrivals, not per path. The typical corner was not timed in the layout.
- The fill is timed at ground only, as before.
