Runs
====

Every run that decided something, newest last. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty. Before the clock
tree, clocks are ideal and hold is not yet repaired. Overflow counts global
route edges over the adjusted capacity. Area is the standard-cell area after
scan swap, macros excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First synthesis, 4 and 3 lanes
     - 44e47d4
     - synthesis
     - -1.52 (estimate)
     -
     -
     -
     -
     - 550,626
     - First synthesis and the lane count
   * - Placement study
     - ec2e0aa
     - global route
     - +0.67
     - 0.00
     - -0.62
     - 0
     -
     - 634,886
     - Placement study
   * - First full pass
     - b7c3c26
     - filled GDS, sign-off
     - +0.305
     - 0.00
     - +0.084
     - 0
     - 36 (and TM2.c)
     - 785,675
     - First full pass; First DRC and LVS of the filled GDS
   * - Full pass with separated macros
     - d3f7d52
     - filled GDS, sign-off OPEN
     - +0.536
     - 0.00
     - +0.029
     - 0
     - TM2.c only
     - 774,380
     - Full pass with separated macros
   * - Release 1.0
     - 700c1ab
     - filled GDS, views, own checks, sign-off PASS
     - +0.536
     - 0.00
     - +0.029
     - 125 edges over the adjustment, all with free tracks
     - clean
     - 774,380
     - Release 1.0
   * - Fast model in the views read-back
     - bd90a47
     - filled GDS, views, own checks, sign-off PASS
     - +0.536
     - 0.00
     - +0.029
     - 125 edges over the adjustment, all with free tracks
     - clean
     - 774,380
     - Fast model in the views read-back
   * - Multi-mode slack of the layout sessions
     - bd90a47 (layout)
     - timing sessions on the final layout
     - +0.661 in the stage session, +0.5345 with corner parasitics
     - 0.00
     - +0.101 in the stage session, +0.0292 with corner parasitics
     -
     -
     - 774,380
     - Slack of the multi-mode layout sessions
   * - ECO 1, release 1.1
     - 2b048a4
     - ECO on the routed database, filled GDS, views, own checks on both layouts, both sign-off runs PASS
     - +0.536
     - 0.00
     - +0.029
     - 7 edges over the adjustment in the incremental route, all with free tracks
     - clean
     - 774,380
     - ECO 1, release 1.1
   * - Release 2.0, first clean run
     - b14fb95
     - filled GDS, views, own checks, sign-off PASS; make signoff FAIL (views read-back)
     - +0.633
     - 0.00
     - +0.101
     - 106 edges over the adjustment, all with free tracks
     - clean
     - 778,677
     - Power recovery, release 2.0
   * - Release 2.0, memory enables held off in shift
     - 08676a0
     - filled GDS, views, own checks, sign-off PASS, make signoff PASS
     - +0.607
     - 0.00
     - +0.097
     - 71 edges over the adjustment, all with free tracks
     - clean
     - 777,857
     - Power recovery, release 2.0
   * - Release 2.0
     - 744eb63
     - filled GDS, views, own checks, sign-off PASS; make signoff FAIL (final stage's fast setup at an output port)
     - +0.618
     - 0.00
     - +0.099
     - 57 edges over the adjustment, all with free tracks
     - clean
     - 775,150
     - Power recovery, release 2.0
   * - ECO 2 development, first netlist
     - 747643e
     - ECO stages and views on release 2.0's database; sign-off FAIL (equiv, rtl and gatesim on the controller's state register, one release net at 317.9 fF)
     - +0.617
     - 0.00
     - +0.098
     - none (only touched nets routed)
     - clean
     - 775,150 and the ECO's cells
     - ECO 2, release 2.1
   * - Release 2.1 (ECO 2)
     - 5d42748
     - release 2.0 rebuilt and signed off; ECO 2's views, own checks, sign-off PASS; make signoff FAIL (five ECO own checks on make-rule faults, passed when run again; fill-timing target and final stage's fast setup pending)
     - +0.617
     - 0.00
     - +0.099
     - none (only touched nets routed)
     - clean
     - 775,150 and the ECO's cells
     - ECO 2, release 2.1
   * - Release 3.0, layout trials of the test points
     - 9596b88 to e4f3d86
     - final stage timing on the layout
     - +0.405 to +0.690 (stage)
     - 0.00
     - +0.086 to +0.100 (stage)
     - not counted
     - not run
     - not measured
     - Release 3.0
   * - Release 3.0, first clean run
     - e4f3d86
     - filled GDS, views, own checks, sign-off FAIL (constrained: scan inputs behind the observe flip-flops; spare clock check)
     - +0.690 (stage)
     - 0.00
     - +0.100 (stage)
     - not counted
     - clean (sign-off drc)
     - not measured
     - Release 3.0
   * - Release 3.0
     - a0654fc
     - filled GDS, views, every own check, sign-off PASS, make signoff PASS
     - +0.693
     - 0.00
     - +0.099
     - not counted
     - clean
     - 791,394
     - Release 3.0
   * - Release 4.0, first layout at 7.5 ns with the read banks' branches
     - 749a054
     - final stage timing, sign-off slack and electrical at 7.5 ns
     - +0.144 (sign-off, 7.5 ns)
     - 0.00
     - +0.0896 (stage); +0.115 (sign-off, hold margin 0.115)
     - not counted
     - not run
     - not measured
     - Release 4.0
   * - Release 4.0, multiplier split trial
     - f38590b
     - final stage timing at 7.5 ns, filled GDS, density check
     - +0.130 (stage, 7.5 ns)
     - 0.00
     - +0.114 (stage)
     - not counted
     - not run
     - not measured
     - Release 4.0
   * - Release 4.0, build of the release sources
     - 57cd984
     - filled GDS, density, fill timing, mode power, spares and decap, macro clock check
     - +0.143 (stage, 7.5 ns)
     - 0.00
     - +0.113 (stage)
     - not counted
     - not run
     - not measured
     - Release 4.0
   * - Release 4.0, release run stopped in sign-off
     - d469d3f
     - filled GDS, views, own checks in progress, sign-off at 120 MHz FAIL (capacitance)
     - +0.977 (120 MHz), +0.144 (stage, 7.5 ns)
     - 0.00
     - +0.113 (stage)
     - not counted
     - not reached
     - not measured
     - Release 4.0
   * - Release 4.0
     - 9c105b0
     - filled GDS, views, every own check but the power breakdown (script fault, fixed and run again), sign-off PASS at both grades
     - +0.145 (7.5 ns), +0.977 (8.333 ns)
     - 0.00
     - +0.113
     - not counted
     - clean
     - 806,520
     - Release 4.0
   * - Test port constraints, trial layout of release 4.0's RTL
     - d0d19ca
     - final timing, sign-off slack at 133.33 MHz
     - +0.139 (7.5 ns)
     - 0.00
     - +0.114
     - not counted
     - not run
     - not measured
     - Timing of scan_en and of the memory test status
   * - Loop rule, first form, trial layout of the engine alone
     - 60dd2ba
     - final timing
     - +0.144 (7.5 ns), +0.977 (8.333 ns)
     - 0.00
     - +0.113
     - not counted
     - not run
     - not measured
     - Release 4.1
   * - Release 4.1, first release run
     - 0b4874d
     - filled GDS, views, every own check but the views check (pending) and the scan capture check's bad cases (script fault, fixed and run again), sign-off PASS at both grades
     - +0.141 (7.5 ns), +0.974 (8.333 ns)
     - 0.00
     - +0.112
     - not counted
     - clean
     - 803,772
     - Release 4.1
   * - Release 4.1, release run
     - dc51b3f
     - filled GDS, views, every own check, sign-off PASS at both grades, PASS make signoff
     - +0.140 (7.5 ns), +0.973 (8.333 ns)
     - 0.00
     - +0.111
     - not counted
     - clean
     - 811,365
     - Release 4.1
