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

The design is not signed off. The layout has reached global route; the clock
tree, detailed routing, fill and the full sign-off run are the next work.

## Targets and results

| Target | Required | Result | Where measured |
| --- | --- | --- | --- |
| Throughput | at least 480 Msamples/s | 480.02 | bench `workload`, sign-off bench check, commit bce04be |
| Lane latency, port to port | at most 7 cycles, no spread | 7 in every run | bench, all twelve runs, commit bce04be |
| Coefficient refresh | at most 3,072 cycles | 3,072 | bench `workload`, commit bce04be |
| Starting utilization | 56% | 56.00% (core 2641.0 x 1867.3 um) | floorplan, commit ec2e0aa, runs/placement.rst |
| Setup at slow with OCV | closed in every mode | +0.61 ns placed, ideal clocks, func only | placement, commit ec2e0aa; not yet after the tree |
| Hold at slow and fast | closed in every mode | not yet repaired (-0.61 ns before the tree) | placement, commit ec2e0aa |
| Static IR drop | under 2% at 1.25 times peak power | not yet measured | |
| Antenna | zero violations | not yet routed | |
| Spare cells | at least 2% of instances, within 150 um | not yet measured | |
| Decap | at least 60% of the free row area | not yet measured | |
| Density fill, DRC, LVS | clean on the filled GDS | not yet built | |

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
signoff/gusty_ceq.toml --only lock,design,bench,mutants`, the layout flow
through global route with its constraint checks, the floorplan and scan check
(and its failing case), equivalence of the placed netlist with the RTL, and
`signoff run --early` on the placed design. `.ci/run` installs the packages it
needs and calls it.
