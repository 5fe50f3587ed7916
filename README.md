# gusty-ceq

gusty-ceq is the cable-delay equalizer of a 12-path aperture-array station
receiver. It takes four complex samples per cycle from the channelizer,
multiplies each by the applied coefficient of its path and channel, and hands
them to the beamformer 7 cycles later. A calibration loop correlates every
output with the sign of the injected noise and keeps each of the 1,536
coefficients tracking its cable, with a residual-delay phase ramp set per path
over the register ring. The block is one flat level, `gusty_ceq`, in IHP
SG13G2 at 120 MHz at the slow corner (1.08 V, 125 C), with 16 SRAM macros.

![placed layout](runs/placed_layout.png)

The design is not signed off. The full flow reaches a filled GDS, and the
sign-off run on it (runs, First full pass) passed every check that it ran but
two, which failed on spare flip-flops left without a clock; the flow now
connects them. The decks (DRC and LVS on the filled GDS) are run separately.
Open items stand in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 056e142, the last commit that changed `rtl/`.
The outline that the starting utilization of 56% gives on its scan-swapped
netlist (634,886 um2 of cells, 2,126,681 um2 of macros) is:

| | Width (um) | Height (um) | Area (um2) |
| --- | --- | --- | --- |
| Die | 2681.28 | 1912.68 | 5,128,472 |
| Core | 2640.96 | 1867.32 | 4,931,517 |

Later RTL changes need a reason from a report, a review or a failing test.

The design is one flat level, so timing across a hierarchy of levels does not
arise: the sign-off timing check covers every path.

## Targets and results

| Target | Required | Result | Where measured |
| --- | --- | --- | --- |
| Throughput | at least 480 Msamples/s | 480.02 | bench `workload`, sign-off bench check, commit e8e5809 |
| Lane latency, port to port | at most 7 cycles, no spread | 7 in every run | bench, all twelve runs, commit e8e5809 |
| Coefficient refresh | at most 3,072 cycles | 3,072 | bench `workload`, commit e8e5809 |
| Starting utilization | 56% | 56.00% | floorplan, commit ec2e0aa, runs/placement.rst |
| Setup at slow with OCV | closed in every mode | +0.305 ns (func, bist, capture), +11.6 ns (shift) | sign-off slack, runs/first_full_pass.rst |
| Hold at slow and fast | closed in every mode | +0.084 ns (fast), +0.225 ns (slow) | sign-off slack, runs/first_full_pass.rst |
| Static IR drop | under 2% at 1.25 times peak power (1.6% at the workload) | 0.82% (9.8 mV at 134 mW) | sign-off ir, runs/first_full_pass.rst |
| Antenna | zero violations | 0 | sign-off antenna, runs/first_full_pass.rst |
| Spare cells | at least 2% of instances, within 150 um | 2.86%, farthest point 107.5 um | `make backend-checks` on the rebuilt layout, commit b7c3c26 |
| Decap | at least 60% of the free row area | 70.1% | `make backend-checks`, commit b7c3c26 |
| Density fill, DRC, LVS | clean on the filled GDS | running | |

## Layout of the repository

| Folder | Content |
| --- | --- |
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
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

## Building and testing

The project needs the tools in `tools/README.rst`, the IHP SG13G2 kit under
`$PDK_ROOT`, and the installed `signoff` command, which is the project's
sign-off. `make synth` synthesizes, `make route` runs the layout through global
route, and `make images` draws the layout and congestion pictures into
`build/gusty_ceq/`.

The test command is `make ci`: the model's tests, `signoff run
signoff/gusty_ceq.toml --only lock,design,bench,coverage,mutants`, the layout flow
through global route with its constraint checks, the floorplan and scan check
(and its failing case), equivalence of the placed netlist with the RTL, and
`signoff run --early` on the placed design. `.ci/run` installs the packages it
needs and calls it.
