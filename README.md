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

The routed layout of release 2.0, drawn by `flow/final_picture.tcl` from the
release run's final DEF, with the supply straps shown and the fill and decap
cells hidden.

## Release 2.0

Release 2.0 is the layout that goes to the chip. It has release 1.1's
function at every port and register (`LOOP` resets to 0x0102 with `hold`
set, `ID` reads 0xCE24) on a new layout from synthesis, with the outline,
pins, floorplan, power grid, scan plan, spares, decap and fill of release
1.0. Register banks that load in fewer than half the cycles of the workload
are clock gated, the spare flip-flops stand behind closed clock gates, and
the layout stages time every corner on its own parasitics. The workload's
power fell from 134.9 mW to @POWER@ mW (runs, Power recovery, release 2.0).

One `make signoff THREADS=4` from a clean checkout of commit @COMMIT@, in a
new, empty build folder, built the layout to the filled GDS and every
hand-off view, ran every own check with its bad case beside the sign-off run,
and ended in @MINUTES@ minutes

@VERDICT@

so release 2.0 is signed off. `runs/signoff.csv` holds that run's main
figures from its `--record`.

## Earlier releases

| Release | Commit | Layout | Rebuilt and signed off by |
| --- | --- | --- | --- |
| 1.1 | 4bd0ccc | release 1.0's with ECO 1, a metal-only change (`LOOP` reset 0x0102, `ID` 0xCE24) | `make signoff` in a clean checkout of 4bd0ccc; `make eco1-handoff` builds its views into `build/gusty_ceq/eco1/` |
| 1.0 | 700c1ab | first full layout | `make signoff` in a clean checkout of 700c1ab, or of 4bd0ccc, which rebuilds it byte for byte before ECO 1 |

## Targets and results

Every figure is release 2.0's, from the `make signoff` run of commit
@COMMIT@ (runs, Power recovery, release 2.0), with release 1.1's beside it
where release 2.0 sets a target of its own. Slack is the sign-off timing's,
on extracted parasitics with 5% OCV.

| Target | Required | Result | Where measured |
| --- | --- | --- | --- |
@TARGET_ROWS@

The density rules are the kit's, measured by the project's own check on the
final GDS, because the sign-off command's density deck also holds the block
to the global TopMetal2 minimum. TopMetal2 belongs to the chip, so its rules
(TM2.c, TM2.d) are left to the chip.

## Closed and open

@CLOSED_OPEN@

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
| `make ci` | The test command: the model's tests, `signoff run --only lock,design,bench,coverage,mutants` (the extra clock-gating bench counts in coverage and mutants), the layout flow through global route with its constraint checks, the floorplan and scan check and its failing case, equivalence of the placed netlist with the RTL, and `signoff run --early` on the placed design. `.ci/run` installs the packages it needs and calls it. |
| `make signoff` | Release 2.0 from the sources: the layout to the filled GDS, every hand-off view, every own check with its bad case beside the sign-off run (with `--record`), then the read-back of the views and the final stage's timing against the sign-off's. It fails unless the verdict is SIGNOFF PASS and every check passes. |
| `make handoff` | Every hand-off view into `build/gusty_ceq/`: GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF at three corners, SDC of each mode, spare-cell map. |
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
