Full pass with separated macros
===============================

The whole flow ran from a clean build folder on commit d3f7d52 (``make gds
views``, 4 threads, about 25 minutes, 20 of them in the GDS fill), and the
complete sign-off run judged it (``signoff run signoff/gusty_ceq.toml -D
build=build/r3 --record``, 48 minutes). The verdict is OPEN: 28 checks passed
and the only failing item is the TopMetal2 density rule that stands in
``signoff/pending``.

::

   OPEN  drc   3 of 4 items passed
               fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]
   SIGNOFF OPEN gusty_ceq (not signed off): 28 passed; open: drc

The 5 um gap between macros cleared every NW.b1, NBL.c and NBL.d marker of the
first GDS (runs, First DRC and LVS of the filled GDS), and the spare
flip-flops now have a clock, which cleared the structure and constrained
failures of the first full pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass
     - This run
   * - Setup slack, slow, worst mode
     - +0.305 ns
     - +0.536 ns
   * - Hold slack, worst corner and mode
     - +0.084 ns
     - +0.029 ns (fast, shift)
   * - Clock skew, latency, slew at typical
     - 0.265 ns, 2.59 ns, 61 ps
     - 0.233 ns, 1.92 ns, 53 ps
   * - Skew of port registers
     - 0.134 ns
     - 0.118 ns
   * - Power at the workload
     - 134.2 mW
     - 135.4 mW
   * - Static drop
     - 0.82%
     - 0.82% (9.8 mV)
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Utilization after layout, placed cells
     - 59.1%, 49,155
     - 58.8%, 48,151
   * - DRC items failing
     - 4 rules (36 markers and TM2.c)
     - TM2.c
   * - LVS
     - pass
     - pass

The ECO stage added 367 hold buffers. Global route left 125 gcell edges over
the reduced capacity that the routing adjustments set, each with free tracks,
and detailed routing ended with no violation.

The project's own checks passed on this layout and failed on their bad cases
(``make`` targets of ``make signoff``): floorplan and scan targets, scan shift
through all 8 chains (5,780 flip-flops), every control output known after
reset, decap 70.1% of the free row area, spares 2.87% of 48,167 instances with
every row point within 107.2 um of a group, nothing on TopMetal2.

``runs/signoff.csv`` holds this run's main figures, written by the sign-off
command's ``--record`` option, for its record check on later runs.

.. image:: placed_congestion.png
