# Parnaiba-MPC

Parnaiba-MPC is an eight-stream FM multipath canceller, a standalone chip in IHP SG13G2 at 138.24 MHz. It takes
eight complex baseband streams at 576 kS/s from a car radio's multi-tuner front end on its west pads, runs each
through a 12-stage complex least-squares lattice with a constant-modulus ladder, and delivers an FM-discriminated
MPX word and a multipath quality word per stream and sample on its east pads. It has two lattice lanes, eight
two-port 256x32 SRAMs and 65 pads.

![routed layout](runs/img/routed.png)

The picture is the routed chip of run 10 after the routed-database ECO (`runs/run10.rst`, ECO at commit 949be21,
RTL of 7816ce8): the pad ring, the eight SRAMs in their four tiers and the standard cells, filler cells hidden.

## Status

The design is **not signed off**. Run 10 rebuilt the chip from a clean build folder, ran the routed-database ECO
and then `signoff run signoff/mpc.toml --record` in every check group on the ECO database (`build/signoff/mpc`):
`SIGNOFF FAIL`, 25 groups pass, DRC and LVS on the finished GDS among them. Setup misses by 0.604 ns in func and
bist; shift, capture and hold are met in every mode, and capture port skew passes. The clocks and record groups
failed only on two pending rows that no longer fail (port skew and record), which are now removed; that verdict
was not run again after the removal. Every miss stands in `signoff/pending`. `runs/signoff.csv` is written by
that sign-off run (`--record`). The RTL is frozen at commit 7816ce8; later RTL changes need a reason from a
report, a review or a failing test.

Each row below is one target of the specification, or one bar of sign-off where the specification leaves it to
the tools. The run column names the build that was measured. Run 10 is the flow at c48c697 and the ECO at 949be21,
and its commit column gives 949be21. A check that was added after run 10 and measured run 10's database names its
own commit instead. Rows marked RTL were measured on the frozen RTL with the bench of the commit given.

| Target | Limit | Measured | Measured by | Run | Commit |
|---|---|---|---|---|---|
| core clock | 138.24 MHz (7.2338 ns) from the `clk` pad, slow corner, 3% setup uncertainty | constrained at 7.2338 ns in func and bist; setup met at the typical (+2.643 ns) and fast corners, missed at the slow corner (next row) | sign-off sdc, slack | run 10 | 949be21 |
| setup, func | WNS >= 0 at the slow corner, 5% OCV | -0.604 ns, TNS -6.24 ns on 74 endpoints, lane 1 accumulator select to ladder CMAC accumulator through ECO buffers | sign-off slack | run 10 | 949be21 |
| setup, bist | WNS >= 0 at the slow corner | -0.604 ns, the same 74 endpoints | sign-off slack | run 10 | 949be21 |
| setup, shift at 25 MHz | WNS >= 0 at the slow corner | +0.905 ns (`iq_d[13]` to a scan input) | sign-off slack | run 10 | 949be21 |
| setup, capture | WNS >= 0 at the slow corner | +2.246 ns | sign-off slack | run 10 | 949be21 |
| hold, func | >= 0 at every corner, 50 ps uncertainty | +0.048 ns (fast) | sign-off slack | run 10 | 949be21 |
| hold, bist | >= 0 at every corner | +0.048 ns (fast) | sign-off slack | run 10 | 949be21 |
| hold, shift | >= 0 at every corner | +0.048 ns (fast) | sign-off slack | run 10 | 949be21 |
| hold, capture | >= 0 at every corner | +0.048 ns (fast) | sign-off slack | run 10 | 949be21 |
| slew and capacitance, func | Liberty's limits at every corner | 8 slew and 10 capacitance pins over at the slow corner (worst `wire19218/A` 3.24 ns against 2.507 ns, `load_slew19259/X` 374 fF against 300 fF), 3 capacitance pins at the typical corner | sign-off electrical | run 10 | 949be21 |
| slew and capacitance, bist | Liberty's limits at every corner | as func | sign-off electrical | run 10 | 949be21 |
| slew and capacitance, shift | Liberty's limits at every corner | 8 slew and 11 capacitance pins over at the slow corner, 4 capacitance pins at the typical and 1 at the fast corner (`fanout16542/X` 303 fF) | sign-off electrical | run 10 | 949be21 |
| slew and capacitance, capture | Liberty's limits at every corner | as shift | sign-off electrical | run 10 | 949be21 |
| clock pin slew | <= 150 ps at the typical corner | 139.8 ps in every mode | sign-off clocks | run 10 | 949be21 |
| port skew, func | port registers within 3% of the period or 500 ps of the mean arrival, the larger | `core_clk` 0.156 ns of 0.5 ns, `iq_clk` 0.671 of 3.255 ns, `ring_clk` 0.020 of 3.0 ns | sign-off clocks | run 10 | 949be21 |
| port skew, bist | as func | as func | sign-off clocks | run 10 | 949be21 |
| port skew, shift | as func, 1.2 ns for every group clock | 0.074 to 0.197 ns on the four group clocks, 0.799 ns on the IQ registers' clock | sign-off clocks | run 10 | 949be21 |
| port skew, capture | 1.2 ns | 1.126 ns, at the falling-edge IQ registers | sign-off clocks | run 10 | 949be21 |
| IQ input, west | 16-bit DDR, 2 to 24 ns after each `iq_clk` edge (`constraints/iq.sdc`) | setup +19.79 ns, hold +0.50 ns beyond the budget, worst of three corners | sign-off sdc, slack | run 10 | 949be21 |
| output, east | valid 26 ns before the `out_clk` rising edge into 10 pF (`constraints/out.sdc`) | setup +6.82 ns, hold +5.59 ns | sign-off sdc, slack | run 10 | 949be21 |
| register ring, north | 45 ns input and output delay on `ring_clk` (`constraints/ring.sdc`) | inputs +44.57 / +1.61 ns, `ring_do` +44.52 / +2.41 ns (setup / hold) | sign-off sdc, slack | run 10 | 949be21 |
| test ports in shift and capture | 16 ns in the 40 ns tester cycle (`constraints/tester.sdc`) | scan inputs +0.905 ns, outputs +3.31 ns (shift, slow corner) | sign-off sdc, slack | run 10 | 949be21 |
| busiest sample period | <= 240 cycles | 232 cycles | sign-off bench (`FIGURE frame_cycles`) | run 10 | 949be21 |
| latency, west pad to east pad | constant, <= 960 cycles | 513 cycles, 512 at some `iq_clk` phases (below) | sign-off bench (`FIGURE latency_cycles`) | run 10 | 949be21 |
| lane recurrence | <= 14 cycles | 14 cycles, set by the conversion factor g (f 13, y 12, b 10), at two to four lanes | lane unit test (`tests/unit/lane`) | RTL | f714737 |
| scan chains | 16 chains, <= 30% of the flops per shift edge, lengths within 5% | 16 chains of 564 to 581 flops (3.0%), 24.6 to 25.3% of the flops per group edge | `make check-scan` | run 10 | 949be21 |
| scan flush | every chain shifts its full depth | all 16 chains; group edges at 0, 2.01, 4.02 and 6.03 ns; scan enable low at the four capture edges, including the S1 case; the three broken netlists fail | `scripts/scan_flush.py` on the ECO netlist | run 10 | a15b8dc |
| shift stagger | no group sees an extra edge in shift or capture | group multiplexer selects and edge times as expected in every state; catches mutants 15 and 17 | stagger bench (`tb/mpc_stagger_tb.sv`) in sign-off's bench | RTL | 8827b14 |
| four-state reset | no unknown control output after reset | none in 1,500 cycles after the release | `scripts/xcheck.py` on the ECO netlist | run 10 | 949be21 |
| memory BIST over the ring, final netlist | a run started and read from the ring | all eight macros pass from two random starts and all ones; a stuck bit in lane 1 E or the output buffer is named alone; wrong claims are rejected. The four-state run reads unknown fail flags (`runs/bist-netlist.rst`) | `scripts/bist_run.py` | run 10 | 4d080fd |
| core utilization at placement | 53% (the check allows 52 to 54%) | 52.90% | `scripts/utilization.tcl` | run 10 | 259e42e |
| core utilization, final | 53% (the check allows 52 to 54%) | 57.62%, fails | `scripts/utilization.tcl` | run 10 | 259e42e |
| core size | square, sized for 53% | 1996.80 x 1999.62 um (3.99 mm2) | `scripts/utilization.tcl`, sign-off layout | run 10 | 259e42e |
| die size | set by the core unless the pad ring needs more; die area goal 8.30e6 um2 | 2760 x 2760 um, 7.62e6 um2 (the goal joined the locked limits after run 10) | `scripts/utilization.tcl`, sign-off layout | run 10 | 259e42e |
| pads per side | west and east 19 signal pads, 1 VDD and 1 VSS each; ring, clock, reset and status on the north; test control on the south | west and east 21 each as specified; north 14 (8 signal, 2 VDD, 2 VSS, IOVDD, IOVSS); south 9 (5 signal, VDD, VSS, IOVDD, IOVSS); 65 pads (`doc/pinout.rst`) | `scripts/pinout.py --check` | run 10 | 48c914f |
| core supply pads | 5 VDD and 5 VSS | 5 VDD and 5 VSS: one each on the west, south and east, two each on the north | `scripts/pinout.py --check` | run 10 | 48c914f |
| signal layers | Metal1 to Metal5 | no signal or clock wiring, via or port pin above Metal5 apart from the pads' own bond pad pins | routing layer check (`scripts/check_route_layers.tcl`) | run 10 | 942a2ee |
| static IR drop, functional workload | 2% per rail at 1.25 times the heavier workload (1.6% at the simulated load) | VDD 1.291% (15.5 mV), VSS 1.226% (14.7 mV); at 1.25 times this load 1.614% and 1.532% | sign-off ir, `scripts/ir_map.py` | run 10 | 949be21 |
| static IR drop, shift workload | as functional | VDD 0.316% (3.79 mV), VSS 0.290% (3.48 mV) | `signoff/mpc-shift.toml` ir, `scripts/ir_map.py` | run 10 | 949be21 |
| current density, functional workload | < 70% of the technology limit on every grid segment | 104.3% on a VSS Metal1 rail beside the core ring at the east edge, VDD Metal1 73.3%; fails | `scripts/current_density.py` | run 10 | 949be21 |
| current density, shift workload | < 70% of the technology limit | 25.4% (VSS Metal1) | `scripts/current_density.py` | run 10 | 949be21 |
| power, functional workload | none in the specification | 201.6 mW at the typical corner | sign-off power | run 10 | 949be21 |
| power, shift workload at 25 MHz | none in the specification | 62.9 mW at the typical corner | `signoff/mpc-shift.toml` power | run 10 | 949be21 |
| antennas | ratio <= 200 | 0 nets over | sign-off antenna | run 10 | 949be21 |
| antennas, strict deck | ratio <= 200, and the check fails above 220 | 28 violations, fails: four gates inside the output buffer SRAM at 254.8 and 210.6, and two gates of a lane 0 flop at 200.5 | `scripts/antenna_strict.py` on the finished GDS | run 10 | 93860c5 |
| DRC | clean on the final GDS, seal ring and fill | 0 violations (591 KLayout rules with density); the seal ring, fill and labels pass `scripts/gds_finish.py` | sign-off drc | run 10 | 949be21 |
| LVS | clean on the whole filled chip, every pad port labelled | pass: 564,820 instances, 104,035 nets, 55 ports | sign-off lvs | run 10 | 949be21 |
| equivalence, structure, crossings | clean | pass | sign-off | run 10 | 949be21 |
| bench on RTL and netlists | every run passes | 10 runs on the RTL, and on the synthesized and final netlists from four starts each | sign-off bench, gatesim | run 10 | 949be21 |
| bench coverage | 90% of lines and branches | lines 99.41%, branches 98.48% | sign-off coverage | run 10 | 949be21 |
| mutants | 85% of the drawn mutants and 70% of the control mutants caught | 28 of 30 (93.3%) and 18 of 20 (90%); with the stagger bench and the SRAM model's checks (7fda023, 8827b14) all 30 and all 20 on the RTL | sign-off mutants | run 10 | 949be21 |

The specification sets no limit on power. The figures are sign-off's, at the typical corner with the activity of
the bench's workload and shift runs, and the breakdown is in the specification, section Power and IR.

The latency is 512 core cycles plus the phase of `iq_clk` to `clk`, which lies between 0 and 1 cycle, so the bench
counts 513 cycles at most phases and 512 at some. The specification (section Sequencer, Latency) keeps it constant
after each lock, because a frame toggle within one cycle of its expected time never moves the frame. A lock at which
the synchronizer takes the toggle one edge late is one cycle longer until the next lock.

Flat timing across a hierarchy does not apply while the chip has one level.

## Hand-off views

`make handoff` writes the views of the ECO database to `build/handoff`, and `make handoff-readback` reads each one
back in the tool that consumes it (`runs/handoff-readback.rst`).

| View | File | Made by |
|---|---|---|
| GDS | `mpc_chip.gds` | `make gds`: seal ring, fill and pad labels on the flow's GDS |
| abstract LEF | `mpc_chip.lef` | ORFS `do-generate_abstract` |
| Liberty | `mpc_chip_slow.lib`, `mpc_chip_typ.lib`, `mpc_chip_fast.lib` | ORFS `do-generate_abstract`, one session per corner |
| netlist | `mpc_chip.v` | `write_verilog` on the database, antenna diodes and bond pads included |
| SPEF | `mpc_chip_slow.spef`, `mpc_chip_typ.spef`, `mpc_chip_fast.spef` | sign-off's extraction of the same database |
| SDC | `mpc_chip_func.sdc`, `mpc_chip_bist.sdc`, `mpc_chip_shift.sdc`, `mpc_chip_capture.sdc` | `constraints/MODE.sdc` with the files that it sources written in place |

Run 10's views read back with the same worst slack as sign-off: func -0.604 ns, worst hold +0.048 ns.

## Closed and open

Closed in this revision:

- capture-mode port skew: a clock pad buffer and a clock branch of their own for the falling-edge IQ registers
  took it from 1.406 ns to 1.126 ns (bound 1.2 ns)
- the ECO sees the wire of the nets that it changes (a capacitance fitted on sign-off's extraction by
  `scripts/wire_cap_fit.tcl`), reloads each mode after every repair pass, and buffers drivers that break the slew
  or capacitance limit; functional setup went from -1.777 ns (run 9) to -0.604 ns, and slew and capacitance misses from 83 and 80 pins to 8 and 10
- shift setup at the falling-edge first flop of chain 0, which now takes no scan input delay line
- current density and the clock report measured on the final database; `runs/signoff.csv` written by a sign-off
  run with `--record`

Open, each in `signoff/pending` where sign-off reports it:

- setup: -0.604 ns in func and bist (74 endpoints), through ECO buffers whose routed wire exceeds the ECO's
  half-perimeter estimate (`sg13g2_buf_1` driving 200 to 300 fF); a second ECO round on the ECO database's own
  extraction (`make eco2`), and ECO buffers no smaller than `sg13g2_buf_2`, are the next steps
- 8 slew and 10 capacitance pins over at the slow corner, on the same kind of buffer
- current density: 104.3% of the technology limit on a VSS Metal1 rail beside the core ring (70% allowed); the
  rails take their current from the ring through the stacks at their ends, and the grid is to feed them from the
  straps only, which needs the flow run again from the floorplan
- the strict antenna deck finds four gates inside the output buffer SRAM at 254.8 and 210.6, and two
  standard-cell gates at 200.5; no diodes stand beside the SRAM inputs yet
- the ECO's two-corner session reads shift mode about 2.3 ns worse for setup and 0.7 ns worse for hold than
  sign-off does one corner at a time (generated group clocks)
- the second ECO round has not been run with the current script; in run 10 a repeated repair_design after the
  test modes' hold repair stopped with ORD-2018, and repair_antennas stopped with signal 11 once antenna diodes
  had been removed (run 10 record)
- the locked top layer counts the pad ports' bond pads, which the kit draws on TopMetal2; this misstates the
  requirement for a padded chip
- the flow's clock-tree repair builds long series chains of buffers, which only the ECO removes
- supply pad instance names do not follow the sides they sit on; simultaneous switching of the east outputs is
  not analysed (review finding R14); four mutants survive (`doc/verification.rst`)
- the routed picture shows cells and supplies but not the signal wires

## Tools

The project needs these installed tools, and uses them where they lie:

- `signoff`, the sign-off command of this machine; only its SIGNOFF PASS counts as signed off
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
- the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` (standard cells, I/O cells, SRAM macros)
- Python 3 with NumPy, for the reference model, the project's checks and the drop maps

## Test command

```
bash .ci/run
```

It runs `make ci`: the model's self-test and a check that the committed vectors match the model, then
`signoff run signoff/mpc.toml --only lock,design,bench,coverage,mutants`, synthesis through global placement of
the whole chip with scan (`make ci-place`), the floorplan and scan checks, `signoff run --early` on the placed
database, and the failing cases of both checks.

The whole chip is rebuilt and judged with `make signoff`: flow, supply ECO, routed-database ECO, finished GDS,
`signoff/mpc.toml` and the shift configuration's power and IR, and then the project's own checks on the final
database (`make own-checks`):

- the finished GDS check's spoiled cases
- the scan check and its broken chain
- the scan flush on the netlist and its three broken copies
- the four-state reset check and its negative case
- current density for both workloads, and the script's self-test
- the routing layer check and a net lifted onto TopMetal1
- core utilization at placement and final, and its rejection against 60%
- the pinout compared with the database, and its spoiled cases
- the clock report at the slow and fast corners
- the memory BIST over the ring on the netlist (`make bist-netlist`)
- the strict antenna deck on the finished GDS, and its parser's spoiled reports

Make stops at the first check that fails. The strict antenna check runs last, so that the others still report,
and its parser's cases run even when it fails. `make ir-maps` draws the drop maps from sign-off's output, and
`make handoff` and `make handoff-readback` write and read back the hand-off views.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mpc_chip` is the top |
| `tb/` | the self-checking chip testbench, the scan shift, stagger and memory BIST benches, the checked SRAM model |
| `model/` | bit-exact reference model, signal generator and vector generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `tests/unit/` | unit testbenches of the lane, sequencer, ports and test units |
| `tests/scan/` | benches and cell models of the scan flush and the four-state check |
| `tests/` (other folders) | failing cases of the project's own checks: floorplan, scan, routing layers, GDS, antenna, current density, pinout, hand-off |
| `constraints/` | SDC by clock and interface, one entry file per mode |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: pad ring, floorplan, power grid, scan, SRAM clocks, tree balance, wire RC by layer, decaps, routed-database ECO, supply ECO |
| `scripts/` | floorplan, scan, routing layer and pinout checks, utilization, pinout generator, clock report, scan flush, four-state check, memory BIST run, current density, drop maps, strict antenna deck, hand-off readback, wire capacitance and layer RC fits, RC correlation, GDS finishing, layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, pinout, integration notes, constraints note, design review, verification and test notes, model notes |
| `runs/` | table of runs, records of the runs that decided something, pictures |
