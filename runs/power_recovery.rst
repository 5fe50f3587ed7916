Power recovery, release 2.0
===========================

Release 2.0 is a new layout from synthesis of release 1.1's function, with
register banks that load rarely behind clock gates, the spare flip-flops
behind gates that stay closed, and the layout stages after placement timed
on each corner's own parasitics. It keeps the outline, pins, floorplan, grid,
scan plan, spares, decap and fill of release 1.0. The release run is one
``make signoff THREADS=4`` from a clean checkout of @RELEASE_COMMIT@ in a new,
empty build folder (runs, table, Release 2.0), which ended

::

@VERDICT@

Power
-----

The sign-off's power at the workload fell from 134.92 mW (release 1.1) to
@POWER@ mW, against the goal of 127.0 mW.

.. list-table::
   :header-rows: 1

   * - Sign-off power at the workload (mW)
     - Release 1.1
     - Release 2.0
@SIGNOFF_POWER_ROWS@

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
@CLASS_ROWS@

.. list-table::
   :header-rows: 1

   * - Unit (own breakdown)
     - Release 1.1 (mW)
     - Flip-flops
     - Release 2.0 (mW)
     - Flip-flops
@UNIT_ROWS@

Clock gating
------------

@GATING@

Clock tree
----------

Design specification, Clock tree, gives the tree of both releases. The tree
of ``clk`` has 109 buffers more than release 1.1's, and ``ring_clk``'s 56 more,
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

@BUFFERS@

Timing
------

.. list-table::
   :header-rows: 1

   * - Worst slack (sign-off)
     - Release 1.1
     - Release 2.0
@TIMING_ROWS@

The final timing stage now reads the slow and fast files of the open
extractor per scene and frees the gates' test enables in shift and capture
(runs, Slack of the multi-mode layout sessions, gave the cause). Its worst
setup and hold slack agree with the sign-off's within @STAGE_DIFF@ in every
mode and corner (``make check-stage-timing``), where release 1.0's stages read
up to 0.13 ns better on setup and 0.07 ns better on hold.

Three trial layouts of the same sources decided the last settings:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup, slow (ns)
     - Hold, fast (ns)
     - What it showed
   * - ECO stage aiming at 0 ns of setup
     - +0.491
     - +0.095
     - The repair stops at 0 ns, and release 1.1's +0.536 ns was missed on a multiplier path of lane 0 (``x_s3[10]`` to ``xi_ai_s4[22]``, a ``nor2_1`` driving 64 fF). The ECO stage now aims at +0.6 ns.
   * - ECO stage aiming at +0.6 ns
     - +0.607
     - +0.095
     - Sign-off electrical failed: ``ring_in_data[0]`` met logic without a buffer. The repairs before detailed routing had taken out 983 buffers, the port's among them. Port buffers are now kept.
   * - Earlier trial, design repairs under case analysis
     - +0.113
     - +0.096
     - Sign-off read 3.2 ns of slew on the ``scan_en`` tree in every mode (``rebuffer4947/A``, limit 2.507 ns). The design repairs now run with ``scan_en`` and ``test_mode`` free.

Not covered
-----------

@NOT_COVERED@
