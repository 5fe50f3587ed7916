# gusty-ceq

gusty-ceq is the cable-delay equalizer of a 12-path aperture-array station
receiver. It takes four complex samples per cycle from the channelizer,
multiplies each by the applied coefficient of its path and channel, and hands
them to the beamformer 7 cycles later. A calibration loop correlates every
output with the sign of the injected noise and keeps each of the 1,536
coefficients tracking its cable, with a residual-delay phase ramp set per path
over the register ring. The block is one flat level, `gusty_ceq`, in IHP
SG13G2 at the slow corner (1.08 V, 125 C), with 16 SRAM macros. One layout
serves two speed grades: 133.33 MHz (7.5 ns) and 120 MHz (8.333 ns).

![final routed layout](runs/final_layout.png)

The routed layout of release 4.1, drawn by `flow/final_picture.tcl` from the
release run's final DEF, with the supply straps shown and the fill and decap
cells hidden, reduced to 64 colours for the page.

## Release 4.1

Release 4.1 mends five function defects of release 4.0 and times two test
port relations that release 4.0 left untimed, in one new layout from
synthesis on release 4.0's outline, pins, floorplan and grid, closed at
7.5 ns and signed off at 133.33 MHz (`signoff/gusty_ceq_133.toml`) and at
120 MHz (`signoff/gusty_ceq.toml`). Everything else is release 4.0's, cycle
for cycle at every port (runs, Release 4.1):

- The loop update's shift is also bounded by the correlation's own
  magnitude, so the error shrinks at every update from any state, and the
  magnitude floor turns the old coefficient by 90 degrees (Design
  specification, Loop update and Loop behaviour). Release 4.0's loop never
  settled for some cables that the specification calls stable.
- A memory test start first sampled during the mode entry is acted on at the
  entry's fourth edge. Release 4.0 lost one first sampled at the edge after
  the one that entered the mode.
- Every `COMMAND.clear` write clears; two writes close together cancelled in
  release 4.0.
- With 3 lanes, an early frame start inside a channel no longer loses the
  channel's beats when an idle cycle precedes it, and a noise or framing error
  stops exactly the groups of the beat in whose cycle it falls.
- Scan shift times `scan_en` from the port to every scan enable and memory
  enable within its 20 ns budget, and the scan description gives the spacing
  of the capture edge from that timing; `bist_fail` is checked settled at its
  pin when `bist_done` rises at its pin.

One `make signoff THREADS=4 SIGNOFF_THREADS=6` in a fresh clone of commit
dc51b3f, with a new, empty build folder, built the layout from synthesis to
the filled GDS with every view, ran both sign-offs and every own check, and
passed in 2 hours 50 minutes (runs, Release 4.1):

    SIGNOFF PASS gusty_ceq: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS gusty_ceq_133: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks missed:
    PASS make signoff: both sign-off runs, and every own check or its pending row

A second `make signoff` in the same way, of commit a9a1a4e, which adds the
memory-test run's exit from the mode with no test and two planted faults of
that exit, passed with the same lines and the same recorded figures,
its faults check at 11 of 11 at both grades (runs, Release 4.1, Mode exit
with no test).

`signoff/pending` holds no row. An earlier release run, of commit 0b4874d,
reached SIGNOFF PASS at both grades but missed the views check by 0.2 ps at
`s_axis_noise_tvalid`, because the repair after the clock tree had moved
that port's buffer 456 um from its pin; the port buffers now keep their
placed spots. `runs/signoff.csv` holds both sign-offs' figures from their
`--record`.

## Earlier releases

| Release | Commit | Layout | Rebuilt and signed off by |
| --- | --- | --- | --- |
| 4.0 | 1cac56b | new layout from synthesis at release 3.0's function, closed at 7.5 ns and signed off at 133.33 MHz and at 120 MHz | `make signoff` in a clean checkout of 1cac56b; there `make rtl-equivalence` and `make rtl-compare` hold its RTL to release 3.0's |
| 3.0 | a0654fc | new layout from synthesis at 120 MHz with test points on every functional macro input | `make signoff` in a clean checkout of a0654fc |
| 2.1 | eaef493 | release 2.0's with ECO 2, the memory test through port B | `make signoff` in a clean checkout of eaef493, which rebuilds release 2.0 and applies ECO 2 on its routed database |
| 2.0 | 744eb63 | new layout from synthesis with clock gating and quiet spare flip-flops | `make signoff` in a clean checkout of 744eb63 |
| 1.1 | 4bd0ccc | release 1.0's with ECO 1, a metal-only change (`LOOP` reset 0x0102, `ID` 0xCE24) | `make signoff` in a clean checkout of 4bd0ccc; `make eco1-handoff` builds its views into `build/gusty_ceq/eco1/` |
| 1.0 | 700c1ab | first full layout | `make signoff` in a clean checkout of 700c1ab, or of 4bd0ccc, which rebuilds it byte for byte before ECO 1 |

## Targets and results

Every figure is release 4.1's, from the release run of commit dc51b3f (runs,
Release 4.1), at both grades where they differ, with release 4.0's beside it
where it moved. Slack is the sign-off timing's, on extracted parasitics with
5% OCV. Power and IR drop are at the peak window of the workload run at each
grade's clock (10,791 to 113,179 ns at 120 MHz, 10,192 to 102,345 ns at
133.33 MHz).

| Target | Required | Result | Where measured |
| --- | --- | --- | --- |
| Throughput | at least 480 Msamples/s at 120 MHz, 533.3 at 133.33 MHz | 480.02 and 533.33 | bench `workload` of each configuration |
| Lane latency, port to port | at most 7 cycles, no spread | 7 in every run, spread 0, at both grades | bench, all runs that carry samples |
| Coefficient refresh | at most 3,072 cycles | 3,072 at both grades | bench `workload` |
| Loop settling | every cable and `mu` of the specification's ranges | the cable at `|T|` 0.315 settles within 40 sweeps on the RTL and the netlists; every swept cable from `|T|` 0.255 settles in the model, 4 and 3 lanes; 36 and 17 cables at `|T|` 0.065 to 0.085 with `mu` of 7 or more do not (listed misses, below what 8-bit samples reach) | bench `loop_settle`; `make model-test` |
| Setup at slow with OCV, 7.5 ns | at least +0.050 ns in func, bist, capture | +0.140 ns (release 4.0: +0.144 ns) | sign-off slack of the 133 MHz configuration (goal) |
| Setup at slow with OCV, 8.333 ns | at least +0.608 ns in func, bist, capture | +0.973 ns (release 4.0: +0.977 ns) | sign-off slack of the 120 MHz configuration (goal) |
| Setup in scan shift | closed, `scan_en` within its 20 ns budget | +9.85 ns at both grades, the `scan_en` bound (release 4.0, untimed `scan_en`: +12.17 ns) | sign-off slack |
| Hold at slow and fast | closed in every mode; at least +0.089 ns at both grades | +0.111 ns (fast, every mode), +0.278 ns (slow) at both grades | sign-off slack (goal) |
| `bist_fail` settled when `bist_done` rises | at its pin, in func, bist and capture | +0.594 ns worst (fast) at both grades | sign-off slack, data check at `bist_done` |
| Setup and hold with the fill at ground, 7.5 ns | at least +0.000 ns and +0.086 ns | +0.139 ns and +0.113 ns | `make fill-timing` |
| Power at the peak window | at most 166.2 mW at 133.33 MHz, at most 149.6 mW at 120 MHz | 163.86 and 147.52 mW (release 4.0: 165.82 and 149.27 mW) | sign-off power (goal) of each configuration |
| Power of the memory test and of scan shift | at most 166.2 mW at 133.33 MHz, 149.6 mW at 120 MHz; at most 22.0 mW in shift | 73.36 and 66.06 mW; 21.09 mW (release 4.0: 74.85, 67.39 and 21.60 mW) | `make mode-power` |
| Slew at every macro clock pin | at most 50 ps at slow in every mode | 49.5 ps worst (release 4.0: 46.3 ps) | `make check-macro-clock` |
| Stage timing against sign-off | port timing stage within 10 ps in all 16 figures, final timing stage within 10 ps in every mode at slow, at both grades | port timing stage within 1.3 ps at each grade; final timing stage within 1.8 ps | `make check-stage-timing`, `make check-final-timing` |
| Hidden cells at functional macro inputs | none besides the listed ties, all 16 macros | none besides 408 ties after the clock tree, after routing and at the end; with the test points cut 1,430 | `make check-cones` |
| Planted stuck-at faults at those nets | every one caught in scan capture, missed with the test points cut | 168 of 168 caught on 84 nets; the cut and grouped bad cases fail | `make check-scan-capture` and its bad cases |
| Memory test | every planted fault caught; `bist_done` within 8,224 cycles | 11 of 11 caught at both grades (`make signoff` of a9a1a4e: the release run's 9 of 9 and two faults of the controller's exit with no test run); `bist_done` at edge 8,202 on the RTL and the final netlist, and 8,202 edges after the entry's fourth edge for a start sampled during the mode entry | sign-off faults; bench; `make check-bist` |
| Pins and outline | release 4.0's | the die and the pin positions of the frozen floorplan settings, held by the floorplan check, and the abstract's pins checked against the layout | `make check-floorplan`, `make check-views` |
| Starting utilization | 56%, within the floorplan check's band | 56.3% at the floorplan (59.8% after the clock tree) | floorplan log; sign-off placement |
| Static IR drop | under 2% at 1.25 times peak power (1.6% at peak) | 1.02% (12.2 mV) at 133.33 MHz, 0.92% (11.0 mV) at 120 MHz, on the worse rail | sign-off ir of each configuration, six pins per rail |
| Antenna | zero violations | 0 | sign-off antenna |
| Spare cells | at least 2% of instances, a group within 150 um | 2.76%, farthest point 106.9 um | `make backend-checks` |
| Decap | at least 60% of the free row area | 70.2% | `make backend-checks` |
| Density fill, Metal1 to TopMetal1 | the kit's window rules | no marker; Metal2 35.98% and Metal3 36.14% of the die against 35% | `make check-density` |
| DRC | clean on the filled GDS | clean at both grades | sign-off drc |
| LVS | clean on the filled GDS | clean at both grades | sign-off lvs |
| BIST on the final netlist | pass in simulation | 16 macros, 124,928 accesses, `bist_done` at edge 8,202, `bist_fail` low | `make check-bist`; sign-off gatesim |
| Scan on the final netlist | pass in simulation | 8 chains (6 of 786, 785 and 460 flip-flops), 256 bits each; every listed flip-flop read by name in the order of the scan description; capture edge at least 28.45 ns after the last shift edge on `clk` | `make check-scan`, `make check-scan-order`, `make scan-description` |
| Hand-off timing models | each port within a tenth of the uncertainty of sign-off | every port within it; the fast model at most 1.7 ps optimistic, the slow one at most 2 ps | `make check-views` |
| Mutants | the sign-off's bar | 26 of 30 and 16 of 20 caught, the same eight survivors as release 4.0; coverage 99.3% of lines, 98.8% of branches | sign-off mutants, coverage |

The density rules are the kit's, measured by the project's own check on the
final GDS, because the sign-off command's density deck also holds the block
to the global TopMetal2 minimum. TopMetal2 belongs to the chip, so its rules
(TM2.c, TM2.d) are left to the chip.

## Closed and open

Closed: the loop update bounded by the correlation's magnitude, with the
turned floor; the memory test start during the mode entry; every
`COMMAND.clear` write; the three-lane cut channel and queued group; `scan_en`
timed in scan shift, with each clock's capture spacing in the scan
description; `bist_fail` checked settled at its pin when `bist_done` rises;
one new layout closed at 7.5 ns and signed off at both grades, with its port
buffers kept beside their pins, and one release run from a clean checkout
that ended in PASS make signoff; a test of each defect that fails on release
4.0's RTL (the three-lane ones run on the RTL alone, since the layout has 4
lanes).

Open, and described in the integration notes and the run record: 53 swept
cables locking at `|T|` 0.065 to 0.085 with `mu` of 7 or more cycle through
the floor for ever (listed as strict expected failures of the model's
tests), a band that 8-bit samples cannot reach; with 3 lanes a beat directly
followed by an early frame start is not output, since no lane cycle is left
for it at full rate; the `scan_en` tree is a string of small buffers, so
capture on `clk` must wait 28.5 ns after the last shift edge and is not at
speed; the power at the peak window stands within 2.4 mW of its goal at
133.33 MHz and scan shift within 1.0 mW of its bound, and the worst macro
clock pin slew within 0.5 ps of its 50 ps bound; the scan capture check
plants 168 faults on 84 of the nets between registers and macro pins; the
fill is timed at ground only; the sign-off's proof of the layout against the
RTL leaves some compare points to random simulation; eight mutants of the
sign-off's draw survive, each with a written reason why no port shows it;
scan patterns must be generated from release 4.1's scan description.

## RTL freeze

The outline was frozen with the RTL of release 1.0 at commit 056e142, from
the starting utilization of 56% on its scan-swapped netlist, and every
release keeps it:

| | Lower left (um) | Upper right (um) | Area (um2) |
| --- | --- | --- | --- |
| Die | 0, 0 | 2681.28, 1912.68 | 5,128,472 |
| Core | 20.16, 22.68 | 2661.12, 1890.00 | 4,931,517 |

Release 4.1's netlist needs 56.3% of the core at the floorplan (release 4.0: 56.2%). The design is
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
| `make ci` | The test command: the model's tests, `signoff run --only lock,design,bench,coverage,mutants` (the extra clock-gating bench counts in coverage and mutants), the testbench at the 133 MHz grade's 7.5 ns (`--only lock,design,bench` of its configuration), the testbench's three-lane runs (`make bench-lanes3`), the check that the grade's design description differs from the main one only in the clock, the test point check on the RTL, the layout flow through global route with its constraint checks, the floorplan and scan check and its failing case, equivalence of the placed netlist with the RTL, and `signoff run --early` of both configurations on the placed design. `.ci/run` installs the packages it needs and calls it. |
| `make signoff` | The release from the sources: the layout to the filled GDS with every hand-off view, the sign-off of the one layout at 120 MHz (`signoff/gusty_ceq.toml`) and then at 133.33 MHz (`signoff/gusty_ceq_133.toml`), each with `--record` and its own output folder, every own check with its bad case beside them, then the read-back of the views and the final and port timing against each sign-off. It fails unless both verdicts are SIGNOFF PASS and every check passes or stands in `signoff/pending`. |
| `make rtl-equivalence` | The proof that the RTL equals release 3.0's (commit a0654fc) at every output port with `test_mode`, `scan_en` and `bist_mode` low. It held release 4.0's RTL and runs in a checkout of 1cac56b; release 4.1 changes the function, so it is outside the release and CI. |
| `make rtl-compare` | The RTL against release 3.0's RTL in one simulation with random stimulus (peak workload, gaps, framing and noise errors, ring writes, resets, memory tests), every output port compared at every falling edge of `clk` and `ring_clk`. Each seed fails on a mismatch and on an event that it never exercised. `make rtl-compare-bad` runs it on two deliberately wrong copies of the RTL. Like the proof, it runs in a checkout of 1cac56b and is outside the release and CI. |
| `make bench-lanes3` | The testbench's three-lane tests (`lanes3_cut`, `lanes3_noise`) on the RTL built with `LANES = 3`, which the configuration `gusty_ceq_lanes3` in `tb/gusty_ceq_lanes3.sv` sets, one simulation a test. They check framing, the 8-cycle latency of every accepted beat, and the output data where every coefficient is known. |
| `make fill-timing`, `make fill-nets` | Timing with the metal fill held at ground against its bounds, and the capacitance of the worst paths' nets with and without the fill. |
| `make scan-description`, `make check-scan-order` | The scan description of a final netlist, with each clock's enable spacing from the final layout's timing in scan shift, and the check that loads a pattern and reads every listed flip-flop by name in simulation. |
| `make check-cones` | The nets and cells that reach nothing but functional macro inputs, by macro kind and pin class, on the netlists after the clock tree, after routing and at the end. Any but the ties fails it. |
| `make check-scan-capture` | Stuck-at faults on the nets from the source registers to the macro pins of the final netlist, planted one at a time in simulation. Each must change a scan output after one capture through the test points. |
| `make handoff` | Every hand-off view into `build/gusty_ceq/`: GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF at three corners, SDC of each mode at 120 MHz and of func, bist and capture at 133.33 MHz (`gusty_ceq_func_133.sdc` and so on), spare-cell map. `make scan-description` adds the scan description. |
| `make power-breakdown` | The workload's power on the routed layout by class, unit and macro, the clock gates' open shares, and the repair and hold buffers by the nets they drive. |
| `make clock-report` | The clock tree of the final layout at slow and fast: buffers, gates, levels, insertion delay and each gated bank against its neighbours. |
| `make check-macro-clock` | The slew at every clock pin of the 16 SRAM macros in every mode at slow, against 50 ps, with each macro's clock arrival against its read data bank's and the read's setup slack at 7.5 ns. |

Build results go to `build/gusty_ceq/`, and none is committed.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench and its reference of the specification, and the clock-gating bench |
| `model/` | Bit-exact Python reference model and its tests |
| `constraints/` | One SDC per mode (`func`, `bist`, `shift`, `capture`), and the 133 MHz grade's `func_133`, `bist_133` and `capture_133` |
| `flow/` | One Tcl script per layout stage |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | Sign-off configuration of each grade, the part that both share (`gusty_ceq_layout.toml`), and the locked limits |
| `scripts/` | The project's own checks that sign-off does not make |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Test inputs written for the project |
| `tests/cases/faults/` | The planted faults of the memory test and of its controller's mode exit, one patch each, for the sign-off's faults check |
