Release 4.0
===========

Release 4.0 closes release 3.0's function, outline and pins at 7.5 ns
(133.33 MHz) and signs the one layout off at that period and at 8.333 ns
(120 MHz). The layout's stages read the grade's constraints, each macro's
clock pins and its read data bank hang on one branch of the tree (Design
specification, Read data banks), and the RTL is release 3.0's. This record
covers the paths that the grade had to move, the clock tree at the macros,
the trials, the fill and the release run.

Paths at 7.5 ns
---------------

Release 3.0's final layout, timed at 7.5 ns with the grade's constraints
(func, slow, on its extracted parasitics), against release 4.0's layout with
the branches at the macros and the repairs aiming at 7.5 ns. The classes are
those of the grade's budget; the counts are endpoints under +0.05 ns and
under +0.2 ns at 7.5 ns.

.. list-table::
   :header-rows: 1

   * - Class (endpoints)
     - Release 3.0 at 7.5 ns
     - Under +0.05 / +0.2
     - Release 4.0
     - Under +0.05 / +0.2
   * - Applied tables' read data into their banks (128)
     - -0.146
     - 20 / 127
     - +0.147
     - 0 / 128
   * - Multiplier's first stage, ``x*_s4`` (384)
     - -0.081
     - 20 / 40
     - +0.229
     - 0 / 0
   * - Multiplier's second stage, ``pr_s5``, ``pi_s5`` (112)
     - +0.698
     - 0 / 0
     - +0.178
     - 0 / 1
   * - Accumulator sums, ``job_sum_re``, ``job_sum_im`` (256)
     - -0.077
     - 6 / 11
     - +0.632
     - 0 / 0
   * - Engine's ``queue_head`` (45)
     - -0.065
     - 2 / 10
     - +0.230
     - 0 / 0
   * - Engine's ``queue_tail`` (45)
     - +0.020
     - 1 / 5
     - +0.411
     - 0 / 0
   * - Accumulators' read data into their banks (256)
     - -0.033
     - 22 / 249
     - +0.144
     - 0 / 256
   * - Tracked tables' read data into their banks (128)
     - +0.034
     - 2 / 64
     - +0.673
     - 0 / 0
   * - Engine's ``s1_index`` (10)
     - -0.055
     - 2 / 3
     - +0.519
     - 0 / 0
   * - Engine's ``app_din_q`` (32)
     - -0.009
     - 3 / 14
     - +0.217
     - 0 / 0
   * - Engine's ``s5_q_re`` (33)
     - +0.045
     - 1 / 7
     - +0.219
     - 0 / 0

Release 4.0's column is the layout of commit 57cd984 in a build of its own.
The release sources (9c105b0) add the capacitance stage after the last
repairs, which put in one buffer; the release run's sign-off reads +0.1445 ns
where this build's final timing read +0.1443 ns. The read banks now bind
the design at +0.14 to +0.15 ns, every one of them within a few picoseconds,
since their slack is set by the tree's two buffers and not by placement.
Every other class gained from the repairs, which aim at 7.5 ns in every stage
where release 3.0's aimed at 8.333 ns. The budget had expected the
multiplier's first stage to need about 0.3 ns from the RTL; the repairs alone
took it from -0.081 to +0.229 ns.

Clock at the macros
-------------------

``make check-macro-clock`` times the final layout at slow in every mode with
the grade's constraints. Per macro, in func at 7.5 ns: the worst edge at its
clock pins, the clock's early and late arrival at ``A_CLK`` and at its read
data bank, the last clock pin that both share, and the read's worst setup
slack. Release 3.0's tree, from its final layout:

.. list-table::
   :header-rows: 1

   * - Macro
     - Edge (ps)
     - Macro (ns)
     - Bank (ns)
     - Last shared pin, arrival (ns)
     - Slack (ns)
   * - lane 0 applied
     - 66.8
     - 1.720 / 1.901
     - 1.825 / 2.104
     - ``clkbuf_leaf_8_clk``, 1.300 / 1.437
     - -0.077
   * - lane 1 accumulator, imaginary
     - 65.2
     - 1.615 / 1.785
     - 1.763 / 2.086
     - ``clkbuf_2_1__f_clk``, 0.525 / 0.581
     - -0.033
   * - lane 2 applied
     - 66.3
     - 1.661 / 1.835
     - 1.699 / 2.057
     - ``clkbuf_1_0_0_clk``, 0.331 / 0.366
     - -0.146
   * - lane 0 accumulator, real
     - 98.0 (test clock pin)
     - 1.726 / 1.908
     - 1.807 / 2.119
     - ``clkbuf_3_1_0_clk``, 0.701 / 0.775
     - +0.026
   * - all 16 macros
     - 55.3 to 98.0, 216 pin and mode pairs over 50
     -
     -
     - shared up to 0.33 to 1.50 ns of about 1.8 ns
     - -0.146 to +0.360

Release 4.0's tree (commit 57cd984; the release run's check reads the same worst edge, 46.3 ps):

.. list-table::
   :header-rows: 1

   * - Macro
     - Edge (ps)
     - Macro (ns)
     - Bank (ns)
     - Last shared pin, arrival (ns)
     - Slack (ns)
   * - lane 0 applied
     - 41.9
     - 1.847 / 2.041
     - 1.991 / 2.222
     - ``clkbuf_9_7__f_clk``, 1.745 / 1.929
     - +0.151
   * - lane 2 applied
     - 42.7
     - 1.841 / 2.034
     - 1.984 / 2.214
     - ``clkbuf_9_19__f_clk``, 1.726 / 1.908
     - +0.148
   * - lane 1 accumulator, real
     - 46.3
     - 1.898 / 2.097
     - 2.043 / 2.280
     - ``clkbuf_leaf_42_clk``, 1.740 / 1.923
     - +0.144
   * - lane 1 tracked
     - 38.5
     - 1.860 / 2.056
     - 2.426 / 2.712
     - ``clkbuf_leaf_47_clk``, 1.742 / 1.925
     - +0.673
   * - all 16 macros
     - 37.7 to 46.3 in every mode
     -
     -
     - the branch point, 0.10 to 0.13 ns above the macro's pins
     - +0.144 to +0.685

The applied and accumulator banks are clocked 0.14 ns (early) to 0.18 ns
(late) after their macros, which is the useful skew that the budget asked
for. The tracked tables' banks lie behind their gate and are clocked 0.5 to
0.65 ns after their macros, with +0.67 ns of read slack and several
nanoseconds on the engine's side. The whole tree is later than release 3.0's
by 0.15 to 0.2 ns, because the repairs at 7.5 ns deepened it; the macros and
their banks moved with it.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - What it showed
     - Kept
   * - Branches at the macros on release 3.0's clock tree database, timed at 7.5 ns (placement estimates)
     - Read banks from -0.12 to +0.09 ns to +0.11 to +0.14 ns; one buffer for the pins and the leaves held the edge at 59 ps, two buffers at 43 ps.
     - two buffers
   * - First layout at 7.5 ns with release 3.0's RTL (749a054)
     - Final setup +0.144 ns at slow, hold +0.0896 ns at fast with the last repairs' hold margin at 0.1 ns; the port-B banks' scan inputs bound hold, one leaf later than before.
     - hold margin 0.115 ns: +0.1148 ns
   * - Gated banks balanced by read slack against launch slack alone
     - Four buffers after every port-B and tracked gate, since their reads had 0.48 ns and their launches 3 ns.
     - a 0.2 ns read target as well: no buffers
   * - Fill keep-out at 1.0 ns
     - 17,346 nets kept clear at 7.5 ns (3,926 at 8.333 ns); Metal3 34.90% of the die, under its 35% minimum.
     - 0.75 ns: 14,768 nets, Metal2 35.35%, Metal3 35.98%
   * - Multiplier split at the coefficient's middle byte (f38590b)
     - 0.33 ns gained from the bank to stage 4 in synthesis, 0.018 ns on the layout (stage 4 +0.237 against +0.219 ns), stage 5 +1.225 ns, final setup +0.130 ns; 885 cells more, 168 flip-flops fewer. The equivalence checker found no relation between the retimed registers and release 3.0's: the whole design ended undecided (112 compare points on registers without partner, 705 registers without partner), and so did the lane alone from reset (28 points), with the bank registers chosen after reset too.
     - no (0a73415)
   * - Hand-over retimed into the engine, ``in_m`` registered a cycle ahead, saturation at the queue's head; slot 1's delay chosen at the head
     - In synthesis ``job_sum`` to ``queue_head`` from 3.218 to 2.289 ns and ``s1_index`` from 4.905 to 4.306 ns; the proof undecided on 737 registers without partner. Built on a branch, not laid out.
     - no
   * - Release run of d469d3f, stopped in its first sign-off
     - Sign-off at 120 MHz: capacitance failed in every mode at slow and typical, lane 0's ``pi_s5[22]`` at 368.3 fF and ``rebuffer7180`` at 305 fF against 300 fF; lock, design, size, structure, placement, antenna, equivalence, crossings, parasitics, slack, corners, RTL, LVS and routing passed. The last repairs had put 1,045 hold cells in (margin 0.115 ns) and routed around them; the net had 220 fF before.
     - a capacitance stage after the last repairs (9c105b0): one buffer
   * - An earlier release run of 57cd984, stopped during its layout
     - CI on the same commit failed at ``make rtl-compare``: the RTL proof's rule for ``release30/files.txt`` overrode the comparison's, which then simulated without release 3.0's renamed top.
     - the comparison's copy in ``release30_prefixed`` (d469d3f)
   * - A single-port macro's bank gate on the macro's branch buffer
     - Lane 1's tracked table's clock pins at 50.7 ps; with the gate on the bank's buffer, 50.3 and 50.4 ps at lanes 1 and 3, whose branch buffers took a 0.18 ns edge from a ``sg13g2_buf_2`` above them.
     - gate on the bank's buffer, that buffer's parent upsized to ``sg13g2_buf_8``: 46.3 ps worst

The RTL work stopped at the proof. The layout closes every class with the
RTL of release 3.0, so the proof of release 4.0's RTL against release 3.0's
passes whole, and the random-cycle comparison of both RTLs (``make
rtl-compare``) is kept for any later retiming; it caught both of its planted
faults.

Fill, power and IR drop
-----------------------

The fill keeps 2.6 um off the nets on paths under 0.75 ns of setup slack at
7.5 ns (12,126 nets) and 1.0 um on the layers above and below. Timed
with the fill held at ground at 7.5 ns, the worst setup slack at slow is
+0.145 ns and the worst hold slack at fast +0.113 ns, against
+0.000 and +0.086 ns. The density check passes with no marker, Metal2 at
36.0% and Metal3 at 35.9% of the die against their 35% minimum.

.. list-table::
   :header-rows: 1

   * - Peak window of the workload
     - 120 MHz
     - 133.33 MHz
   * - Sign-off power (mW)
     - 149.27
     - 165.82
   * - Of it, the macros (mW)
     - 87.90
     - 97.66
   * - Goal (mW)
     - 149.6
     - 166.2
   * - Static IR drop, worse rail
     - 0.92% (11.0 mV)
     - 1.02% (12.2 mV)

The project's own breakdown at 120 MHz, by class, against release 3.0's
(``make power-breakdown``, run again on the release build after its fix):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW
     - Release 3.0 cells
     - Release 3.0 mW
   * - Macros
     - 16
     - 87.85
     - 16
     - 87.89
   * - Flip-flops
     - 5,938
     - 27.82
     - 5,938
     - 27.48
   * - Clock tree buffers and inverters
     - 1,361
     - 11.86
     - 1,343
     - 10.80
   * - Repair buffers
     - 6,827
     - 6.96
     - 6,602
     - 6.43
   * - Hold buffers
     - 2,410
     - 1.45
     - 1,507
     - 0.94
   * - Other buffers and inverters
     - 2,637
     - 1.92
     - 2,607
     - 1.82
   * - Other logic
     - 23,989
     - 10.24
     - 23,693
     - 10.16
   * - Clock gates, spare, tie, fill and decap cells
     - 167,368
     - 0.23
     - 170,512
     - 0.23
   * - Total (sign-off: 149.27 and 146.69)
     - 210,546
     - 148.33
     - 212,218
     - 145.75

The grade costs 2.6 mW at 120 MHz. The clock tree's share grew by 1.06 mW
with the branch buffers at the macros and the deeper tree of the repairs at
7.5 ns, the repair buffers by 0.53 mW, the hold buffers by 0.51 mW (903 more,
with the last repairs' hold margin at 0.115 ns), and the flip-flops by
0.34 mW; the cause of the last was not traced. The macros are unchanged.

The memory test draws 67.39 mW at 120 MHz and 74.85 mW at
133.33 MHz, and scan shift 21.60 mW at 25 MHz (release 3.0: 66.2 and
20.96 mW).

Release run
-----------

``make signoff THREADS=4 SIGNOFF_THREADS=6`` from a fresh clone of 9c105b0
beside the project's parent folder, in an empty build folder, from 14:51 to
16:43:

.. code-block:: text

   SIGNOFF PASS gusty_ceq: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS gusty_ceq_133: 30 passed; not applicable: frozen, rebuilt, levels, record
   own checks missed: power-breakdown power-breakdown-bad
   FAIL make signoff: see the failures above

.. list-table::
   :header-rows: 1

   * - Figure
     - 133 MHz configuration
     - 120 MHz configuration
   * - Setup at slow, func, bist, capture (ns)
     - +0.1445
     - +0.9775
   * - Setup at slow, shift (ns)
     - +12.166
     - +12.166
   * - Hold at fast, func, bist, capture; shift (ns)
     - +0.1132; +0.1135
     - +0.1132; +0.1135
   * - Hold at slow (ns)
     - +0.2779
     - +0.2779
   * - Power at the peak window (mW)
     - 165.82 (goal 166.2)
     - 149.27 (goal 149.6)
   * - Static IR drop, worse rail
     - 1.02%
     - 0.92%
   * - Throughput (Msamples/s), latency, refresh
     - 533.33, 7, 3,072
     - 480.02, 7, 3,072
   * - Cell area (um2)
     - 806,520
     - 806,520

Every own check passed but the power breakdown, which stopped on the prefix
of the new branch buffers (``clkbranch``), which its classes did not name.
Fixed, it then read the macros at 97.4 mW, their power at 133.33 MHz, because
the layout's constraints are now the 7.5 ns ones while the workload runs at
8.333 ns; with the 120 MHz constraints for its session it reads 148.33 mW,
0.63% under sign-off, and its bad case fails as it should. Both were run on
the release build after the fix. Among the other checks: the cone count finds
no hidden cell besides the 408 ties (1,488 with the test points cut), scan
capture catches 166 of 166 faults (44 of 54 missed with the inputs cut), the
memory test catches 9 of 9 faults at both grades, the port timing stage lies
within 2.0 ps of each sign-off in all 16 figures and the final timing stage
within 0.3 ps at slow, every macro clock pin stays within 46.3 ps, and the
density check passes with no marker.

Not covered
-----------

- No single run of the release sources has ended in PASS make signoff: the
  power breakdown was run again on the release build after its fix.
- The power margins are about 0.35 mW at both clocks and 0.4 mW in scan
  shift. Quieting the test points' exclusive-or groups in shift was not
  tried.
- The RTL retiming of the issue's plan (multiplier split, hand-over, the
  engine's near paths) is not in the release; the trials above give why.
- The fill is timed held at ground only; the own power breakdown runs at
  120 MHz only.
