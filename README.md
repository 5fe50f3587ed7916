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

The routed layout of release 1.1, drawn by `flow/final_picture.tcl` from the
release run's final DEF, with the supply straps shown and the fill and decap
cells hidden.

## Release 1.1

Release 1.1 is the layout that goes to the chip: ECO 1, a metal-only change
on release 1.0's routed database. `LOOP` resets with `hold` set (0x0102), so
the tracking loop stays held after power-up until software releases it, and
`ID` reads 0xCE24 (version 2). Five spare cells are wired on Metal1 to
Metal3, and no cell is added, removed, moved or resized (integration notes,
ECO 1). The chip takes `build/gusty_ceq/eco1/gusty_ceq.gds` and the other
views in that folder, built by `make eco1-handoff`.

One `make signoff THREADS=4` from a clean checkout of commit 2b048a4, in a
new, empty build folder, built release 1.0's layout (its final DEF
byte-identical to the release 1.0 run's), ECO 1 on it and every view of
both, ran every own check on both layouts with their bad cases and both
sign-off runs side by side, and ended in 98 minutes

    SIGNOFF PASS gusty_ceq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gusty_ceq-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS make signoff: both sign-off runs and every own check

so release 1.1 is signed off. Its record is runs, ECO 1, release 1.1, and
`runs/signoff.csv` holds the ECO's main figures from that run's `--record`
(the record check is N/A in a recording run) beside release 1.0's, against
which release 1.0's run passed its record check.

Release 1.0's sources and layout scripts are unchanged, so the same checkout still
builds release 1.0's layout into `build/gusty_ceq/` (`make handoff`), and
ECO 1 starts from it. The change to the RTL, testbench and model is a patch
in `eco/` that make applies to a copy in the build folder, and the ECO is a
stage of its own, `flow/eco1.tcl`, with its own sign-off configuration,
`signoff/gusty_ceq_eco1.toml`, under the same limits.

## Release 1.0

Release 1.0 is commit 700c1ab. From a clean checkout of that commit, `make
signoff THREADS=4` ran once end to end in a new, empty build folder and
ended `SIGNOFF PASS gusty_ceq: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record` (runs, Release 1.0). Commit bd90a47 added the fast
timing model's hold to the read-back of the views, on the same layout (runs,
Fast model in the views read-back).

## Targets and results

Every figure is release 1.1's, from the `make signoff` run of commit 2b048a4
(run record ECO 1, release 1.1), and equals release 1.0's unless the last
column gives release 1.0's. Slack is the sign-off timing's, on extracted
parasitics with 5% OCV.

| Target | Required | Result | Where measured |
| --- | --- | --- | --- |
| Throughput | at least 480 Msamples/s | 480.02 | bench `workload` |
| Lane latency, port to port | at most 7 cycles, no spread | 7 in every run, spread 0 | bench, all runs that carry samples |
| Coefficient refresh | at most 3,072 cycles | 3,072 | bench `workload` |
| Setup at slow with OCV | closed in every mode | +0.536 ns (func, bist, capture), +12.0 ns (shift) | sign-off slack |
| Hold at slow and fast | closed in every mode | +0.029 ns (fast, every mode), +0.205 ns (slow) | sign-off slack |
| Starting utilization | 56% | 56.0% at the floorplan (58.8% after layout) | floorplan log; sign-off placement |
| Static IR drop | under 2% at 1.25 times peak power (1.6% at the workload) | 0.81% on VDD, 0.75% on VSS (9.8 mV at 134.9 mW) | sign-off ir, six pins per rail (release 1.0: 0.82% at 135.4 mW) |
| Antenna | zero violations | 0 | sign-off antenna |
| Spare cells | at least 2% of instances, a group within 150 um | 2.85% without the five used cells, farthest point 107.2 um | `make eco1-checks` (release 1.0: 2.87%) |
| Decap | at least 60% of the free row area | 70.1% | `make eco1-checks` |
| Density fill, Metal1 to TopMetal1 | the kit's window rules | no marker; lowest window 32.2% (Metal2), global 37.6% to 46.1% | `make eco1-checks` |
| DRC | clean on the filled GDS | clean (862 rules) | sign-off drc |
| LVS | clean on the filled GDS | clean | sign-off lvs |
| Timing after fill | margin survives fill | +0.153 ns setup, +0.048 ns hold with grounded fill | `make eco1-checks` |
| BIST on the final netlist | pass in simulation | 16 macros, `bist_done` at edge 5,642, `bist_fail` low | `make eco1-checks`; sign-off gatesim |
| Scan on the final netlist | pass in simulation | 8 chains (6 of 760, 758, 462 flip-flops), 256 bits each | `make eco1-checks` |
| Metal-only change | no cell added, removed, moved or resized | 0 of each; 15 nets rerouted | sign-off frozen |
| Base layers of the filled GDS | unchanged from release 1.0 | unchanged; Via1, Metal2, Via2, Metal3 and the Metal2 and Metal3 fill changed | `make check-base-layers` |
| Loop held after reset, `ID` 0xCE24 | as the interface specifies | bench run `hold` and every run's reads pass on the RTL and the ECO netlist | sign-off bench and gatesim |

The density rules are the kit's, measured by the project's own check on the
final GDS, because the sign-off command's density deck also holds the block
to the global TopMetal2 minimum. TopMetal2 belongs to the chip, so its rules
(TM2.c, TM2.d) are left to the chip.

## Closed and open

Closed: every target of the requirements above on release 1.1, ECO 1 as a
metal-only change with no cell added, removed, moved or resized, one `make
signoff` from a clean checkout ending SIGNOFF PASS for release 1.0 and for
ECO 1 with every own check passing on both layouts, the hand-off views of
both and their read-back, the memory test and scan shift on the ECO netlist,
and the integration notes (`doc/integration.rst`).

Open, and described in the integration notes: the fill's timing effect is
measured with the fill at ground only; the sign-off equivalence against the
RTL leaves 589 of 21,805 compare points to random simulation; the view
read-back compares the slow model on setup and the fast one on hold, not the
typical one, and only the inputs that the sign-off names; the macros' share
of the mode power figures is an estimate; seven mutants survive the
testbench (runs, Bench, mutants and coverage); release 1.1's scan patterns
see `LOOP.hold` inverted; the layout stages' own slack reports are optimistic
against sign-off (runs, Slack of the multi-mode layout sessions), and their
fix waits for the next full release.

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
| `make ci` | The test command: the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on release 1.0's sources and on ECO 1's patched ones, the layout flow through global route with its constraint checks, the floorplan and scan check and its failing case, equivalence of the placed netlist with the RTL, and `signoff run --early` on the placed design. `.ci/run` installs the packages it needs and calls it. |
| `make signoff` | Release 1.0 and ECO 1 from the sources: release 1.0's layout to the filled GDS, ECO 1 on its routed database, every hand-off view of both, every own check on both layouts with its bad case, both sign-off runs side by side (ECO 1's with `--record`), and the read-back of both layouts' views. It fails unless both verdicts are SIGNOFF PASS and every check passes. |
| `make eco1-handoff` | Every hand-off view of release 1.1 into `build/gusty_ceq/eco1/`, after release 1.0's layout. |
| `make handoff` | Every hand-off view of release 1.0 into `build/gusty_ceq/`: GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF at three corners, SDC of each mode, spare-cell map. |
| `make eco1-checks` | The project's own checks on the ECO 1 layout, the comparison of its GDS with release 1.0's layer by layer, and their bad cases. |

Build results go to `build/gusty_ceq/` (release 1.0) and `build/gusty_ceq/eco1/` (ECO 1), and none is committed.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench and its reference of the specification |
| `model/` | Bit-exact Python reference model and its tests |
| `eco/` | ECO 1's patch of the RTL, testbench and model, and its make targets |
| `constraints/` | One SDC per mode (`func`, `bist`, `shift`, `capture`) |
| `flow/` | One Tcl script per layout stage |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | Sign-off configurations of release 1.0 and ECO 1, and the locked limits |
| `scripts/` | The project's own checks that sign-off does not make |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Test inputs written for the project |
