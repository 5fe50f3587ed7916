First synthesis and the lane count
==================================

The design was synthesized at full size with ``LANES = 4`` and ``LANES = 3``
on commit 44e47d4, with the slow-corner library, the technology LEF for wire
estimates and registers kept as written (``make synth``, ``make
synth-lanes3``).

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Buffers and ties
     - Cells without buffers and ties
   * - 4
     - 33,670
     - 998
     - 32,672
   * - 3
     - 31,508
     - 971
     - 30,537

The plan keeps the lane count whose synthesized count lies nearer 32,000.
Sign-off counts a netlist's size without buffers and ties (its ``logic_cells``
figure), and on that count 4 lanes lie 672 cells from 32,000 and 3 lanes
1,463, so 4 lanes are kept. Counted with buffers and ties the order would
reverse (1,670 against 492). Two further facts point the same way: the
requirements plan 4 lanes and accept 3 only if the size runs over, which it
does not (the locked ceiling is 64,000), and the 3-lane variant as written
reaches a lane latency of 8 cycles, over the 7-cycle target, because a
regrouped three-sample group needs samples from two input beats.

The engine is the largest unit, about 14,000 cells against the plan's 6,500.
Its sixteen wide products per entry, shared over the two-cycle slot, need six
16x16 multipliers and two squarers, and the library has no full-adder cell,
so each multiplier costs about 900 cells. Narrowing the normalized sum and the
error product to 16 bits took it from 15,356 to 14,005 cells.

Synthesis estimated the worst path at -1.52 ns, in the lane's stage-4 product
(``xi_ar_s4``) and the engine's applied-write data. Placement, with real
wires and repair, ends at +0.61 ns (Placement study).
