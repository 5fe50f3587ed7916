# gusty-ceq

gusty-ceq is the cable-delay equalizer of a 12-path aperture-array station
receiver. It takes four complex samples per cycle from the channelizer,
multiplies each by the applied coefficient of its path and channel, and hands
them to the beamformer 7 cycles later. A calibration loop correlates every
output with the sign of the injected noise and keeps each of the 1,536
coefficients tracking its cable, with a residual-delay phase ramp set per path
over the register ring. The block is one flat level, `gusty_ceq`, in IHP
SG13G2 at 120 MHz at the slow corner (1.08 V, 125 C), with 16 SRAM macros.

![final routed layout](runs/final_layout.png)

The routed layout of release 2.1, drawn by `flow/final_picture.tcl` from the
release run's final DEF of ECO 2, with the supply straps shown and the fill
and decap cells hidden, reduced to 64 colours for the page.

## Release 2.1

Release 2.1 is the layout that goes to the chip. It is release 2.0's routed
layout with one functional ECO (ECO 2): the memory test now writes each
two-port macro through port B, its write port in function, and reads it
through port A, then writes through port A and reads through port B, so that
a fault in port B's write path no longer passes the test. The new cones sit
in free sites beside their loads, and every other cell keeps its place and
size (runs, ECO 2). Sign-off's power and IR drop are now those of the
peak-power window of the workload, and the hand-off views include a scan
description of the final netlist.

One `make signoff THREADS=4` from a clean checkout of commit 5d42748, in a
new, empty build folder, rebuilt release 2.0 and signed it off, built ECO 2
on its routed database with its own views, ran every own check of both with
its bad case, and ended in 158 minutes

    SIGNOFF PASS gusty_ceq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gusty_ceq-eco2: 31 passed; not applicable: rebuilt, levels, record
    ECO 2 own checks missed: eco2-check-frozen check-scan check-scan-bad power-breakdown
    power-breakdown-bad check-stage-timing
    FAIL make signoff: see the failures above

The sign-off command passes both release 2.0 and release 2.1 (ECO 2), with
the six planted memory-test faults caught, and every own check of release 2.0
but the pending one passed. The run ended FAIL because five of the ECO's own
checks missed on faults of the project's own make rules: one check remade
stages inside the ECO's folder and overwrote its chain record, and the power
breakdown did not know the ECO's cell names. Both are fixed at the landing
commit, and the five checks were run again by hand on the release run's
folder; they pass (runs, ECO 2, Sign-off run). One target is missed and
stands in `signoff/pending` with its figure: setup with the metal fill held at
ground, +0.156 ns against +0.270 ns. The final stage's fast-corner setup at
the output ports stays pending as in release 2.0. Release 2.1 is therefore
not signed off in full by the project's own rule. `runs/signoff.csv` holds
the ECO run's figures from its `--record`.

## Earlier releases

| Release | Commit | Layout | Rebuilt and signed off by |
| --- | --- | --- | --- |
| 2.0 | 744eb63 | new layout from synthesis with clock gating and quiet spare flip-flops | `make signoff` in a clean checkout of 744eb63; the `make signoff` of release 2.1 also rebuilds it byte for byte and signs it off first |
| 1.1 | 4bd0ccc | release 1.0's with ECO 1, a metal-only change (`LOOP` reset 0x0102, `ID` 0xCE24) | `make signoff` in a clean checkout of 4bd0ccc; `make eco1-handoff` builds its views into `build/gusty_ceq/eco1/` |
| 1.0 | 700c1ab | first full layout | `make signoff` in a clean checkout of 700c1ab, or of 4bd0ccc, which rebuilds it byte for byte before ECO 1 |

## Targets and results

Every figure is release 2.1's, from the `make signoff` run of commit 5d42748
(runs, ECO 2, release 2.1), with release 2.0's beside it where release 2.1
sets a target of its own. Slack is the sign-off timing's, on extracted
parasitics with 5% OCV. Power and IR drop are at the peak window of the
workload (10,791 to 113,179 ns of the bench's `workload` run).

| Target | Required | Result | Where measured |
| --- | --- | --- | --- |
| Throughput | at least 480 Msamples/s | 480.02 | bench `workload` |
| Lane latency, port to port | at most 7 cycles, no spread | 7 in every run, spread 0 | bench, all runs that carry samples |
| Coefficient refresh | at most 3,072 cycles | 3,072 | bench `workload` |
| Memory test | release 2.1: the six planted port-B faults caught; `bist_done` at the 7,178th edge, within 7,200 cycles | 6 of 6 caught by the memory-test run (release 2.0: 0 of 6); `bist_done` at edge 7,178 on the RTL and the final netlist | sign-off faults; bench; `make check-bist` |
| Setup at slow with OCV | closed in every mode; release 2.1: at least +0.608 ns in func, bist, capture | +0.617 ns (func, bist, capture), +11.89 ns (shift); release 2.0 +0.618 ns | sign-off slack (goal) |
| Hold at slow and fast | closed in every mode; release 2.1: at least +0.089 ns | +0.099 ns (fast, every mode), +0.212 ns (slow); release 2.0 +0.099 ns | sign-off slack (goal) |
| Power at the peak window | release 2.1: at most release 2.0's plus 0.5 mW (147.4 mW) | 146.95 mW; release 2.0 146.90 mW, release 1.1 155.44 mW at the same window | sign-off power (goal) |
| Power of the memory test and of scan shift | release 2.1: at most 79.6 mW and 20.5 mW | 67.7 mW and 20.3 mW; release 2.0 74.4 and 20.2 mW | `make mode-power` |
| Setup and hold with the fill at ground | release 2.1: at least +0.270 ns and +0.086 ns | +0.156 ns (missed, pending) and +0.096 ns; release 2.0 +0.280 and +0.096 ns | `make fill-timing` |
| Frozen cells | every release cell outside the ECO at its place and size | 0 moved, 0 resized; 558 removed (396 ties, 162 old cone gates) as the frozen table lists | sign-off frozen; the repair stage's own check |
| Final stage's slack against sign-off | within 10 ps in every mode and corner | within 3.1 ps but at fast setup in func, bist and capture: 77 ps (release 2.0 44 ps); pending | `make check-stage-timing` |
| Starting utilization | 56% | 55.8% at the floorplan (58.8% after layout) | floorplan log; sign-off placement |
| Static IR drop | under 2% at 1.25 times peak power (1.6% at peak) | 0.90% on VDD (10.8 mV at 146.9 mW), about 1.12% at 1.25 times | sign-off ir, six pins per rail |
| Antenna | zero violations | 0 | sign-off antenna |
| Spare cells | at least 2% of instances, a group within 150 um | 2.92%, farthest point 106.6 um | `make backend-checks` |
| Decap | at least 60% of the free row area | 69.5% | `make backend-checks` |
| Density fill, Metal1 to TopMetal1 | the kit's window rules | no marker | `make check-density` |
| DRC | clean on the filled GDS | clean | sign-off drc |
| LVS | clean on the filled GDS | clean | sign-off lvs |
| BIST on the final netlist | pass in simulation | 16 macros, 106,496 accesses, `bist_done` at edge 7,178, `bist_fail` low | `make check-bist`; sign-off gatesim |
| Scan on the final netlist | pass in simulation | 8 chains (5 of 763, 764, 757, 462 flip-flops), 256 bits each; every listed flip-flop read by name in the order of the scan description | `make check-scan`, `make check-scan-order` |

The density rules are the kit's, measured by the project's own check on the
final GDS, because the sign-off command's density deck also holds the block
to the global TopMetal2 minimum. TopMetal2 belongs to the chip, so its rules
(TM2.c, TM2.d) are left to the chip.

Release 2.0's power job aimed to cut release 1.1's power by 5.9% (134.9 to
127.0 mW over the whole workload run). At the peak window release 2.0 cuts
it by 5.5% (155.4 to 146.9 mW), so it does not make that cut there: the
macros, which both releases share, draw more of the power at full rate.

## Closed and open

Closed: the memory test through port B with the single-port macros on their
own test enable, specified, built as a functional ECO on release 2.0's routed
layout and signed off; the six planted faults caught, which release 2.0's test
passes; the late loads of the port-B read register and the queue tail caught
by a bench run; power and IR drop at the peak window, with the own breakdown
traced to within 0.66% of the sign-off; the scan description as a hand-off
view with its check; release 2.0 rebuilt byte for byte and signed off in the
same run.

Open, and described in the integration notes and the run record: setup with
the fill at ground (+0.156 ns against +0.270 ns, pending); the final stage's
fast-corner setup at the output ports (pending); the functional port-B nets of
the two-port macros, which neither the memory test nor scan covers; a stuck-at-1
port-B test write enable; scan patterns must be generated from release 2.1's
scan description; eight mutants of the sign-off's draw survive (26 of 30 and 16 of 20 caught), two of them in the memory test where no port can show them.

## RTL freeze

The outline was frozen with the RTL of release 1.0 at commit 056e142, from
the starting utilization of 56% on its scan-swapped netlist, and every
release keeps it:

| | Lower left (um) | Upper right (um) | Area (um2) |
| --- | --- | --- | --- |
| Die | 0, 0 | 2681.28, 1912.68 | 5,128,472 |
| Core | 20.16, 22.68 | 2661.12, 1890.00 | 4,931,517 |

Release 2.0's netlist, on which release 2.1 stands, needs 55.8% of the core at the floorplan. The design is
one flat level, so the sign-off timing covers every path.

## Tools

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, KLayout (with its
Python module for `python3`), OpenROAD, GNU make and rsync, Python 3 with
pytest and NumPy, the installed `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools listed
with their versions and steps in `tools/README.rst`. `make signoff` checks
for each of them first and stops with a plain message naming what is missing.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the model's tests, `signoff run --only lock,design,bench,coverage,mutants` (the extra clock-gating bench counts in coverage and mutants), the layout flow through global route with its constraint checks, the floorplan and scan check and its failing case, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed design, and the same source checks on ECO 2's patched sources. `.ci/run` installs the packages it needs and calls it. |
| `make signoff` | Release 2.0 and release 2.1 from the sources: release 2.0's layout to the filled GDS with every hand-off view and its sign-off run, ECO 2 on release 2.0's routed database with its own views, every own check of both with its bad case, then ECO 2's sign-off run (with `--record`) once release 2.0's own checks miss only pending items, and the read-back of each layout's views and final timing against its sign-off. It fails unless both verdicts are SIGNOFF PASS and every check passes or stands in `signoff/pending`. |
| `make eco2-handoff` | Release 2.1's hand-off views into `build/gusty_ceq/eco2/`: the views of `make handoff` and the scan description. |
| `make scan-description`, `make check-scan-order` | The scan description of a final netlist, and the check that loads a pattern and reads every listed flip-flop by name in simulation. |
| `make check-cones` | The nets and cells that reach nothing but functional macro inputs, by macro kind and pin class, on the netlists after the clock tree, after routing and at the end. Any but the ties fails it. |
| `make check-scan-capture` | Stuck-at faults on the nets from the source registers to the macro pins of the final netlist, planted one at a time in simulation. Each must change a scan output after one capture through the test points. |
| `make handoff` | Every hand-off view of release 2.0 into `build/gusty_ceq/`: GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF at three corners, SDC of each mode, spare-cell map. |
| `make power-breakdown` | The workload's power on the routed layout by class, unit and macro, the clock gates' open shares, and the repair and hold buffers by the nets they drive. |
| `make clock-report` | The clock tree of the final layout at slow and fast: buffers, gates, levels, insertion delay and each gated bank against its neighbours. |

Build results go to `build/gusty_ceq/`, and none is committed.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench and its reference of the specification, and the clock-gating bench |
| `model/` | Bit-exact Python reference model and its tests |
| `constraints/` | One SDC per mode (`func`, `bist`, `shift`, `capture`) |
| `flow/` | One Tcl script per layout stage |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | Sign-off configuration and the locked limits |
| `scripts/` | The project's own checks that sign-off does not make |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Test inputs written for the project |
| `tests/cases/faults/` | The planted faults of the memory test, one patch each, for the ECO's sign-off |
| `eco/` | ECO 2's patches of the RTL and the testbench and its make rules |
