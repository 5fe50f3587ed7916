Release 1.0
===========

Release 1.0 is commit 700c1ab. A clean checkout of it, with a new and empty
build folder, ran ``make signoff THREADS=4`` once end to end: synthesis,
layout to the filled GDS, every hand-off view, the project's own checks with
their bad cases, the complete sign-off run with ``--record`` and the
read-back of the views. It took 99 minutes and ended with these lines.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    3 of 3 items passed, 99 s
   PASS  antenna      1 of 1 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 113 s
   PASS  slack        81 of 81 items passed, 498 s
   PASS  power        4 of 4 items passed, 729 s
   PASS  lvs          11 of 11 items passed, 1030 s
   PASS  routing      6 of 6 items passed, 2108 s
   PASS  clocks       32 of 32 items passed, 2455 s
   PASS  ir           2 of 2 items passed, 2626 s
   PASS  gatesim      24 of 24 items passed, 2666 s
   PASS  drc          3 of 3 items passed, 2956 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gusty_ceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ...
   PASS views
   PASS make signoff: sign-off run and every own check

The layout is the one of the last full pass (runs, Full pass with separated
macros) apart from the supply pins, which are now one pin per rail with six
TopMetal1 shapes each, so that the views name the supply once. The final
DEF of this run is byte for byte the one of a rehearsal build of the same
commit. The items that changed since that pass are the limits (density left
to the project's own check, the outline held as a goal) and the checks that
were added: the density check, the frozen outline, the fill timing, the
memory test and mode power on the final netlist, and the read-back of the
views.

Worst paths
-----------

Slack from the sign-off timing of each mode, on its own parasitics with 5%
OCV. Setup counts recovery checks too. The typical corner is left out, and
its slacks lie between the two.

.. list-table::
   :header-rows: 1

   * - Mode
     - Check, corner
     - Slack (ns)
     - Start
     - End
   * - func, bist, capture
     - setup, slow
     - +0.536
     - ``g_lane[2].u_lane.job_valid$_DFF_PP0_/Q``
     - ``u_engine.queue_head[2]$_DFFE_PP_/D``
   * - shift
     - setup (recovery), slow
     - +12.019
     - ``rst_n``
     - ``g_lane[3].u_lane.xr_ar_s4[7]$_DFF_PP0_/RESET_B``
   * - every mode
     - hold, slow
     - +0.205
     - ``g_lane[3].u_lane.job_sum_im[27]$_DFF_PP0_/Q``
     - ``g_lane[3].u_lane.u_accumulator_im.u_macro/B_DIN[27]``
   * - every mode
     - hold, fast
     - +0.029
     - ``g_lane[1].u_lane.job_addr[2]$_DFF_PP0_/Q``
     - ``g_lane[1].u_lane.u_accumulator_im.u_macro/B_ADDR[2]``

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Full pass with separated macros (d3f7d52)
     - Release 1.0 (700c1ab)
   * - Verdict
     - OPEN, TM2.c pending
     - PASS, 29 checks, the record written
   * - Setup slack, slow, worst mode
     - +0.536 ns
     - +0.536 ns
   * - Hold slack, fast, worst mode
     - +0.029 ns
     - +0.029 ns
   * - Power at the workload, typical
     - 135.4 mW
     - 135.4 mW
   * - Static drop, VDD and VSS
     - 0.82%
     - 0.82% (9.79 mV), 0.75% (8.98 mV)
   * - Utilization after layout, placed cells
     - 58.8%, 48,151
     - 58.8%, 48,151
   * - DRC
     - TM2.c
     - clean, 862 rules (density left out by the limits)
   * - Density, kit's deck on Metal1 to TopMetal1, Activ and GatPoly
     - not measured apart from the sign-off's deck
     - no marker; global 37.6% (Metal2) to 46.1% (Metal5), lowest window 32.2% (Metal2)
   * - LVS
     - pass
     - pass
   * - Decap, spares
     - 70.1%; 2.87%, 107.2 um
     - 70.1%; 2.87%, 107.2 um
   * - Worst setup and hold with the fill at ground
     - not measured
     - +0.153 ns (func, slow), +0.048 ns (func, fast)
   * - Memory test on the final netlist
     - sign-off gate simulation only
     - 16 macros, 88,064 accesses, ``bist_done`` at edge 5,642, ``bist_fail`` low
   * - Power of the memory test and of scan shift, typical
     - not measured
     - 79.6 mW, 29.6 mW

Own checks
----------

Every own check passed, and each bad case failed as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad case and its failure
   * - Floorplan and scan targets
     - pass
     - lane 1 macro turned north, die one row taller: both fail
   * - Scan shift, 8 chains
     - 5,780 flip-flops, 256 bits through each chain
     - chain 3 cut: fails
   * - Outputs known after reset
     - 6 outputs known in all 596 samples
     - register of ``m_axis_eq_tuser`` without its reset: fails
   * - Decap, spares, TopMetal2
     - 70.1%; 138 groups, 2.87% of 48,167 instances, farthest point 107.2 um; no TopMetal2 shape
     - a small bad layout: decap, spare distance and TopMetal2 fail
   * - Density
     - 35 rules, no marker; TM2.c left to the chip
     - layout without fill: M1.j to M5.j and the Metal2 to Metal5 window minimums fail
   * - Fill timing
     - worst setup +0.153 ns, worst hold +0.048 ns
     - hand-written hold report below zero after fill: fails
   * - Memory test
     - pass, ``bist_done`` at edge 5,642
     - one accumulator read bit held low: ``bist_fail`` high
   * - Mode power
     - 79.6 mW memory test, 29.6 mW shift
     - wrong clock for the dump, wrong scope: both fail
   * - Views read-back
     - 226 signal pins and 12 supply shapes as the floorplan gives them; model within the tolerance
     - sample pin moved east, one south VSS shape dropped: both fail

Density
-------

The kit's density deck ran on the final GDS in 476 s, and the check's own
measure of the same windows took 219 s. Lines from the check's output:

::

   layer       global, deck  global, own                    window min, own                    window max, own  window rule
   Activ             38.28%       38.24%  37.13% at   (1200,800)-(2000,1600)  40.57% at    (400,400)-(1200,1200)  AFil.g2/AFil.g3 25% to 65%
   GatPoly           24.16%       24.16%  20.23% at      (1200,0)-(2000,800)  28.37% at  (1881,1113)-(2681,1913)  none in the kit
   Metal1            39.15%       39.12%  37.83% at   (400,1113)-(1200,1913)  42.03% at   (1881,800)-(2681,1600)  M1Fil.h/M1Fil.k 25% to 75%
   Metal2            37.64%       37.63%  32.22% at       (0,400)-(800,1200)  43.03% at  (1881,1113)-(2681,1913)  M2Fil.h/M2Fil.k 25% to 75%
   Metal3            38.50%       38.50%  32.77% at       (0,400)-(800,1200)  43.44% at  (1881,1113)-(2681,1913)  M3Fil.h/M3Fil.k 25% to 75%
   Metal4            42.82%       42.82%  36.98% at       (0,400)-(800,1200)  46.10% at  (1881,1113)-(2681,1913)  M4Fil.h/M4Fil.k 25% to 75%
   Metal5            46.10%       46.10%  40.57% at    (400,400)-(1200,1200)  48.08% at      (1881,0)-(2681,800)  M5Fil.h/M5Fil.k 25% to 75%
   TopMetal1         40.35%       40.35%  39.86% at      (0,1113)-(800,1913)  41.04% at      (1600,0)-(2400,800)  none in the kit
   chip rule TM2.c: 0.000% at (0.000,0.000) - (2681.280,1912.680), limit 25.000 (min), left to the chip
   PASS density: 35 rules of the kit's density deck on Activ, GatPoly, Metal1 to Metal5 and TopMetal1 with no marker, 1 TopMetal2 markers left to the chip

Fill timing
-----------

The fill squares of the GDS went into a copy of the routed layout, which was
extracted with the kit's rules and timed in every mode at slow and fast with
the fill at ground (2,102,162 squares, which raise the net capacitance at
slow by 10.3%, from 559.2 pF to 616.6 pF). The worst
setup slack at slow falls by 0.381 ns in func, bist and capture and stays
positive. Hold slack at fast rises, because the added capacitance slows the
short paths. Floating fill, which couples less, and the typical corner were
not timed.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Without fill (ns)
     - With fill (ns)
   * - func, bist, capture; slow, setup
     - +0.535
     - +0.153
   * - shift; slow, setup
     - +12.017
     - +11.736
   * - every mode; slow, hold
     - +0.205
     - +0.233
   * - every mode; fast, hold
     - +0.029
     - +0.048

Time of each stage
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 5 s
   * - Floorplan, scan swap, power grid, placement, scan stitching
     - 9 s
   * - Spare cells, clock tree, detailed route, ECO, final layout
     - 2 min 37 s
   * - GDS merge and density fill
     - 16 min 4 s
   * - Extraction, timing models, final picture
     - 46 s
   * - Own checks, bad cases included
     - 30 min 8 s (density 11 min 50 s, its bad case 12 min 28 s, fill timing 4 min 3 s)
   * - Sign-off run
     - 49 min 16 s (DRC ended last, at 2,956 s)
   * - Views read-back and its bad case
     - 7 s
   * - Whole run
     - 99 min 12 s

Notes
-----

A first attempt from a checkout outside the project's folder was stopped
54 minutes in, because there the sign-off's lock check found no locked
limits to compare and reported N/A. This run compared them and passed.

With ``--record`` the sign-off writes its figures to ``runs/signoff.csv``
rather than comparing them, so its record check reads N/A here. The figures
it wrote equal those of the committed file. A rehearsal sign-off run of the
same commit's build, without ``--record``, compared them and passed (19 of 19
items), with the same verdict otherwise.

The sign-off run left these out or estimated them, by its own notes: the
equivalence proof holds ``scan_en`` low and rests 590 of 21,805 compare
points on 20,000 random cycles; the SRAM macros are black boxes to DRC and
LVS; the workload's activity comes from a simulation without cell delays, so
glitch power is left out; seven mutants survive the testbench (runs, Bench,
mutants and coverage).
