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

RESULTS_PATCH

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

RESULTS_FROZEN

Timing by mode
--------------

RESULTS_TIMING

Power at the peak window
------------------------

The workload run prints the first and last output beat while the integration
runs at full rate and the engine sweeps (``full_rate_start_ns`` 10,791.235 and
``full_rate_end_ns`` 113,178.806), and sign-off's power window names them, so
``power_mw`` and the IR drop are those of the peak-power workload. Releases
1.1 and 2.0 were measured at the same window with ``signoff run --only
power,ir`` on their own builds (release 1.1: ECO 1's layout of 4bd0ccc;
release 2.0: the layout of 744eb63).

RESULTS_POWER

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
     - RESULT_F1
     - passes (not seen)
   * - ``port_b_test_data_bit18_high``: test write data bit 18 stuck at 1
     - RESULT_F2
     - passes (not seen)
   * - ``port_b_test_write_enable_low``: test write enable stuck low
     - RESULT_F3
     - passes (not seen)
   * - ``port_b_test_address_bit7_high``: test address bit 7 stuck at 1
     - RESULT_F4
     - passes (not seen)
   * - ``port_b_read_data_bit27_low``: read data bit 27 stuck at 0
     - RESULT_F5
     - passes (not seen)
   * - ``port_b_read_data_late``: read data register loaded one cycle late
     - RESULT_F6
     - passes (not seen)

The release 2.0 column comes from scratch copies of release 2.0's sources
with each fault applied, whose main bench run ``ring,bist`` and clock-gating
run ``bist`` pass. ``make check-bist-bad-port-b`` holds ``B_DOUT[3]`` of one
applied table low in the final netlist; release 2.1's test fails it, and
release 2.0's passes it unseen.

Sign-off run
------------

RESULTS_RUN

Not covered
-----------

- ``B_BIST_WEN`` stuck at 1 is not caught: in M6 and M7 a port-B read that
  also writes stores the word it should read.
- The functional port-B nets and cells of the two-port macros (887 of each
  reach nothing else) are covered by neither the memory test nor scan.
- Faults between the two ports (a port-A read disturbed by a port-B write in
  the same cycle) are not tested; a March that reads port A while it writes
  port B would about double the macros' test power.
- A second mutant draw (seed 2, not the sign-off's) fails the overall bar at
  22 of 30; its memory-test survivors (``bist_a_men`` or one wrapper's
  ``B_BIST_MEN`` stuck high, ``bist_fail`` taken in the drain cycles, a test
  address bit inverted, extra loads of the port-B read register) change
  nothing that a fault-free simulation shows.
- Holding the port-B test data low while ``scan_en`` is high is measured only
  by the shift power, not by a bench.
