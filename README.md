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

The routed layout, drawn by `flow/final_picture.tcl` from the release run's
final DEF, with the supply straps shown and the fill and decap cells hidden.

## Release 1.0

Release 1.0 is commit 700c1ab. From a clean checkout of that commit, `make
signoff THREADS=4` ran once end to end in a new, empty build folder: the flow
from synthesis to the filled GDS and every hand-off view, the project's own
checks with their bad cases, the complete sign-off run and the read-back of
the views. It ended

    SIGNOFF PASS gusty_ceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS make signoff: sign-off run and every own check

so the design is signed off. The run took 99 minutes. Its record is runs,
Release 1.0, and `runs/signoff.csv` holds its main figures, written by
`--record` (the record check is N/A in a recording run).

Commit bd90a47 adds the fast timing model's hold to the read-back of the
views. One `make signoff THREADS=4` from a clean checkout of that commit, in
a new build folder, ended with the same two lines in 99 minutes, on the same
layout and with the same figures (runs, Fast model in the views read-back).

## Targets and results

Every figure comes from the release run (commit 700c1ab, run record Release
1.0). Slack is the sign-off timing's, on extracted parasitics with 5% OCV.

| Target | Required | Result | Where measured |
| --- | --- | --- | --- |
| Throughput | at least 480 Msamples/s | 480.02 | bench `workload` |
| Lane latency, port to port | at most 7 cycles, no spread | 7 in every run, spread 0 | bench, all runs that carry samples |
| Coefficient refresh | at most 3,072 cycles | 3,072 | bench `workload` |
| Setup at slow with OCV | closed in every mode | +0.536 ns (func, bist, capture), +12.0 ns (shift) | sign-off slack |
| Hold at slow and fast | closed in every mode | +0.029 ns (fast, every mode), +0.205 ns (slow) | sign-off slack |
| Starting utilization | 56% | 56.0% at the floorplan (58.8% after layout) | floorplan log; sign-off placement |
| Static IR drop | under 2% at 1.25 times peak power (1.6% at the workload) | 0.82% on VDD, 0.75% on VSS (9.8 mV at 135.4 mW) | sign-off ir, six pins per rail |
| Antenna | zero violations | 0 | sign-off antenna |
| Spare cells | at least 2% of instances, a group within 150 um | 2.87%, farthest point 107.2 um | `make backend-checks` |
| Decap | at least 60% of the free row area | 70.1% | `make backend-checks` |
| Density fill, Metal1 to TopMetal1 | the kit's window rules | no marker; lowest window 32.2% (Metal2), global 37.6% to 46.1% | `make check-density` |
| DRC | clean on the filled GDS | clean (862 rules) | sign-off drc |
| LVS | clean on the filled GDS | clean | sign-off lvs |
| Timing after fill | margin survives fill | +0.153 ns setup, +0.048 ns hold with grounded fill | `make fill-timing` |
| BIST on the final netlist | pass in simulation | 16 macros, `bist_done` at edge 5,642, `bist_fail` low | `make check-bist`; sign-off gatesim |
| Scan on the final netlist | pass in simulation | 8 chains (6 of 760, 758, 462 flip-flops), 256 bits each | `make check-scan` |

The density rules are the kit's, measured by the project's own check on the
final GDS, because the sign-off command's density deck also holds the block
to the global TopMetal2 minimum. TopMetal2 belongs to the chip, so its rules
(TM2.c, TM2.d) are left to the chip.

## Closed and open

Closed: every target of the requirements above, one `make signoff` from a
clean checkout ending SIGNOFF PASS with every own check passing, the
hand-off views and their read-back, the memory test and scan shift on the
released netlist, and the integration notes (`doc/integration.rst`).

Open, and described in the integration notes: the fill's timing effect is
measured with the fill at ground only; the sign-off equivalence proof leaves
590 of 21,805 compare points to random simulation; the view read-back
compares the slow model on setup and the fast one on hold, not the typical
one, and only the inputs that the sign-off names; the
macros' share of the mode power figures is an estimate; seven mutants survive
the testbench (runs, Bench, mutants and coverage).

## RTL freeze

The RTL is frozen at commit 056e142, the last commit that changed `rtl/`.
The outline that the starting utilization of 56% gives on its scan-swapped
netlist (634,886 um2 of cells, 2,126,681 um2 of macros) is frozen with it,
and the floorplan takes it as settings:

| | Lower left (um) | Upper right (um) | Area (um2) |
| --- | --- | --- | --- |
| Die | 0, 0 | 2681.28, 1912.68 | 5,128,472 |
| Core | 20.16, 22.68 | 2661.12, 1890.00 | 4,931,517 |

The design is one flat level, so the sign-off timing covers every path.

## Tools

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, KLayout, OpenROAD,
the installed `signoff` command, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence tools listed with their
versions and steps in `tools/README.rst`.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the model's tests, `signoff run --only lock,design,bench,coverage,mutants`, the layout flow through global route with its constraint checks, the floorplan and scan check and its failing case, equivalence of the placed netlist with the RTL, and `signoff run --early` on the placed design. `.ci/run` installs the packages it needs and calls it. |
| `make signoff` | The whole design from the sources: layout to the filled GDS, every hand-off view, every own check with its bad case, the complete sign-off run with `--record`, and the read-back of the views. It fails unless the verdict is SIGNOFF PASS and every check passes. About 100 minutes on 4 threads. |
| `make handoff` | Every hand-off view into `build/gusty_ceq/`: GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF at three corners, SDC of each mode, spare-cell map. |

Build results go to `build/gusty_ceq/` and none is committed.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench and its reference of the specification |
| `model/` | Bit-exact Python reference model and its tests |
| `constraints/` | One SDC per mode (`func`, `bist`, `shift`, `capture`) |
| `flow/` | One Tcl script per layout stage |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | Sign-off configuration and the locked limits |
| `scripts/` | The project's own checks that sign-off does not make |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Test inputs written for the project |
