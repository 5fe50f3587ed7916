Placement study
===============

The floorplan, grid, scan swap, placement, stitching and global route ran on
commit ec2e0aa's flow with 4 threads. Each change below was judged at global
route, from the failing paths and the congestion map.

.. list-table::
   :header-rows: 1

   * - Change
     - WNS (ns)
     - Overflow
   * - Target density 0.60, one routing adjustment of 0.3 on every layer
     - -0.16
     - 3,211
   * - Target density 0.45
     - +0.59
     - 320
   * - Adjustments per layer (Metal2 0.3, Metal3 0.3, Metal4 0.2, Metal5 0.15)
     - +0.60
     - 21
   * - Gap between the tracked tables widened from 60 to 80 um (kept)
     - +0.67
     - 0
   * - Engine fenced into the east strip (rejected)
     - +0.25
     - 2,273

At density 0.60 the placer packed the central channel, where the engine, the
tracked tables and lanes 1 and 2 meet, and the overflow sat at the mouths of
the channel between the tracked-table pairs. Lower density and per-layer
adjustments spread the logic, and the wider gap gave the tracked tables'
pin rows their own routing room. Fencing the engine into the east strip
stretched every engine-to-lane bus across the strip and overflowed there.

An early stitch stage reached -4.22 ns because the first repair ran before
legalization, which then moved cells by up to 273 um. Setup is now repaired
twice, both times on a legal placement.

The kept run: core 2641.0 x 1867.3 um at 56.00% utilization, placed worst
slack +0.61 ns with no slew, capacitance or fanout violation, global route
+0.67 ns with no overflow. Hold shows -0.61 ns on the SRAMs' port-B data
inputs, to be repaired after the clock tree. The placed netlist is equivalent
to the RTL (scan enable held low, scan outputs removed).

The pictures below are of the later placement with 5 um between macros
(commit d3f7d52, runs, Full pass with separated macros).

.. image:: placed_layout.png

.. image:: placed_congestion.png
