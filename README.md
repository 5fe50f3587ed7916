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

The design is not signed off. The complete sign-off run on the filled GDS of
commit d3f7d52 ends OPEN: 28 checks pass, and the one failing item is the
kit's minimum TopMetal2 density, which the requirements leave to the chip
because TopMetal2 belongs to it (`signoff/pending`; run record Full pass with separated macros).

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

Figures of the layout come from the sign-off run of the run record Full pass with separated macros
(commit d3f7d52, build folder build/r3), and the bench figures from the same
run's bench check.

| Target | Required | Result | Where measured |
| --- | --- | --- | --- |
| Throughput | at least 480 Msamples/s | 480.02 | bench `workload` |
| Lane latency, port to port | at most 7 cycles, no spread | 7 in every run, spread 0 | bench, all twelve runs |
| Coefficient refresh | at most 3,072 cycles | 3,072 | bench `workload` |
| Setup at slow with OCV | closed in every mode | +0.536 ns (func, bist, capture), +12.0 ns (shift) | sign-off slack |
| Hold at slow and fast | closed in every mode | +0.029 ns (fast), +0.205 ns (slow) | sign-off slack |
| Starting utilization | 56% | 56.00% (58.8% after layout) | floorplan log; sign-off placement |
| Static IR drop | under 2% at 1.25 times peak power (1.6% at the workload) | 0.82% (9.8 mV at 135.4 mW) | sign-off ir, six pins per rail |
| Antenna | zero violations | 0 | sign-off antenna |
| Spare cells | at least 2% of instances, within 150 um | 2.87%, farthest point 107.2 um | `make backend-checks` |
| Decap | at least 60% of the free row area | 70.1% | `make backend-checks` |
| Density fill Metal1 to TopMetal1, DRC | clean on the filled GDS | clean but TM2.c (TopMetal2 minimum, pending) | sign-off drc |
| LVS | clean on the filled GDS | clean | sign-off lvs |
| BIST and scan on the final netlist | pass in simulation | bench `bist` on the final netlist (sign-off gatesim); scan shift through all 8 chains | sign-off gatesim; `make check-scan` |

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
