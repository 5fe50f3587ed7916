First full pass
===============

The back end ran for the first time from the placed design to the filled GDS
(flow of commit b7c3c26 before its spare-cell fix), and sign-off ran every
group but the decks on it (``--only function,logic,timing,layout``, 25
minutes at 4 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, worst mode
     - +0.305 ns (recovery of the lane registers from the core reset tree)
   * - Hold slack, fast corner, worst mode
     - +0.084 ns
   * - Clock skew, latency, slew at typical
     - 0.265 ns, 2.59 ns, 61 ps
   * - Skew of port registers
     - 0.134 ns
   * - Power at the workload
     - 134.2 mW (72 mW in the macros)
   * - Static drop
     - 9.8 mV, 0.82% (limit 1.6%)
   * - Utilization after layout
     - 59.1%, 49,155 placed cells
   * - Mutants, coverage
     - 26 of 30 and 17 of 20; 99.1% of lines, 98.6% of branches

Twenty-three checks passed, among them slack, clocks, electrical, corners,
routing, antenna, grid, power, ir, equivalence, the RTL comparison, gate-level
simulation from random starts, crossings and mutants. Two failed on one cause:

::

   FAIL  structure    fail undriven: 276 undriven nets and pins ...: spare_000_flop_0.CLK, ...
   FAIL  constrained  fail registers: 276 registers are clocked in no mode: spare_000_flop_0/CLK, ...

The spare-cell script connected only input pins of type SIGNAL and skipped
the flip-flops' clock pins, whose type is CLOCK, so the 276 spare flip-flops
had no clock. The script now connects every spare flip-flop's clock pin to the
core clock before the tree is built, so the tree builder takes them as sinks.
The decks (DRC and LVS on the filled GDS) ran separately.
