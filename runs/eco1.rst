ECO 1, release 1.1
==================

ECO 1 holds the tracking loop after reset (``LOOP`` resets to 0x0102) and
reads ``ID`` as 0xCE24, as a metal-only change on release 1.0's routed
database with five spare cells (Integration notes, ECO 1). This record
covers the decisions of the ECO's stage and the ``make signoff`` run that
built release 1.0 and the ECO from a clean checkout and signed both off.

Logic
-----

The netlist of release 1.0 was traced back from the ``read_low[4]`` and
``read_low[5]`` registers, which take the low byte of the read value when a
read's third byte arrives. Each bit is a NAND4 of AOI terms, one per address
group. Over the 256 values of ``address`` only one net of the ring node,
``_01660_`` (a NOR2 output), equals the decode of address 0x00. It enters bit
4 through the B1 input of the AOI ``_30450_``, feeds three other gates of the
read multiplexer, and runs up to Metal5. Bit 5 has no ID term.

Three ways of making bit 4 were routed and compared:

.. list-table::
   :header-rows: 1

   * - Bit 4
     - Cells
     - Layers changed in the DEF
   * - ``_30450_/B1`` cut from the decode and tied low
     - none
     - Metal1 to Metal4, Via1 to Via3: the decode net loses a Metal4 stub at the AOI
   * - Read value bit 4 AND NOT the decode (inverter and NOR2)
     - 2
     - Metal1 to Metal5: the decode and the read value, which kept their wires, gained Metal4 and Metal5 detours
   * - NAND2 in place of ``_30450_``'s data inputs, ``_30450_`` left on the decode as the inverted select
     - 1
     - Metal1 to Metal3 only

The third leaves the decode net untouched, and the AOI, with its data inputs
tied low, gives bit 5 the inverted select, so bit 5 takes an inverter and a
NAND2. With the two inverters of the hold register that makes five spare
cells. The sign-off equivalence proves the ECO netlist equal to the
resynthesized patched RTL, in which synthesis also keeps ``loop_hold``
inverted (``u_ring_node.loop_hold$_DFFE_PP1P_`` behind inverters), so the
polarity of the layout's register needed no special statement in the RTL.

Route
-----

With only the touched nets' wires removed, the detailed route also moved two
neighbouring nets (``_02304_`` and a tie net of a used group). Marking every
other net dont_touch changed nothing. Made special wiring for the route,
every other net stayed where it was, and only the touched nets changed. The
held wires then shut in the output pin of ``spare_031_inv_1``
(``DRT-0073``, no access point), so each edit takes a group of its own, and
groups whose tie nets run above Metal3 are passed over. The route of the 15
touched nets ends with 0 violations and 0 antenna violations, without a
diode, and no cell is added.

Run
---

``make signoff THREADS=4`` ran once from a clean checkout of commit 2b048a4 in
a new, empty build folder, and took 98 minutes. It
built release 1.0's layout, whose final DEF is byte-identical to the one of
the release 1.0 run, then ECO 1 on it, merged and filled both GDS files side
by side, ran the own checks of both layouts while the two sign-off runs went
side by side on four threads each, and read back both layouts' views. It
ended:

.. code-block:: text

   SIGNOFF PASS gusty_ceq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gusty_ceq-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS make signoff: both sign-off runs and every own check

Frozen layout
-------------

.. code-block:: text

   PASS  frozen       15 of 15 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass base_layers: 0 changes
           pass clock_tree: 0 changes
           pass layer/Via3: 0 changes
           pass layer/Metal4: 0 changes
           pass layer/Via4: 0 changes
           pass layer/Metal5: 0 changes
           pass layer/TopVia1: 0 changes
           pass layer/TopMetal1: 0 changes
           pass layer/TopVia2: 0 changes
           pass layer/TopMetal2: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15

The own comparison of the two filled GDS files (``make check-base-layers``)
gives the layers that changed, with the fill that was redrawn around the new
wires:

.. code-block:: text

   Metal2/0 (10/0, interconnect): XOR 201.009850 um2 within (508.935,957.560;850.605,1164.730)
   Metal2/22 (10/22, interconnect): XOR 486.888300 um2 within (508.510,929.530;850.815,1164.380)
   Via1/0 (19/0, interconnect): XOR 0.792300 um2 within (509.720,957.610;809.855,1140.680)
   Via2/0 (29/0, interconnect): XOR 3.610000 um2 within (508.945,957.610;850.595,1164.680)
   Metal3/0 (30/0, interconnect): XOR 244.555700 um2 within (508.895,957.605;850.645,1164.685)
   Metal3/22 (30/22, interconnect): XOR 474.207050 um2 within (509.250,956.515;842.130,1146.155)
   changed interconnect layers: Metal2/0, Metal2/22, Via1/0, Via2/0, Metal3/0, Metal3/22
   PASS base layers: no base layer changed in build/gusty_ceq/eco1/gusty_ceq.gds, 6 interconnect layer/datatype pairs changed

Metal1 is unchanged in the GDS: the new wires reach the pins through vias
within the cells' own Metal1 shapes. The bad case, a Contact square and a
GatPoly rectangle added to a copy of the release GDS, fails on both.

Timing
------

Sign-off's worst paths are the same before and after in every mode, because
the ECO touches only ``ring_clk`` logic of the ring node, which has 40 ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns), release 1.0 / ECO 1
     - Hold, fast (ns), release 1.0 / ECO 1
     - Hold, slow (ns), release 1.0 / ECO 1
   * - func, bist, capture
     - +0.536 / +0.536
     - +0.029 / +0.029
     - +0.205 / +0.205
   * - shift
     - +12.019 / +12.019
     - +0.029 / +0.029
     - +0.205 / +0.205

The worst setup path is ``g_lane[2].u_lane.job_valid`` to
``u_engine.queue_head[2]`` in func, bist and capture, and the recovery of
``g_lane[3].u_lane.xr_ar_s4[7]`` from ``rst_n`` in shift. The worst hold path
at fast is ``g_lane[1].u_lane.job_addr[2]`` to ``B_ADDR[2]`` of
``g_lane[1].u_lane.u_accumulator_im.u_macro`` in every mode. At the endpoints
that the ECO touched (func, sign-off's worst path of each endpoint):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, slow (ns), before / after
     - Hold, fast (ns), before / after
   * - ``u_ring_node.loop_hold`` D
     - 18.166 / 17.730
     - 0.316 / 0.513
   * - ``u_ring_node.delay_word[23]`` SCD (scan from the stored hold bit)
     - 38.842 / 38.950
     - 0.233 / 0.204
   * - ``u_ring_node.read_low[4]`` D
     - 18.162 / 18.160
     - 0.256 / 0.256
   * - ``u_ring_node.read_low[5]`` D
     - 18.164 / 18.163
     - 0.315 / 0.315
   * - ``u_config_cdc.transfer_hold`` D
     - 36.077 / 36.073
     - 0.268 / 0.269

Sign-off of the ECO
-------------------

Lines of the ECO's sign-off run that bear on the change:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
           pass registers: 5780 of 5780 registers' next states proved equal to the synthesised netlist
           pass resets: 5780 of 5780 registers' resets and sets proved equal to the synthesised netlist
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 589 of 21805 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 0.81317 % (at most 1.6), 9.76 mV at clkbuf_leaf_680_clk (2082.68, 1228.95)
           pass drop/VSS: 0.74558 % (at most 1.6), 8.95 mV at clkbuf_leaf_669_clk (1869.48, 1254.58)
   PASS  goals        10 of 10 items passed
           note: nets_rerouted = 15, with no bound

The bench and the gate-level simulation run the patched testbench: its
twelve entries hold the new run ``hold`` and the release runs, with
``ring`` and ``bist`` sharing one entry (``+test=ring,bist``), because the
sign-off takes at most twelve. The mutation run draws from the patched RTL and
leaves the same seven survivors as release 1.0. Power at the workload is
134.92 mW against 135.41 mW for release 1.0. The workload run now writes
``LOOP`` at boot, since its value is no longer the reset value, and the cause
of the 0.4% was not looked into further.

Own checks
----------

``make eco1-checks`` ran release 1.0's own checks on the ECO's folder, and
each bad case failed as it must:

.. code-block:: text

   floorplan check: PASS
   PASS abstract: the ECO abstract equals release 1.0's
   PASS base layers: no base layer changed in build/gusty_ceq/eco1/gusty_ceq.gds, 6 interconnect layer/datatype pairs changed
   PASS scan shift: 8 chains, 5780 flip-flops, 256 bits through each (3.2 s)
   PASS reset x: 6 outputs known in all 596 samples after reset (0.3 s)
   PASS decap: 1293734 um2 of 1845508 um2 free row area, 70.1% (at least 60%)
   PASS spares share: 1375 spare cells in 138 groups, 2.85% of 48167 instances (at least 2%)
   PASS spares distance: farthest row point (1359.4, 865.6) um lies 107.2 um from a group (at most 150 um)
   PASS topmetal2: no shape on layer 134 in gusty_ceq
   PASS density: 35 rules of the kit's density deck on Activ, GatPoly, Metal1 to Metal5 and TopMetal1 with no marker, 1 TopMetal2 markers left to the chip
   PASS fill timing: with fill, worst setup 0.1532 ns (func slow), worst hold 0.0479 ns (func fast)
   PASS bist: 16 macros written and read at all 512 addresses (88064 accesses), bist_done at edge 5642, bist_fail low (4.5 s)
   PASS eco1 own checks
   PASS views

The spare check reads the map without the five used cells. The floorplan
check reads the ECO's final DEF, whose placement is release 1.0's. The mode
power check ran on the ECO layout, but its bad case ran on release 1.0 only:
it tests the activity's clock and scope against the constraints, not the
layout, and its own recursive make would remake release 1.0's stages in the
ECO's folder. The view read-back of the ECO gives the same differences as
release 1.0's within 2 ps.

Not checked
-----------

The testbench reads the tracked coefficients through the outputs, which are
rounded to 12 bits, and holds the reference model's coefficients unchanged,
so a drift of the design's coefficients smaller than the output's rounding
would pass. The model has no 1 us timing of the crossing. The base-layer
comparison measures areas, so texts and zero-area shapes are not compared.
The typical corner and floating fill were not timed, as for release 1.0.
