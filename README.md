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
and decap cells hidden.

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

One `make signoff THREADS=4` from a clean checkout of commit R21_COMMIT, in a
new, empty build folder, rebuilt release 2.0 and signed it off, built ECO 2
on its routed database with its own views, ran every own check of both with
its bad case, and ended in R21_MINUTES minutes

R21_VERDICT

R21_SUMMARY

## Earlier releases

| Release | Commit | Layout | Rebuilt and signed off by |
| --- | --- | --- | --- |
| 2.0 | 744eb63 | new layout from synthesis with clock gating and quiet spare flip-flops | `make signoff` in a clean checkout of 744eb63; the `make signoff` of release 2.1 also rebuilds it byte for byte and signs it off first |
| 1.1 | 4bd0ccc | release 1.0's with ECO 1, a metal-only change (`LOOP` reset 0x0102, `ID` 0xCE24) | `make signoff` in a clean checkout of 4bd0ccc; `make eco1-handoff` builds its views into `build/gusty_ceq/eco1/` |
| 1.0 | 700c1ab | first full layout | `make signoff` in a clean checkout of 700c1ab, or of 4bd0ccc, which rebuilds it byte for byte before ECO 1 |

## Targets and results

Every figure is release 2.0's, from the `make signoff` run of commit
744eb63 (runs, Power recovery, release 2.0), with release 1.1's beside it
where release 2.0 sets a target of its own. Slack is the sign-off timing's,
on extracted parasitics with 5% OCV.

| Target | Required | Result | Where measured |
| --- | --- | --- | --- |
| Throughput | at least 480 Msamples/s | 480.02 | bench `workload` |
| Lane latency, port to port | at most 7 cycles, no spread | 7 in every run, spread 0 | bench, all runs that carry samples |
| Coefficient refresh | at most 3,072 cycles | 3,072 | bench `workload` |
| Setup at slow with OCV | closed in every mode; release 2.0: at least +0.536 ns | +0.618 ns (func, bist, capture), +11.90 ns (shift); release 1.1 +0.536 ns | sign-off slack |
| Hold at slow and fast | closed in every mode; release 2.0: at least +0.029 ns at fast | +0.099 ns (fast, every mode), +0.216 ns (slow); release 1.1 +0.029 ns | sign-off slack |
| Power at the workload | release 2.0: at most 127.0 mW | 126.53 mW; release 1.1 134.92 mW | sign-off power (goal) |
| Power of the memory test and of scan shift | release 2.0: no higher than release 1.1 | 74.4 mW and 20.2 mW; release 1.1 79.6 and 29.6 mW | `make mode-power` |
| Setup with the fill at ground | release 2.0: at least +0.153 ns | +0.280 ns (hold +0.096 ns); release 1.1 +0.153 ns | `make fill-timing` |
| Final stage's slack against sign-off | release 2.0: within 10 ps in every mode and corner | within 3.1 ps but at fast setup in func, bist and capture, 44 ps (output port); pending | `make check-stage-timing` |
| Starting utilization | 56% | 55.8% at the floorplan (58.8% after layout) | floorplan log; sign-off placement |
| Static IR drop | under 2% at 1.25 times peak power (1.6% at the workload) | 0.77% on VDD, 0.74% on VSS (9.3 mV at 126.5 mW) | sign-off ir, six pins per rail |
| Antenna | zero violations | 0 | sign-off antenna |
| Spare cells | at least 2% of instances, a group within 150 um | 2.91%, farthest point 106.6 um; 276 spare flip-flops behind 24 closed gates | `make backend-checks` |
| Decap | at least 60% of the free row area | 70.2% | `make backend-checks` |
| Density fill, Metal1 to TopMetal1 | the kit's window rules | no marker | `make check-density` |
| DRC | clean on the filled GDS | clean (862 rules) | sign-off drc |
| LVS | clean on the filled GDS | clean | sign-off lvs |
| BIST on the final netlist | pass in simulation | 16 macros, `bist_done` at edge 5,642, `bist_fail` low | `make check-bist`; sign-off gatesim |
| Scan on the final netlist | pass in simulation | 8 chains (6 of 763, 757, 462 flip-flops), 256 bits each | `make check-scan` |
| Clock gating | banks loaded in under half the cycles gated | 49.8% of the functional flip-flops gated (release 1.1 25.0%) | `make power-breakdown` |

The density rules are the kit's, measured by the project's own check on the
final GDS, because the sign-off command's density deck also holds the block
to the global TopMetal2 minimum. TopMetal2 belongs to the chip, so its rules
(TM2.c, TM2.d) are left to the chip.

## Closed and open

Closed: release 1.1's function folded into the sources with the locked
testbench passing on the RTL and the final netlist, clock gating of every
register bank that loads in fewer than half the workload's cycles, the spare
flip-flops behind closed regional gates with the own check of their clock,
memory enables held off in scan shift, the layout stages timed on each
corner's parasitics, the pins and outline of release 1.0, the power goal and
every target above but one, one `make signoff` from a clean checkout ending
SIGNOFF PASS, and the hand-off views with their read-back.

Open, and described in the integration notes and the run record: the final
stage's fast-corner setup at the output ports (44 ps from sign-off, pending);
the fill's timing effect is measured with the fill at ground only; the
sign-off equivalence leaves some compare points to random simulation; the
macros' share of the power figures is an estimate, and the own power
breakdown reads 138.7 mW where sign-off reads 126.5 mW; eight mutants survive
(two in the new enables, which no port can show); a late load of the port-B
read data or the queue tail passes both benches; release 2.0's scan patterns
must be generated anew.

## RTL freeze

The outline was frozen with the RTL of release 1.0 at commit 056e142, from
the starting utilization of 56% on its scan-swapped netlist, and every
release keeps it:

| | Lower left (um) | Upper right (um) | Area (um2) |
| --- | --- | --- | --- |
| Die | 0, 0 | 2681.28, 1912.68 | 5,128,472 |
| Core | 20.16, 22.68 | 2661.12, 1890.00 | 4,931,517 |

Release 2.0's netlist needs 55.8% of the core at the floorplan. The design is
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
