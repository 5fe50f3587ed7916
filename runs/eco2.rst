ECO 2, release 2.1
==================

ECO 2 makes the memory test write every two-port macro through port B, its
write port in function, and read it through port A, then write through port A
and read through port B (Design specification, Memory test). It goes into
release 2.0's routed database as a functional ECO: the cones of the changed
registers and macro pins are copied from the patched RTL's synthesis, placed
in free sites beside their loads and routed with every other net held. The
same release adds the power and IR drop at the peak-power window and a scan
description among the hand-off views. This record covers the decisions of the
ECO's stages and the ``make signoff`` run that rebuilt release 2.0, built the
ECO on its database and signed both off.

The patch
---------

``flow/eco2_patch.py`` evaluates release 2.0's final netlist and the patched
synthesis over one boundary (ports and the outputs of registers, clock gates
and macros), on 4,096 random vectors for all 16,059 endpoints and exactly over
the whole support of each endpoint of the memory test where that support has
at most 20 inputs (1,860 endpoints). A first trial left the controller's state
register out of the patch, because its end-of-test condition moved from
element 6 to element 7 and no random vector reached it. That ECO netlist
ended the test at edge 6,150. ``make check-bist`` with release 2.1's edge and
the sign-off's ``equiv`` and ``rtl`` both failed it (``u_mbist.state[0]`` to
``[2]``). An endpoint of the controller that is not proved equal is now
copied, which added the state register and ``bist_fail``.

On release 2.0's layout the patch changed 432 endpoints and added one: the
controller's 25 registers whose next state changed, its new register
``bist_s_men``, the twelve two-port macros' ``B_BIST_WEN`` and 384
``B_BIST_DIN`` pins, the four single-port macros' ``A_BIST_MEN`` pins, and the
tracked tables' read-condition registers, whose cone takes the test enable.
It copied 202 cells and created 203 nets; 558 release cells became unread
and were removed (396 ties of the port-B test pins, 162 gates of the old
cones).

Three decisions shaped the edit:

- The patched RTL drives all 384 ``B_BIST_DIN`` pins from one gate. Copied as
  it is, that net ran across the die, and its buffer tree, 16 buffers in a row
  along each macro's pin edge, ended its path at -1.79 ns. Each ``B_BIST_DIN``
  pin lies 0.5 um from the ``A_BIST_DIN`` pin of its bit, and release 2.0's
  port-A test data tree already brings the command data to every bit. Each of
  that tree's 87 nets at the macros therefore drives a gate of its own
  (``scan_en`` low and the command data), placed beside the net's driver,
  which drives the port-B pins of the same bits. Equivalence with the patched
  synthesis proves the change.
- A new load on a buffered tree (the ``bist_a_wen`` tree for the twelve
  ``B_BIST_WEN`` pins, ``scan_en``) goes to the tree's net nearest to it with
  fewer than eight loads, through buffers and inverter pairs, so that the
  tree's root keeps its load. The new register takes its clock, reset and
  scan enable from the controller register beside it.
- With every net free, the router moved neighbouring wires: a lane bus net
  grew from 0.258 to 0.328 pF and a launch clock branch gained 60 ps, and the
  worst setup slack fell to +0.441 ns, then +0.563 ns with the clock nets held.
  The edit now routes only the nets it touched and those whose low wires
  cover a new pin, and holds every other net as special wiring during the
  route. Release 2.0's paths then keep their slack to within 2 ps on the
  open extractor's parasitics.

One release net (``net16412``, 294 fF of 300 at slow in release 2.0) read
317.9 fF at sign-off on the first trial, because an ECO wire now runs beside
it. The repair stage frees every release net that the change took over a
limit for the design repair, which buffers it with a new cell.

Frozen table
------------

Sign-off's ``frozen`` compares the final DEF with release 2.0's final DEF.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Reason
   * - Release cells moved or resized
     - 0
     -
   * - Release cells removed: ties of ``B_BIST_WEN`` and ``B_BIST_DIN``
     - 396
     - the memory test now drives these pins
   * - Release cells removed: gates of the old cones
     - 162
     - their endpoints take the new cones
   * - ECO cells added
     - 401
     - 201 copied cells and the new register, 87 port-B data gates, 112 buffers and hold cells of the repairs
   * - Fill and decap removed (not counted by ``frozen``)
     - 1,953 (1,138 decap)
     - room for the new cells beside their loads
   * - Fill added (not counted)
     - 2,348
     - the gaps that the new cells left

The removed cells are the frozen table's exceptions, written by the edit stage
and committed as ``signoff/gusty_ceq_eco2_frozen.toml``; ``make
eco2-check-frozen`` compares the two. The repair stage's own check found all
209,813 release cells that the ECO kept at their place, master and
orientation. Decap still covers 69.5% of the free row area (release 2.0:
70.2%), and the spares 2.92% of the instances within 106.6 um (release 2.0:
2.91%, 106.6 um). The abstract equals release 2.0's byte for byte.

Timing by mode
--------------

Sign-off slack, release 2.0 (its sign-off in the same run) against release
2.1:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 2.0 (ns)
     - Setup, 2.1 (ns)
     - Hold, 2.0 (ns)
     - Hold, 2.1 (ns)
   * - func, bist, capture at slow
     - +0.618
     - +0.617
     - +0.216
     - +0.212
   * - func, bist, capture at fast
     - +2.928
     - +2.929
     - +0.099
     - +0.099
   * - shift at slow
     - +11.899
     - +11.889
     - +0.301
     - +0.295
   * - shift at fast
     - +16.638
     - +16.635
     - +0.100
     - +0.099

The worst setup path at slow is release 2.0's own (lane 0's
``bypass_s3`` to ``xr_ai_s4[22]``). With the fill held at ground the worst
setup slack at slow falls to +0.156 ns (release 2.0: +0.280 ns) and hold
stays at +0.096 ns. The fill's worst path is lane 3's ``job_sum_re[26]`` to
the engine's ``queue_head[30]`` in both releases; without fill it keeps its
slack, and its net's extracted capacitance grew by 2.3 fF only, so the loss
lies in the metal fill that the GDS merge draws around the ECO's new wires.
It misses release 2.1's target of +0.270 ns and stands in the pending list.

Power at the peak window
------------------------

The workload run prints the first and last output beat while the integration
runs at full rate and the engine sweeps (``full_rate_start_ns`` 10,791.235 and
``full_rate_end_ns`` 113,178.806), and sign-off's power window names them, so
``power_mw`` and the IR drop are those of the peak-power workload. Releases
1.1 and 2.0 were measured at the same window with ``signoff run --only
power,ir`` on their own builds (release 1.1: ECO 1's layout of 4bd0ccc;
release 2.0: the layout of 744eb63).

.. list-table::
   :header-rows: 1

   * - Sign-off (mW)
     - 1.1 at the window
     - 2.0 at the window
     - 2.1 at the window
     - 1.1 whole run
     - 2.0 whole run
   * - Total (``power_mw``)
     - 155.44
     - 146.90
     - 146.95
     - 134.92
     - 126.53
   * - Macros
     - 87.96
     - 87.96
     - 87.96
     - 71.33
     - 71.33
   * - Sequential
     - 34.99
     - 27.99
     - 27.99
     - 33.23
     - 26.38
   * - Clock network
     - 13.07
     - 10.80
     - 10.82
     - 12.88
     - 10.68
   * - Combinational
     - 19.42
     - 20.16
     - 20.17
     - 17.48
     - 18.14
   * - Leakage
     - 0.09
     - 0.09
     - 0.09
     - 0.09
     - 0.09
   * - IR drop, VDD (%)
     - 0.94
     - 0.90
     - 0.90
     - 0.81
     - 0.77

Release 2.1 draws 0.05 mW more than release 2.0 at the window (goal: at most
0.5 mW more), most of it in the new gates' clock and data nets. The memory
test draws 67.7 mW (release 2.0: 74.4 mW), because its data nets change only
between elements, and scan shift 20.3 mW (release 2.0: 20.2 mW; bound 20.5
mW), with the port-B test data held low.

Release 2.0 cuts release 1.1's power by 8.55 mW, 5.50%, at the peak window
(155.44 to 146.90 mW), against 6.22% on the whole run (134.92 to 126.53 mW).
The 5.9% cut that release 2.0's power job aimed at is not met at the peak
window: the macros, which both releases share, draw 87.96 mW there against
71.33 mW over the whole run, so the same saving in the logic is a smaller
share.

The own breakdown read 138.7 mW where sign-off read 126.5 mW on release 2.0.
Traced at the same window, the difference came from these causes:

.. list-table::
   :header-rows: 1

   * - Cause
     - Effect (mW)
   * - Window: sign-off averaged the whole run (114.4 us), the breakdown the full-rate stretch (102.4 us). The macros' clock-pin energy depends on their enables, whose duties the timer multiplies as if they were independent; at full rate the accumulator enables are high 88% and 100% of the time against 78% and 90% over the run.
     - +20.36 on sign-off's side, +16.62 of it in the macros
   * - The router's timer applies a pin's unconditioned internal power table only where no state table holds; OpenROAD, which sign-off uses, adds it in every state (a flip-flop that holds while its clock runs: 2.60 against 5.24 uW)
     - -6.95 on the breakdown's side, 6.82 of it in flip-flops
   * - OpenROAD took no activity on the macros' read data nets, and a clock left in the session overrode the dump on gated branches
     - -0.22, fixed
   * - The four-state simulation keeps the accumulator words unknown until each is first written (to 26.8 us), where sign-off's two-state run starts them random
     - -1.0, left

The breakdown now takes its power in OpenROAD with the router's activity, and
reads 145.92 mW against sign-off's 146.90 mW for release 2.0 at the window
(-0.66%) and 154.45 against 155.43 mW for release 1.1 (-0.64%), inside the 1%
bound.

Faults
------

Each fault patches ``rtl/ceq_sram_tp512x32.sv``, the two-port wrapper, on a
macro's port-B test pins or its port-B read data, in a copy of the project in
which ``make eco2-sources`` then applies the ECO's patches. Each must fail the
main bench's memory-test run with ``bist_fail`` high.

.. list-table::
   :header-rows: 1

   * - Fault (file under ``tests/cases/faults/``)
     - Release 2.1
     - Release 2.0's memory test
   * - ``port_b_test_data_bit5_low``: test write data bit 5 stuck at 0
     - caught (memory-test run fails, ``bist_fail`` high)
     - passes (not seen)
   * - ``port_b_test_data_bit18_high``: test write data bit 18 stuck at 1
     - caught (memory-test run fails, ``bist_fail`` high)
     - passes (not seen)
   * - ``port_b_test_write_enable_low``: test write enable stuck low
     - caught (memory-test run fails, ``bist_fail`` high)
     - passes (not seen)
   * - ``port_b_test_address_bit7_high``: test address bit 7 stuck at 1
     - caught (memory-test run fails, ``bist_fail`` high)
     - passes (not seen)
   * - ``port_b_read_data_bit27_low``: read data bit 27 stuck at 0
     - caught (memory-test run fails, ``bist_fail`` high)
     - passes (not seen)
   * - ``port_b_read_data_late``: read data register loaded one cycle late
     - caught (memory-test run fails, ``bist_fail`` high)
     - passes (not seen)

The release 2.0 column comes from scratch copies of release 2.0's sources
with each fault applied, whose main bench run ``ring,bist`` and clock-gating
run ``bist`` pass. ``make check-bist-bad-port-b`` holds ``B_DOUT[3]`` of one
applied table low in the final netlist; release 2.1's test fails it, and
release 2.0's passes it unseen.

Sign-off run
------------

One ``make signoff THREADS=4`` from a clean checkout of commit 5d42748, in a
new, empty build folder, took 158 minutes (22:08 to 00:47). It rebuilt release
2.0's final DEF and netlist byte for byte equal to those of 744eb63, and:

::

    SIGNOFF PASS gusty_ceq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gusty_ceq-eco2: 31 passed; not applicable: rebuilt, levels, record
    ECO 2 own checks missed: eco2-check-frozen check-scan check-scan-bad power-breakdown
    power-breakdown-bad check-stage-timing
    FAIL eco2-check-frozen, not in the pending list
    pending: check-stage-timing
    FAIL make signoff: see the failures above

Release 2.0's own checks all passed, so the ECO's sign-off started. Two
faults of the project's own make rules made five of the ECO's own checks
miss:

- The frozen-exceptions check ran with the ECO's folder as ``BUILD``, and
  the ECO's make rules, which named release 2.0's folder as ``BUILD``, then
  named the ECO's own. The check remade the ECO's patch against the ECO's own
  netlist and release 2.0's placement stages inside the ECO's folder, until
  it was stopped 90 s later, and overwrote the ECO's chain record and patch
  files there, so the scan shift check and its bad case that followed read
  release 2.0's chain lengths. Release 2.0's spare map, written through a
  link by that remade stage, came out byte for byte the same. Commit b78aa15
  names release 2.0's folder apart (``RELEASE_BUILD``) and gives the check no
  prerequisite. With the ECO's files restored (copies from a development run
  of the same edit stage, whose frozen table and chain lengths equal the
  release run's), ``make eco2-check-frozen``,
  ``make check-scan`` and ``make check-scan-bad`` pass on the release run's
  ECO folder: the edit stage removed the cells of the committed table, 8
  chains of 5,798 flip-flops shift 256 bits each, and the broken chain 3 of
  the bad case fails.
- The power breakdown classes buffers by the router's name prefixes, and the
  buffers that the ECO copies from its synthesis (``eco2_cell``) carry none
  that it knew. They now count with the other buffers (commit b245a79). Run again on the release
  run's ECO folder, the breakdown reads 145.94 mW against sign-off's 146.95 mW
  (-0.69%), and its three bad cases fail.

The ECO's final stage reads the fast corner's setup 77 ps under sign-off (the
pending row of release 2.0, 44 ps there). Every other own check of both
layouts passed and failed on its bad case, among them ``make check-bist``
(edge 7,178, 106,496 accesses) and its port-B bad case, ``make mode-power``
within its bounds, ``make check-views``, the density, decap, spare and fill
checks, and ``make check-scan-order`` with both bad cases.

A second ECO sign-off run of the same folder, started by hand 25 minutes
earlier without ``--record``, passed the same 31 checks and failed only
``record``, which has no row for the ECO until a ``--record`` run.

Not covered
-----------

- ``B_BIST_WEN`` stuck at 1 is not caught: in M6 and M7 a port-B read that
  also writes stores the word it should read.
- The functional port-B nets and cells of the two-port macros (887 of each
  reach nothing else) are covered by neither the memory test nor scan.
- Faults between the two ports (a port-A read disturbed by a port-B write in
  the same cycle) are not tested; a March that reads port A while it writes
  port B would about double the macros' test power.
- The sign-off's draw catches 26 of 30 and 16 of 20 mutants. The memory
  test's survivors are a collar's fail flag without its reset, cleared at every
  start and read only at the end, and ``BIST_EN`` rising one cycle early
  (``count == 3'd1`` with a bit inverted); neither shows at a port. The other
  six survive release 2.0 as well: the bist synchronizer's first stage and a
  lane's ``beat_s4`` without reset, the overflow sticky bit's clear stuck, a
  lane's applied-table read left enabled in the memory test, the aligner's
  ``frame_start`` stuck at 1 in the load of ``first_q``, and a port-B read
  enable register stuck at 1.
- A second mutant draw (seed 2, not the sign-off's) fails the overall bar at
  22 of 30; its memory-test survivors (``bist_a_men`` or one wrapper's
  ``B_BIST_MEN`` stuck high, ``bist_fail`` taken in the drain cycles, a test
  address bit inverted, extra loads of the port-B read register) change
  nothing that a fault-free simulation shows.
- Holding the port-B test data low while ``scan_en`` is high is measured only
  by the shift power, not by a bench.
