Release 3.0
===========

Release 3.0 is a new layout at release 2.1's function, outline and pins. It
brings release 2.1's memory test into the RTL, adds the elements M8 and M9,
and observes every functional macro input in scan through test points
(Design specification, Memory test and Test points). This record covers the
counts that started it, the layout trials of the test points, the memory
test's faults, the fill margin, the stage timing check, the mutants and the
release run.

Hidden cells at the macro inputs
--------------------------------

``make check-cones`` counts, by macro kind and pin class, the nets and cells
that reach nothing but functional macro inputs: no register captures them
and no port shows them. On release 2.0's final netlist, whose functional
cones release 2.1 keeps:

.. list-table::
   :header-rows: 1

   * - Pins
     - Hidden cells, release 2.0 final
     - Release 3.0, after the clock tree, after routing and final
   * - Two-port ``B_DIN``
     - 709
     - 0
   * - Two-port ``B_ADDR``
     - 131
     - 0
   * - Two-port ``B_MEN``, ``B_WEN``
     - 35 (17, 9 and 9 shared by both)
     - 0
   * - Two-port ``A_ADDR``
     - 205
     - 0
   * - Two-port ``A_MEN``, ``A_REN``
     - 44 (18, 9 and 17 shared by both)
     - 0
   * - Single-port ``A_DIN``, ``A_ADDR``, ``A_WEN``, ``A_MEN``, ``A_REN``
     - 203 (141, 43, 9, 5, 5)
     - 0
   * - Reaching both ``A_MEN`` and ``B_MEN`` (``scan_en`` inverters)
     - 2
     - 0
   * - All, besides ties
     - 1,329 (1,293 buffers, inverters and delay cells, 36 gates)
     - 0
   * - Ties (``A_DIN``, ``A_WEN``, ``B_REN`` of the two-port macros)
     - 408
     - 408

The count is 1,329 rather than the 1,327 of a count by port, because two
``scan_en`` inverters feed both ports' enable gates and a count by port
misses them. With every test point's input cut by a script
(``make check-cones-bad``) the release run's final netlist reads 1,317 hidden
cells besides the ties, and the check fails.

Test points
-----------

The 16 wrappers observe 824 pins with 124 observe flip-flops (8 in each
two-port wrapper, 7 in each single-port wrapper). Synthesis built the groups
as about 700 exclusive-or gates and shared the gates of equal groups between
wrappers whose pins carry one signal (the two accumulators of a lane share
their addresses and enables, the applied tables of all lanes their port-B
address and data). One gate can then sit on only one of the pins' nets once
the layout splits them, so the floorplan copies every cone gate that feeds
more than one observe flip-flop: 289 on release 3.0's netlist.

The layout moves each test point's input to the net on its macro pin after
every hold repair. The trials that decided how:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at slow, final stage (ns)
     - What it showed
   * - Move after each hold repair, along the pin's chain only
     - +0.446
     - 224 pins unobserved at the clock tree: the repairs had split the pins' nets over buffers, and a test point hung on a branch beside the chain. The hold repair at global route added 1,255 delay cells (release 2.0: 463), many on setup paths.
   * - Search every branch below the chain's top; cones put at the middle of their pins
     - +0.559
     - 804 of 824 pins observed at the clock tree: 20 test points sat behind repair buffers shared between wrappers. Every input missed hold by up to 1.5 ns at global route, and the hold repair there added 2,020 delay cells.
   * - Shared repair buffers walked through; each test point's gate at its own pin, each bank and its clock gate at the middle; the layout sessions free the gates' test enables in every mode
     - +0.405
     - 824 of 824 observed. The input hold misses were gone: the constraints' helper had picked an observe flip-flop, clocked only in shift and capture, as the port budgets' reference, and func and bist then counted every port from the ideal edge. The test points pushed the read data registers off the macro pins, and a buffer on the tracked tables' read data left those paths at +0.50 ns.
   * - Test points 30 um out from their pins
     - +0.678
     - The read data registers keep their place at the pins.

The clock tree stage observed all 824 pins in every later run. In the
release run it moved 540 test point inputs to their pins' nets, 30 of them
through an inverter in the test point's own branch where the buffer chain
inverts; the repairs at global route and the last repairs moved 118 and 113
more, with no inverter.

Read data banks and their macros
--------------------------------

With release 2.1's memory test merged the same flow read +0.448 ns at slow.
The path was lane 0's real accumulator's port-B read, from the macro to its
read data bank. The tree builder had fed the macro's ``B_CLK`` from a leaf
buffer whose input net ran 470 um across the lane 0 macro row, and the leaf
took 0.65 ns, so the macro was clocked 0.42 ns after its bank. A stronger
leaf buffer did not help, since the edge was slow at its input, and a limit
of 200 um between tree buffers doubled the insertion delay (5.0 ns) for
+0.456 ns. The tree builder declined to spend skew on the path, since it
cannot mend hold at a clock gate. The clock tree
stage and the last repairs now give such a gated read data bank buffers
after its gate until it is clocked within 30 ps of its macro. On the trial
two buffers brought the path to +0.690 ns, which was the layout's worst. The
release run's layout, with the observe banks' gates on ``bist_en`` (below),
needed none.

The observe banks' gates first had their enable tied low and their test
enable on ``test_mode``, as the spare gates have. Sign-off's early run then
found 78 endpoints unconstrained in every mode: the scan inputs of the
flip-flops that follow an observe flip-flop in its chain, whose launch had no
clock in func and bist. The gates are now enabled by ``bist_en``, so the banks
load in the memory test as well, and draw no clock in function.

Scan capture
------------

``make check-scan-capture`` finds its fault sites afresh in the final
netlist from the 824 pins, their source registers and the nets between them
(2,690 nets, 479 source registers on the development layout), and runs scan
load, one capture and unload in the netlist simulation for each fault, with
16 random patterns and seed 1. It plants stuck-at 0 and 1 on a pin net and a
register output of each pin class of each macro kind, on every net that two
inputs of one group share, and on 60 more nets drawn with the seed. On the
release run's netlist no net is shared by two inputs of one group.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Faults planted
     - Caught
     - Missed
   * - Release 3.0 final (284 s)
     - 166 on 83 nets
     - 166
     - 0
   * - Every test point input tied low (bad case)
     - 54 on 27 nets
     - 12 (register outputs that other logic also sees)
     - 42
   * - One input of a group moved onto a pin net the group already observes (bad case)
     - 60 on 30 nets
     - 51
     - 9, the shared net's among them

Memory test
-----------

The test runs M0 to M9 in 16 times 512 cycles, and ``bist_done`` rises at the
8,202nd edge (release 2.1: 7,178th), within 8,224 cycles. The kit's macro
model passes the written word to its output when ``WEN`` and ``REN`` are both
high, so a stuck test write enable shows at once in M1 (port A) or M6
(port B) there; with a macro that returns the old word instead, M8 and M9
find them, which was tried on a changed copy of the model.

.. list-table::
   :header-rows: 1

   * - Fault (``tests/cases/faults/``, on the two-port wrapper)
     - Release 2.1's memory test
     - Release 3.0's memory test
   * - Port B's test write data bit 5 stuck at 0, bit 18 stuck at 1
     - caught
     - caught
   * - Port B's test write enable stuck at 0
     - caught
     - caught
   * - Port B's test address bit 7 stuck at 1
     - caught
     - caught
   * - Port B's read data bit 27 stuck at 0, read data register one cycle late
     - caught
     - caught
   * - Port B's test write enable stuck at 1
     - passes
     - caught
   * - Port A's test write enable stuck at 1
     - caught (M1)
     - caught
   * - Port A's read data bit 12 inverted after a cycle that also writes port B
     - passes
     - caught (M8)

The release 2.1 column ran the memory-test run of release 2.1's bench on its
RTL (commit eaef493 with ECO 2's patches); the release 3.0 column is the
sign-off's faults check of the release run.

RTL against release 2.1
-----------------------

``make rtl-equivalence`` proves release 3.0's RTL equal to release 2.1's
patched RTL at every output port with ``test_mode``, ``scan_en`` and
``bist_mode`` low, in four equivalence runs that end in 32 s: each release's
memory test controller against a module with its outputs tied low, from
reset with ``bist_mode`` and ``scan_en`` low, then release 3.0's design with
that idle controller, synthesized, against release 3.0's RTL and against
release 2.1's RTL with its idle controller. One run of the whole design was
undecided after 40 minutes and four more after 10 to 15 minutes each, which
is why the proof is split. Its bad case, a controller that starts on
``bist_start`` alone, fails the first run.

Fill margin
-----------

``make fill-nets`` times the 20 worst setup paths at slow with the fill at
ground, again without it between the same points, with each net's
capacitance from both extractions.

.. list-table::
   :header-rows: 1

   * - Lane 3 ``job_sum_re[26]`` to ``queue_head[30]``
     - Release 2.0
     - Release 2.1
   * - Slack without and with fill (ns)
     - +0.850, +0.280
     - +0.702, +0.156
   * - ``job_sum_re[26]``, total capacitance without and with fill (fF)
     - 258.1, 334.5
     - 260.5, 336.7
   * - its coupling capacitance (fF)
     - 1.4, 1.4
     - 5.0, 5.0

The fill costs the path about 0.55 ns in both releases. It adds ground
capacitance (76 fF on this Metal4 and Metal5 hand-over net) and leaves the
coupling between signal nets as it was. Release 2.1's lower figure comes
before any fill: a later net of the path couples 55 fF to ECO 2's collar
``fail`` wires and costs 0.149 ns, and without fill the path was not the
worst. The earlier record put the loss in the fill around the ECO's wires,
which was wrong.

The fill now keeps 2.6 um off every net whose worst setup path at slow has
less than 1.0 ns of slack (5,130 nets on release 2.0's layout) on its own
layer, and 1.0 um on the layers above and below. On copies of the earlier
layouts:

.. list-table::
   :header-rows: 1

   * - With the fill at ground
     - 2.0 before
     - 2.0 keep-out
     - 2.1 before
     - 2.1 keep-out
   * - Worst setup at slow (ns)
     - +0.280
     - +0.607
     - +0.156
     - +0.588
   * - Worst hold at fast (ns)
     - +0.096
     - +0.100
     - +0.096
     - +0.100

Both pass the density check (lowest 800 um window 31.5% on Metal3; Metal2
36.6% over the die against 35%). The keep-out with the same layer alone gave
only +0.410 and +0.287 ns, since the fill above and below still added 59 fF.
``make fill-timing`` now fails below +0.270 ns of setup or +0.086 ns of hold.

Stage timing
------------

The final stage's worst slack at fast setup read 44 ps (release 2.0) and
77 ps (release 2.1) under sign-off at the output ports, and two attempts had
failed. A third timed the port paths against sign-off's own reference
registers, read from its timing folder, and still read +2.884 against
+2.928 ns: the register was not the cause. Both timers take the same
register, but the router's timer counts an output budget from its early
arrival with reconvergence credit (0.982 ns, 60 ps credit) and sign-off from
its late arrival without (1.086 ns). A stage run after sign-off
(``make port-timing``) gives each output its budget less the register's
arrival on the path's own side. On the earlier layouts all 16 worst slacks
then lie within 2.9 ps of sign-off, and on release 3.0's within 6.1 ps
(``make check-stage-timing`` in the release run).

Mutants
-------

The sign-off's draw on release 3.0's RTL caught 25 of 30 at first, under the
bar of 85%. The survivor ``u_bist_sync.stage1`` without its reset got a test:
``bist_mode`` held high through a core reset and dropped in each cycle around
the reset's release, after which the block must leave the reset as with
``bist_mode`` low (Interface of gusty_ceq, Memory test). The draw then
catches 26 of 30 and 16 of 20. The other survivors no port shows within the
interface's rules:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no port shows it
   * - A collar's ``fail`` without its reset
     - ``fail`` reaches ``bist_fail`` only at the end of a test, and every test starts with ``bist_clear``, which clears it before the first compare.
   * - ``queue_overflow_sticky`` never cleared
     - An overflow never happens on a well-formed stream nor after framing errors, so the bit is never set.
   * - ``u_mbist.b_expect_bit`` without its reset
     - It is compared only while ``bist_b_cmp`` is high, and both are loaded on the same edge behind the same read.
   * - ``app_read`` without ``!bist_active``
     - The one extra read in the first cycle of the memory test changes no memory, and its product is held off by ``bist_active``.
   * - ``bist_en`` one cycle early
     - Every functional and test enable is low on both sides of the change.
   * - ``first_q`` loaded on every ``tuser`` beat
     - Only while the aligner is inactive, and the frame start that locks it reloads ``first_q``.
   * - ``beat_s4`` without its reset
     - It takes ``beat_s3``, which the reset holds at zero, from the first edge of the 4-cycle reset.
   * - ``b_read_q`` stuck at 1
     - The port-B read data register then loads on every edge, but the macro changes ``B_DOUT`` only on an edge that reads.

The release run
---------------

One ``make signoff THREADS=4`` from a clean checkout of commit a0654fc, in a
new, empty build folder outside the project's parent folder, took 93
minutes and ended::

    SIGNOFF PASS gusty_ceq: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    own checks missed:
    PASS make signoff: the sign-off run, and every own check or its pending row

The lock was not compared there, since the clone's parent holds no lock; the
same command's ``--only lock`` from the working checkout passes. An earlier
run of commit e4f3d86 had failed sign-off's ``constrained`` (the scan inputs
behind the observe flip-flops) and the spare clock check (inverter pairs on
the ``test_mode`` tree), which the two commits after it mended.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - Setup at slow, func, bist and capture (ns)
     - +0.617
     - +0.693
   * - Setup at slow, shift (ns)
     - +11.889
     - +12.550
   * - Setup at fast, func (ns)
     - +2.929
     - +3.081
   * - Hold at fast, every mode but shift (ns)
     - +0.099
     - +0.099
   * - Hold at slow (ns)
     - +0.212
     - +0.268
   * - Setup and hold with the fill at ground (ns)
     - +0.156, +0.096
     - +0.551, +0.099
   * - Power at the peak window, sign-off (mW)
     - 146.95
     - 146.69
   * - Macros at the peak window, sign-off (mW)
     -
     - 87.94
   * - Memory test and scan shift power (mW)
     - 67.7, 20.3
     - 66.2, 20.96
   * - IR drop, worse rail
     - 0.90%
     - 0.87% (10.4 mV)
   * - Standard-cell area after layout (um2)
     - 775,150 and the ECO's cells
     - 791,394
   * - Utilization at the floorplan, after layout
     - 55.8%, 58.8%
     - 56.2%, 59.2%
   * - Decap, spares
     - 69.5%, 2.92% within 106.6 um
     - 70.1%, 2.87% within 107.0 um
   * - Mutants, coverage of lines and branches
     - 26 of 30, 16 of 20; 99.1%, 98.6%
     - 26 of 30, 16 of 20; 99.8%, 99.5%

The own power breakdown at the peak window, on the release run's layout at
the typical corner:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW
   * - Macros
     - 16
     - 87.89
   * - Flip-flops
     - 5,938
     - 27.48
   * - Clock tree buffers and inverters
     - 1,343
     - 10.80
   * - Other logic
     - 23,693
     - 10.16
   * - Repair buffers
     - 6,602
     - 6.43
   * - Other buffers and inverters
     - 2,607
     - 1.82
   * - Hold buffers
     - 1,507
     - 0.94
   * - Clock gates, spare, tie, fill and decap cells
     - 170,512
     - 0.23
   * - Total (sign-off: 146.69)
     - 212,218
     - 145.75
   * - Observe logic (flip-flops 0.226, clock gates 0.029, 740 cone cells 0.297), counted in the classes above
     - 880
     - 0.55

The own breakdown reads 0.64% under the sign-off (release 2.1: 0.69%).
The observe logic draws 0.55 mW in function, within the 1.0 mW that the
power goal allows for it; its flip-flops draw no clock power there.

Not covered
-----------

- Scan shift power is 20.96 mW against its bound of 21.0 mW. The test
  points' exclusive-or groups switch with the shifted data; nothing gates
  them in shift.
- The scan capture check plants 166 faults on 83 of the 2,690 nets between
  the source registers and the macro pins. Nets that never took both values
  in the 16 random patterns (19 on the development layout, mostly enables
  that are the AND of several register bits) are not drawn.
- The RTL proof against release 2.1 is a chain of four runs around an idle
  model of each memory test controller. The two design runs are one-way, and
  the two releases are tied only through one shared netlist.
- The kit's macro model passes the written word to its output when the read
  and write enables are both high, so the stuck write enables are caught
  earlier there than the specification's elements need; a macro that returns
  the old word was tried on a copy of the model only.
- The fill is timed held at ground, at slow and fast. Floating fill and the
  typical corner are not timed. The keep-out list takes the nets under
  1.0 ns of setup slack at slow in func; a net just above that bound still
  loses up to about 0.44 ns to the fill.
- The functional paths to the macro pins are tested through the test points
  in capture only; no capture pattern set was generated.
