Integration notes
=================

gusty_ceq is delivered as a hard block for the chip's top level. It sits
between the channelizer on its west edge and the beamformer on its east edge,
with the register ring on its north edge and the test ports on its south
edge. Eight copies serve a 48-antenna, dual-polarization station. One
layout serves two speed grades, with ``clk`` at 133.33 MHz (7.5 ns) or at
120 MHz (8.333 ns). The figures below come from the release 4.1 run (README,
Targets and results) unless a paragraph names another run.

Hand-off views
--------------

The chip takes release 4.1. ``make handoff`` builds its views from a clean
checkout into ``build/gusty_ceq/``, and ``make scan-description`` adds the
scan description; ``make signoff`` builds both. None of them is committed.
Releases, below, names the commits of the earlier layouts.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Filled layout
     - ``gusty_ceq.gds``
   * - Abstract
     - ``gusty_ceq.lef``
   * - Timing models at slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C)
     - ``gusty_ceq_slow.lib``, ``gusty_ceq_typ.lib``, ``gusty_ceq_fast.lib``
   * - Final netlist, without and with supply pins
     - ``gusty_ceq.v``, ``gusty_ceq_power.v``
   * - Parasitics of the routed layout, one file a corner
     - ``gusty_ceq_slow.spef``, ``gusty_ceq_typ.spef``, ``gusty_ceq_fast.spef``
   * - Constraints of each mode as applied to the final layout, at 120 MHz
     - ``gusty_ceq_func.sdc``, ``gusty_ceq_bist.sdc``, ``gusty_ceq_shift.sdc``, ``gusty_ceq_capture.sdc``
   * - The same at 133.33 MHz (scan shift is the same at both grades)
     - ``gusty_ceq_func_133.sdc``, ``gusty_ceq_bist_133.sdc``, ``gusty_ceq_capture_133.sdc``
   * - Spare-cell map
     - ``gusty_ceq_spares.txt``
   * - Placed and routed layout
     - ``gusty_ceq.def``
   * - Scan description (release 2.1)
     - ``gusty_ceq_scan.txt``

Each timing model is written in a session with its corner alone, so the fast
model carries the fast clock-to-output delays. The models are written from
the functional constraints without a driving cell on the inputs, because the
chip's own drivers take that place. The parasitics are extracted with the
kit's rules and scaled as the sign-off timing scales them (capacitance times
1.12 at slow and 0.88 at fast).

``make check-views`` reads the views back against the layout and the
sign-off timing, as described in Checks of the views below.

Outline and supply
------------------

The outline was frozen with the RTL.

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Area (um2)
   * - Die
     - 0, 0
     - 2681.28, 1912.68
     - 5,128,472
   * - Core
     - 20.16, 22.68
     - 2661.12, 1890.00
     - 4,931,517

Signals use Metal1 to Metal5 only, and the supply straps TopMetal1. The
abstract obstructs Metal1 to TopMetal1 over the whole outline, and the block
draws nothing on TopVia2 or TopMetal2, so the chip may route its grid and its
own signals on TopMetal2 over the whole outline.

The block has one supply pin per rail, ``VDD`` and ``VSS``, each with six
TopMetal1 shapes of 10 um width on the north and south edges. They are the
ends of the block's TopMetal1 straps, and the only places where supply enters.
The chip's TopMetal2 grid must drop onto all twelve. ``VDDARRAY`` of the
SRAMs is joined to ``VDD`` inside the block.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edges
     - Strap centres (x, um)
   * - ``VDD``
     - north and south
     - 451.41, 1351.41, 2251.41
   * - ``VSS``
     - north and south
     - 488.91, 1313.91, 2213.91

Pins
----

Every signal pin is one rectangle on the edge that the data flow gives it.
The floorplan places each pin from ``flow/pin_positions.txt``, the positions
of release 1.0's layout, so releases 1.0, 1.1 and 2.0 have the same pins.
The table is printed from the abstract of the release run by
``python3 scripts/pin_table.py build/gusty_ceq/gusty_ceq.lef``. Positions run
along the edge from the lower or left corner of the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Pins
     - Layer
     - Position along the edge (um)
   * - west
     - ``clk``
     - 1
     - Metal3
     - 962.30 to 962.50
   * - west
     - ``rst_n``
     - 1
     - Metal3
     - 975.74 to 975.94
   * - west
     - ``s_axis_noise_tdata``
     - 16
     - Metal3
     - 2.30 to 1904.26
   * - west
     - ``s_axis_noise_tuser``
     - 1
     - Metal3
     - 954.62 to 954.82
   * - west
     - ``s_axis_noise_tvalid``
     - 1
     - Metal3
     - 919.10 to 919.30
   * - west
     - ``s_axis_sample_tdata``
     - 64
     - Metal3
     - 182.78 to 1583.62
   * - west
     - ``s_axis_sample_tuser``
     - 1
     - Metal3
     - 889.34 to 889.54
   * - west
     - ``s_axis_sample_tvalid``
     - 1
     - Metal3
     - 879.74 to 879.94
   * - north
     - ``VDD``
     - 3
     - TopMetal1
     - 446.41 to 2256.41
   * - north
     - ``VSS``
     - 3
     - TopMetal1
     - 483.91 to 2218.91
   * - north
     - ``ring_clk``
     - 1
     - Metal2
     - 727.76 to 727.96
   * - north
     - ``ring_in_data``
     - 8
     - Metal2
     - 626.96 to 670.84
   * - north
     - ``ring_in_valid``
     - 1
     - Metal2
     - 611.00 to 611.20
   * - north
     - ``ring_out_data``
     - 8
     - Metal2
     - 605.96 to 612.88
   * - north
     - ``ring_out_valid``
     - 1
     - Metal2
     - 622.76 to 622.96
   * - north
     - ``ring_rst_n``
     - 1
     - Metal2
     - 602.60 to 602.80
   * - east
     - ``m_axis_eq_tdata``
     - 96
     - Metal3
     - 81.98 to 1840.90
   * - east
     - ``m_axis_eq_tuser``
     - 1
     - Metal3
     - 1135.10 to 1135.30
   * - east
     - ``m_axis_eq_tvalid``
     - 1
     - Metal3
     - 679.10 to 679.30
   * - south
     - ``VDD``
     - 3
     - TopMetal1
     - 446.41 to 2256.41
   * - south
     - ``VSS``
     - 3
     - TopMetal1
     - 483.91 to 2218.91
   * - south
     - ``bist_done``
     - 1
     - Metal2
     - 1129.28 to 1129.48
   * - south
     - ``bist_fail``
     - 1
     - Metal2
     - 1131.80 to 1132.00
   * - south
     - ``bist_mode``
     - 1
     - Metal2
     - 1047.80 to 1048.00
   * - south
     - ``bist_start``
     - 1
     - Metal2
     - 1074.68 to 1074.88
   * - south
     - ``scan_en``
     - 1
     - Metal2
     - 1183.04 to 1183.24
   * - south
     - ``scan_in``
     - 8
     - Metal2
     - 2.00 to 8.08
   * - south
     - ``scan_out``
     - 8
     - Metal2
     - 1364.48 to 1392.40
   * - south
     - ``test_mode``
     - 1
     - Metal2
     - 1075.52 to 1075.72

Clocks and port budgets
-----------------------

``clk`` enters on the west edge and ``ring_clk`` (25 MHz) on the north edge.
One layout serves both speed grades of ``clk``, and the grade is chosen by
the clock that the chip gives it.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` in func, bist and capture
     - ``clk`` in scan shift
     - ``ring_clk``
     - Sign-off configuration
   * - 133 MHz
     - 7.5 ns
     - 40 ns
     - 40 ns
     - ``signoff/gusty_ceq_133.toml``
   * - 120 MHz
     - 8.333 ns
     - 40 ns
     - 40 ns
     - ``signoff/gusty_ceq.toml``

The two clocks are asynchronous in every mode, and every crossing is
synchronized inside the block. Both clock pins appear in the timing models as
clock pins, with the setup, hold and clock-to-output arcs of the ports that
they time. The models do not depend on the grade, and the constraint views
of each grade are handed off (Hand-off views).

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Fast (ns)
   * - ``clk`` and ``ring_clk``, earliest, mean and latest of the 6,293 register and macro clock pins
     - 1.30, 2.28, 2.94
     - 0.59, 1.01, 1.25

The figures are the rising-edge insertion delays from the clock pin on the
extracted final layout (``make clock-report``), with ``test_mode`` free so
that the spare flip-flops count too. ``clk`` has 1,210 buffers and 67 gates,
9 to 14 levels above a sink, and ``ring_clk`` 115 buffers and 17 gates. The
repairs at 7.5 ns deepened the tree, so every ``clk`` arrival is about 0.1 to
0.2 ns later at slow than in release 3.0. The SRAM macros and their read data
banks are on branches of their own (Design specification, Read data banks):
an applied or accumulator bank is clocked 0.17 to 0.18 ns after its macro at
slow and a tracked table's gated bank 0.50 to 0.53 ns after it, which the
reads' timing inside the block uses and no port sees.

The port budgets count from the mean arrival of the clock at the block's
port registers, not from the clock pin. The chip's clock tree must therefore
deliver ``clk`` to the registers of the channelizer and the beamformer at the
time that it reaches the block's port registers, which is the mean arrival
above after the clock pin (about 2.3 ns at slow). The timing models include that delay in
their arcs, so a top-level timing run with the models sees it directly. The
budgets are the same in nanoseconds at both grades, since the neighbours'
clock-to-output and the channel's wires do not shrink with the clock.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget inside the block
   * - Sample inputs
     - arrive 3.3 ns after the clock
   * - Noise inputs
     - arrive 3.7 ns after the clock
   * - Equalized output
     - valid 4.2 ns before the next clock, into 30 fF
   * - Ring inputs and outputs
     - 18 ns, on ``ring_clk``
   * - Test ports
     - 20 ns, and every port 20 ns in scan shift

``bist_mode``, ``bist_start``, ``rst_n`` and ``ring_rst_n`` are asynchronous
inputs with a 20 ns bound to their synchronizers. ``bist_done`` and
``bist_fail`` are static once the memory test ends and are bounded by 20 ns.
In scan shift ``scan_en`` is bounded by 20 ns from its pin to every scan
enable and memory enable, after the chip's 20 ns (Scan description).

Power
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Activity
     - Power at typical (mW)
     - Macros (mW)
     - Source
   * - Functional, peak workload, 133.33 MHz
     - bench ``workload`` run at 7.5 ns from its first to its last output beat at full rate with the engine sweeping (10,192 to 102,345 ns)
     - 163.86
     - 97.65
     - sign-off power check, 133 MHz configuration
   * - Functional, peak workload, 120 MHz
     - the same run at 8.333 ns (10,791 to 113,179 ns)
     - 147.52
     - 87.89
     - sign-off power check, 120 MHz configuration
   * - Memory test, 133.33 MHz
     - the memory test of all 16 macros on the final netlist, ``clk`` at 7.5 ns
     - 73.36
     -
     - ``make mode-power``
   * - Memory test, 120 MHz
     - the same at 8.333 ns
     - 66.06
     -
     - ``make mode-power``
   * - Scan shift
     - 256 bits through every chain at 25 MHz
     - 21.09
     -
     - ``make mode-power``

Each figure comes from the activity of a simulation on the extracted layout
at the typical corner (1.2 V, 25 C). The macros' share rests on the SRAM
models' internal power for the activity seen at their pins, so it is an
estimate. The memory test and scan shift draw less than the workload, so the
workload sizes the grid. The sign-off's drop analysis takes the workload's
currents at the same corner, against its 1.2 V supply.

The grade costs power at both clocks. At 120 MHz release 4.1 draws 147.52 mW
against release 3.0's 146.69 mW: the repairs aimed at 7.5 ns, the larger
cells and the hold cells around the later banks (2,618 hold buffers against
release 3.0's 1,507), and the branch buffers at the macros. Release 4.0's
layout of the same outline drew 149.27 mW with 2,410 hold buffers. Scan shift
draws 21.09 mW against release 3.0's 20.96 mW. The test points' observe logic
draws 0.57 mW at the window by the project's own breakdown, none of it clock
power. The macros are idle in scan shift, since their memory enables are held
low while ``scan_en`` is high, and the port-B test data is held low then too.

The block's own static drop at the peak power, fed at its twelve pins, is
12.2 mV (1.02%) on the worse rail at 133.33 MHz and 11.0 mV (0.92%) at 120 MHz.
The requirements allow a static drop of 2% per rail at 1.25 times the peak
workload's power. The block's own drop grows in proportion with the power,
to about 1.27% (15.3 mV) at 133.33 MHz, so the rest of the 2% is left to the
chip's grid from its supply down to the block's pins.

Reset
-----

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers. ``rst_n`` must stay low for at least 4 ``clk``
cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles. Either may be
asserted alone. After ``rst_n`` is released the block writes every
coefficient table once (512 cycles) and drops input beats until that pass
ends. The first beat that can be accepted is the one sampled at the 515th
rising edge of ``clk`` after the first edge that samples ``rst_n`` high.
Interface of gusty_ceq, Resets, gives the effect of each reset in full.

Test access
-----------

``test_mode`` high bypasses both reset synchronizers and opens every clock
gate through its test enable. Eight scan chains run from ``scan_in[k]`` to
``scan_out[k]`` while ``scan_en`` is high. Chains 0 to 6 hold the ``clk``
registers and chain 7 the ``ring_clk`` registers, so no chain mixes clocks and
no lockup latch is needed. Shift runs at 25 MHz on both clocks, and every test
port is budgeted at 20 ns in shift.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
   * - 0 to 5
     - ``clk``
     - 783
   * - 6
     - ``clk``
     - 778
   * - 7
     - ``ring_clk``
     - 462

The chains hold 5,938 flip-flops, the 124 observe flip-flops of the test
points among them. The 276 spare flip-flops are placed after the chains are
stitched and are on none. They are clocked in shift and capture through the
spare clock gates (Spare cells), with their data and reset tied low. ``make
check-scan`` shifts 256 bits through every chain of the final netlist in
simulation.

In capture every gated bank is clocked, so a bank whose gate was its only
load condition takes its next-state value in every capture cycle. Scan
patterns must be generated for release 4.1's netlist from its scan
description, and those of earlier releases do not apply, since the new layout
stitched its chains afresh.

Every functional macro input that is not tied is observed in capture. Each
memory wrapper's ``observe`` bank (8 flip-flops for a two-port macro, 7 for a
single-port macro) takes the exclusive-or of groups of its macro's pins, at
the pin's end of each net, after every buffer and delay cell (Design
specification, Test points). The banks are clocked only while ``test_mode``
is high. A stuck net between a register and a macro pin therefore changes a
captured bit, and the chip's pattern generation sees these nets as ordinary
logic in front of the observe flip-flops. The 408 pins tied to a constant
(``A_DIN``, ``A_WEN`` and ``B_REN`` of the two-port macros) cannot be tested.
``make check-scan-capture`` plants stuck-at faults on those nets in the final
netlist and finds each in a scan capture.

The memory test runs on all 16 macros through their own test ports. On the
twelve two-port macros it runs March C- with every write through port B and
every read through port A, then two elements that write through port A and
read through port B, then one that reads port A while port B writes the word
256 away in the same cycle, and a last read through port A. The four
single-port macros run March C- on their one port beside the first six
elements. The test takes 16 times 512 cycles. With ``bist_mode`` high, a
rising ``bist_start`` starts it, and ``bist_done`` rises at the 8,202nd rising
edge of ``clk`` after the edge that first samples ``bist_start`` high
(release 2.1: the 7,178th), within 8,224 cycles. A start first sampled during
the mode entry counts from the entry's fourth edge (Interface of gusty_ceq,
Memory test). ``bist_fail`` is then high
if any macro failed. The Design specification, Memory test, gives the
elements and the faults each finds.

Both status outputs are set on the same ``clk`` edge, and the constraints of
func, bist and capture hold the rise of ``bist_done`` at its pin behind
``bist_fail`` at its pin, at every corner and with the sign-off's on-chip
variation and hold uncertainty. The chip may therefore read ``bist_fail`` in
the same sample that first shows ``bist_done`` high. Sign-off reports the
relation as the output hold of ``bist_done``.

Scan description
~~~~~~~~~~~~~~~~

``gusty_ceq_scan.txt`` gives the chip's pattern generation the scan chains
and the protocol. ``make scan-description`` writes it from the final netlist,
tracing every chain from its scan-in port through buffers and inverters to
its scan-out port. It writes nothing and fails when a chain does not reach its
scan-out port, a flip-flop is on no chain, a chain mixes clocks or a cell is
not in the kit. The spare flip-flops are counted apart, since all their inputs
are tied. The file is plain text with one record a line and comments after
``#``. Its header names the netlist and its SHA-256 sum.

.. list-table::
   :header-rows: 1

   * - Record
     - Contents
   * - ``mode``
     - levels of ``test_mode`` and ``scan_en`` in shift and in capture
   * - ``clock``
     - shift period, capture period and enable spacing of each clock port, in ns
   * - ``sequence``
     - load, capture and unload steps, with the rising edges of each
   * - ``chain``
     - index, scan-in and scan-out port, clock and length
   * - ``flop``
     - chain, position and instance name

Positions count from the scan input. Position 1 is the flip-flop that
``scan_in[k]`` feeds, and the last position drives ``scan_out[k]``, so after
a load position 1 holds the last bit shifted in. A flip-flop or chain behind
an odd number of inverters is marked ``inverted``, and release 2.0 has none.

Shift holds ``test_mode`` and ``scan_en`` high, with both clocks at 40 ns
(25 MHz). Capture holds ``test_mode`` high and ``scan_en`` low and takes one
rising edge of each chain's clock. ``rst_n`` and ``ring_rst_n`` are held high
throughout. The levels and periods are read from the shift and capture
constraints, and the capture periods from the 120 MHz capture constraints,
which serve both grades.

``scan_en`` may change at its pin no sooner than a clock edge and must be
stable within its 20 ns budget after it. Its tree then takes several
nanoseconds to reach the 5,938 scan enables, the 56 memory enables of the 16
wrappers, the 384 ``B_BIST_DIN`` pins that the controller holds low in shift
and 44 register data inputs. The capture edge of a clock must therefore
follow the last shift edge by no less than the larger of its capture period
and its enable spacing, and the first shift edge of the next load must
follow the capture edge by no less than the enable spacing. A clock's enable spacing is its shift period less the worst setup
slack of the paths from ``scan_en`` to the pins of that clock, with
``scan_en`` at its 20 ns budget against that clock.
``make scan-description`` times them on the final layout in scan shift at
slow and at fast (``flow/scan_enable.tcl``) and writes the larger figure of
each clock into the ``clock`` record. It fails when a spacing is longer than
the shift period.

.. list-table::
   :header-rows: 1

   * - Clock
     - Capture period
     - Enable spacing, slow
     - Enable spacing, fast
     - Capture edge after the last shift edge
   * - ``clk``
     - 8.333 ns
     - 28.451 ns
     - 23.524 ns
     - 28.451 ns
   * - ``ring_clk``
     - 40 ns
     - 25.001 ns
     - 22.395 ns
     - 40 ns

The figures are those of release 4.1's layout. Each layout has its own, and
the chip's test program must take them from the description of the netlist
that it tests. On ``clk`` the spacing, not the capture period, sets the
interval, so capture on ``clk`` is not at speed.

Sign-off times the same paths in scan shift, where ``scan_en`` is free, with
a 20 ns bound from its pin (``set_max_delay``) in place of a clock relation,
because ``scan_en`` drives the registers of both clocks. Its hold is timed
against the last shift edge of each clock. The bound keeps every spacing
within the shift period.

``make check-scan-order`` loads a maximal-length sequence of degree 13 into
every chain through the scan-in ports in a shift-mode simulation of the final
netlist. After each of the last 16 shifts it reads the Q pin of every listed
flip-flop by instance name and compares it with the bit that the flip-flop's
position predicts, and each scan-out port with the chain's last position. Any
two positions of such a sequence differ within 14 consecutive shifts, so two
swapped flip-flops always fail, which a shift through the chain cannot show.
``make check-scan-order-bad`` swaps flip-flops 100 and 101 of chain 3 in a
copy of the description. ``make scan-description-bad`` ties the scan input
of that chain's 100th flip-flop low in a copy of the netlist, and gives
``clk`` an enable spacing 0.5 ns longer than the shift period in a copy of
the slow timing. All three must fail. On release 4.1 the description lists
the chains of the table above and the check passes. ``make
check-scan-capture`` simulates one capture through the test points for each
planted fault (Test access).

Spare cells
-----------

Spare groups of two NAND2, two NOR2, two inverters, a MUX2, two flip-flops
and a buffer are placed on a grid of 200 um pitch, so that a group lies
within 150 um of every point of the standard-cell area. Their inputs are tied
low through their own tie cells and the flip-flops are held in reset, so
every output is constant.

The spare flip-flops are clocked through spare clock gates, one for each
region of a 6 by 4 grid over the core (``spare_clock_gate_0`` to
``spare_clock_gate_23``, where a region holds a group). Each gate's enable is
tied low by its own tie cell and its test enable is ``test_mode``, so the
spare flip-flops stand still in function and are clocked in shift and
capture. The clock tree builds and balances each gate's branch like any other
gated branch. ``make backend-checks`` shows on the final netlist and DEF that
every spare flip-flop is clocked through a spare gate whose enable is tied low.

``gusty_ceq_spares.txt`` has one line per cell with the columns ``group``,
``instance``, ``cell``, ``x_um`` and ``y_um`` (lower left corner of the
cell), after a title line. The spare clock gates are listed under the group
``spare_clock``. A metal-only change picks the group nearest the logic to be
changed, disconnects the inputs of the cells it needs from their tie nets, and
wires them on the existing metal layers, so that the base layers of the GDS
stay as they are.

A change that takes a spare flip-flop also opens its region's gate. The
gate's ``GATE`` pin is disconnected from its tie and wired to a net that is
high in operation, such as the output of the core reset synchronizer
(``u_core_reset.stage2``), and not to a tie-high cell: the timers pass no
clock edge through a gate whose enable is held constant at 1, so the taken
flip-flop would go untimed. Every spare flip-flop of that region is then
clocked, which costs about 3 uW each at the workload (0.745 mW for all 276 in release 1.1, Runs, Power recovery). The flip-flop's reset
and data pins are wired as the change needs. Its clock arrives through the
region's balanced branch, so no hold cell is needed beyond what the new path
itself asks for.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout
     - Function
   * - 1.0
     - 700c1ab
     - first full layout
     - ``LOOP`` resets to 0x0002, ``ID`` reads 0xCE14
   * - 1.1
     - 4bd0ccc
     - release 1.0's layout with one metal-only change (ECO 1), five spare cells wired on Metal1 to Metal3
     - ``LOOP`` resets to 0x0102 (``hold`` set), ``ID`` reads 0xCE24
   * - 2.0
     - 744eb63
     - new layout from synthesis on the same outline, pins, floorplan and grid, with clock gating and quiet spare flip-flops
     - as release 1.1
   * - 2.1
     - eaef493
     - release 2.0's layout with one functional ECO (ECO 2): the memory test's new cones placed in free sites, every other cell at its place and size
     - as release 2.0, with the memory test through both ports of the two-port macros
   * - 3.0
     - a0654fc
     - new layout from synthesis on the same outline, pins and grid, with test points on every functional macro input
     - as release 2.1, with the memory test's elements M8 and M9
   * - 4.0
     - 1cac56b
     - new layout from synthesis on the same outline, pins and grid, closed at 7.5 ns, with each macro and its read data bank on one clock branch; signed off at 133.33 MHz and at 120 MHz
     - as release 3.0
   * - 4.1
     - this release
     - new layout from synthesis on release 4.0's outline, pins, grid and clock structure, closed at 7.5 ns; signed off at 133.33 MHz and at 120 MHz
     - as release 4.0, with the loop update, the memory test start, ``COMMAND.clear`` and the three-lane framing mended, ``scan_en`` and the memory test status timed

Release 2.0 has release 1.1's function at every port and register, so
software written for release 1.1 needs no change and cannot tell the two
apart. Its workload power is lower (Power) and its scan patterns differ (Test
access). The pin positions, the outline and the supply pins are those of
releases 1.0 and 1.1, so the abstract's pins and supply shapes stand where
they stood.

Release 2.1 changes only the memory test. Its function at every other port
and register is release 2.0's, and its abstract equals release 2.0's. Release
2.0 is built from a clean checkout of commit 744eb63 by ``make handoff`` and
signed off by ``make signoff`` there.

Release 3.0 has release 2.1's function at every port with ``test_mode``,
``scan_en`` and ``bist_mode`` low, which ``make rtl-equivalence`` of commit
a0654fc proved on the RTL. Its memory test is longer (Test access), its scan
chains hold the observe flip-flops, and its abstract keeps release 2.1's
outline, pins and supply shapes. Release 2.1 is built and signed off from a
clean checkout of commit eaef493 by ``make signoff``, which rebuilds release
2.0 first and then applies ECO 2 on its routed database.

Release 4.0 has release 3.0's RTL, so its function at every port and
register is release 3.0's in every mode, at either grade; in a checkout of
commit 1cac56b ``make rtl-equivalence`` proves the RTL against release
3.0's, and ``make rtl-compare`` compares both in one simulation at every
output port. Its
abstract keeps release 3.0's outline, pins and supply shapes, and its scan
chains were stitched afresh (Test access). Release 3.0 is built and signed off
at 120 MHz from a clean checkout of commit a0654fc by ``make signoff``.

Release 4.1 differs from release 4.0 at the ports only where release 4.0
was at fault (Design specification, Loop update and Loop behaviour; Interface
of gusty_ceq, Memory test and Registers; the three-lane rules). With 4 lanes
the coefficients differ from release 4.0's only where the new bound of the
loop's step acts, away from lock or at ``mu`` below ``28 - E``, and after the
floor. Software written for release 4.0 needs no change. Its abstract keeps
release 4.0's outline, pins and supply shapes, and its scan chains were
stitched afresh. Release 4.0 is built and signed off from a clean checkout of
commit 1cac56b by ``make signoff``.

Release 1.1 is built from a clean checkout of commit 4bd0ccc by ``make
eco1-handoff`` (views in ``build/gusty_ceq/eco1/``) and signed off by ``make
signoff``, which also rebuilds release 1.0. The integration notes of that
commit describe ECO 1's spare cells and nets.

Checks of the views
-------------------

``make check-views`` compares the views with the layout and the sign-off
timing, and ``make signoff`` runs it after the sign-off run. Every port of
the netlist must have one pin in the abstract on the side and layer that the
floorplan gives it, the supply pins must be the three TopMetal1 shapes per
rail and edge described above, the obstructions must cover Metal1 to Metal5
over the outline, and nothing may lie on TopMetal2. ``clk`` and ``ring_clk``
must be clock pins with their arcs in the slow and the fast model. Each
constraint view must create ``clk`` at its grade's period (8.333 ns at
120 MHz, 7.5 ns at 133.33 MHz, 40 ns in scan shift), and each 133.33 MHz
view must equal its 120 MHz view line for line apart from that period and
the margin of the status outputs' data check, which is one period in each
view. ``make check-views-bad`` also hands off a 133.33 MHz functional view
whose data check keeps the 120 MHz margin, which must fail.

The timing models are compared with the sign-off timing of the same ports in
a parent session that holds only the model: the slow model on setup, the
fast model on hold. At the sample, noise and ring inputs a model may not read
better than the sign-off by more than a tenth of the clock's uncertainty for
the check (25 ps for setup, 5 ps for hold). An input may read worse in the
model, because the sign-off records only the worst path of each endpoint,
which need not be the input's own worst path. At the equalized and ring
outputs the model must agree with the sign-off within the same tolerance
either way.

.. list-table::
   :header-rows: 1

   * - Ports
     - Slow model, setup (ps)
     - Fast model, hold (ps)
   * - Sample inputs
     - -127 to +2
     - -18 to 0
   * - Noise inputs
     - 0 to +1 (3 ports compared)
     - -16 to 0 (2 ports)
   * - Ring inputs
     - -1240 to +2
     - -155 to -1
   * - Equalized outputs
     - -5 to -2
     - 0 to +1
   * - Ring outputs
     - -5 to -3
     - +1 to +2

The table gives the model's slack minus the sign-off's, on the views and
sign-off output of release 4.1's release run. Each port's buffer stands within
50 um of its pin (Design specification, Clock tree), so the lumped load that
a model gives at a pin stands for a short net. The inputs may read worse in the model
by any amount, since the sign-off records only each endpoint's worst path.

``make check-views-bad`` moves one sample pin to the east edge, drops one
south ``VSS`` shape, gives the slow model in place of the fast one, which
stands for a fast model written with the slow corner's delays, and hands off
the 120 MHz capture constraints as the 133.33 MHz ones. The check must fail on
all four. With the slow model in its place, the outputs' hold slack reads
1.3 ns to 2.0 ns better than the sign-off's.

Open items
----------

These are the limits of what was measured for release 4.1. Every own check
passes on the release build, and the pending list is empty (runs, Release
4.1).

.. list-table::
   :header-rows: 1

   * - Item
     - What stands
   * - Power margins
     - The peak window draws 163.86 mW at 133.33 MHz against 166.2 mW and 147.52 mW at 120 MHz against 149.6 mW; scan shift draws 21.09 mW against 22.0 mW. The hold cells of the last repairs and the deeper clock tree take most of the grade's cost.
   * - Metal fill and timing
     - The fill goes into the GDS alone and keeps 2.6 um off the nets under 0.75 ns of setup slack at 7.5 ns, and 1.0 um on the layers above and below them. Timed with the fill held at ground, the worst setup slack at slow at 7.5 ns stays at +0.139 ns and the worst hold slack at fast at +0.113 ns, against bounds of +0.000 and +0.086 ns. Floating fill and the typical corner were not timed.
   * - RTL at the grade
     - The RTL keeps release 3.0's datapath. The layout closes every path class at 7.5 ns, the nearest at +0.14 ns. A split of the lane multiplier was tried and not kept (Design review, G6).
   * - Test points
     - Every functional macro input that is not tied is observed in capture, and the scan capture check catches every one of the 166 faults that it plants on 83 of the 2,690 nets between the source registers and the pins. It does not plant on every net, and nets that the random patterns never set both ways are not drawn. No pattern set was generated.
   * - TopMetal2 density
     - The block draws nothing on TopMetal2, so the kit's global minimum (TM2.c) fails on the block alone. The chip's grid must meet TM2.c and TM2.d over the whole die.
   * - Equivalence
     - The sign-off proof compares the layout's netlist with the RTL with ``scan_en`` low, and some compare points rest on random cycles rather than a full proof. Scan is checked by the shift, order and capture simulations.
   * - Loop near the floor
     - In the model's sweep, 36 cables with 4 lanes and 17 with 3 lanes that lock at ``|T|`` 0.065 to 0.085 with ``mu`` of 7 or more cycle through the floor for ever (Design specification, Loop behaviour). No 8-bit input locks a coefficient below ``|T|`` 0.252.
   * - Three-lane framing
     - With 3 lanes, a beat directly followed by an early frame start is not output (Design specification, Three-lane variant). The three-lane tests run on the RTL only, since the layout has 4 lanes.
   * - Capture on ``clk``
     - The ``scan_en`` tree that the repairs left is a string of small buffers, so the capture edge on ``clk`` follows the last shift edge by at least 28.5 ns and capture is not at speed.
   * - Views read-back
     - The slow model is compared on setup and the fast model on hold, each port within its allowance. The typical model is not compared. The sign-off records a path for only some of the noise and ring inputs, so the others are not compared at that check.
   * - Power
     - The macros' share of every figure is an estimate from their typical models. The project's own breakdown reads 0.63% under the sign-off at the peak window at 120 MHz, and is taken at that clock only.
   * - Abstract
     - The obstructions cover Metal1 to TopMetal1 over the whole outline, so the chip's router reaches the signal pins only from outside the edge. A top-level route to the abstract's pins was not tried.
   * - Mutants
     - The sign-off's draw on the RTL catches 26 of 30 and 16 of 20 mutants, the same eight survivors as releases 3.0 and 4.0. Runs, Release 3.0, gives the reason why no port shows each of them. Two one-line faults outside the draw, the memory-test controller's step count left uncleared when ``bist_mode`` falls during the entry or while it waits for a start, are planted by the sign-off's faults check and caught by the memory-test run.
