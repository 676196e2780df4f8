# Parnaiba-MPC

Parnaiba-MPC is an eight-stream FM multipath canceller, a standalone chip in IHP SG13G2 at 138.24 MHz. It takes
eight complex baseband streams at 576 kS/s from a car radio's multi-tuner front end on its west pads, runs each
through a 12-stage complex least-squares lattice with a constant-modulus ladder, and delivers an FM-discriminated
MPX word and a multipath quality word per stream and sample on its east pads. It has two lattice lanes, eight
two-port 256x32 SRAMs and 65 pads.

![routed layout](runs/img/routed.png)

The picture is the routed chip of run 11 after the routed-database ECO (`runs/run11.rst`, flow at commit
de41e2b, RTL of 7816ce8): the pad ring, the eight SRAMs in their four tiers, the standard cells and the signal
wiring on Metal2 to Metal5, with the top-metal supplies dimmed and filler cells hidden.

## Status

The design is **not signed off**. Run 11 rebuilt the chip from the floorplan with the measured cell growth, the
wire RC fitted to sign-off's extraction, timing-driven placement, decaps and antenna diodes at the SRAMs, ran the
routed-database ECO and then `signoff run signoff/mpc.toml` in every check group on the ECO database
(`build/signoff/mpc`): `SIGNOFF FAIL`, 27 groups pass, DRC and LVS on the finished GDS among them. Setup misses by
1.084 ns in func and bist (22 endpoints at SRAM BIST data inputs) and by 0.381 ns in shift, both behind hold cells
that the ECO added from a two-corner view; hold misses by 0.022 ns at two endpoints at the fast corner; one slew
pin is over by 4 ps. Before the ECO, the ECO's view of sign-off's extraction read func +0.176 ns. The record group
fails since the run was not made with `--record`, so `runs/signoff.csv` still holds run 10. Every miss stands in
`signoff/pending`. The RTL is frozen at commit 7816ce8; later RTL changes need a reason from a report, a review or
a failing test.

Each row below is one target of the specification, or one bar of sign-off where the specification leaves it to
the tools. The run column names the build that was measured. Run 11 is the flow and ECO at de41e2b (work folder
`build/runB`), with the project's checks of the commit that adds this table; run 10 is the flow at c48c697 and the
ECO at 949be21. Rows still marked run 10 were not measured again on run 11. Rows marked RTL were measured on the
frozen RTL with the bench of the commit given.

| Target | Limit | Measured | Measured by | Run | Commit |
|---|---|---|---|---|---|
| core clock | 138.24 MHz (7.2338 ns) from the `clk` pad, slow corner, 3% setup uncertainty | constrained at 7.2338 ns in func and bist; setup met at the typical (+1.902 ns) and fast (+3.802 ns) corners, missed at the slow corner (next row) | sign-off sdc, slack | run 11 | de41e2b |
| setup, func | WNS >= 0 at the slow corner, 5% OCV | -1.084 ns, TNS -13.8 ns on 22 endpoints, all SRAM `BIST_DIN` pins behind an ECO hold cell on the BIST pattern tree (`hold30678`, 1.74 ns); the ECO's view before repair read +0.176 ns | sign-off slack | run 11 | de41e2b |
| setup, bist | WNS >= 0 at the slow corner | -1.084 ns, the same 22 endpoints | sign-off slack | run 11 | de41e2b |
| setup, shift at 25 MHz | WNS >= 0 at the slow corner | -0.381 ns, `iq_d[14]` to a scan input behind 16 ECO hold cells | sign-off slack | run 11 | de41e2b |
| setup, capture | WNS >= 0 at the slow corner | +3.164 ns | sign-off slack | run 11 | de41e2b |
| hold, func | >= 0 at every corner, 50 ps uncertainty | -0.022 ns (fast), 2 endpoints, `b_dout[8]` to `load_x[8]` | sign-off slack | run 11 | de41e2b |
| hold, bist | >= 0 at every corner | -0.022 ns (fast), the same 2 endpoints | sign-off slack | run 11 | de41e2b |
| hold, shift | >= 0 at every corner | -0.022 ns (fast), 3 endpoints | sign-off slack | run 11 | de41e2b |
| hold, capture | >= 0 at every corner | -0.022 ns (fast), 3 endpoints | sign-off slack | run 11 | de41e2b |
| slew and capacitance, func | Liberty's limits at every corner | 1 slew pin over at the slow corner (`_275825_/A1` 2.511 ns against 2.507 ns), no capacitance pin | sign-off electrical | run 11 | de41e2b |
| slew and capacitance, bist | Liberty's limits at every corner | as func | sign-off electrical | run 11 | de41e2b |
| slew and capacitance, shift | Liberty's limits at every corner | as func | sign-off electrical | run 11 | de41e2b |
| slew and capacitance, capture | Liberty's limits at every corner | as func | sign-off electrical | run 11 | de41e2b |
| clock pin slew | <= 150 ps at the typical corner | 115.9 ps in every mode | sign-off clocks | run 11 | de41e2b |
| port skew, func | port registers within 3% of the period or 500 ps of the mean arrival, the larger | `core_clk` 0.210 ns of 0.5 ns, `iq_clk` 0.687 of 3.255 ns, `ring_clk` 0.019 of 3.0 ns | sign-off clocks | run 11 | de41e2b |
| port skew, bist | as func | as func | sign-off clocks | run 11 | de41e2b |
| port skew, shift | as func, 1.2 ns for every group clock | 0.052 to 0.176 ns on the four group clocks, 0.784 ns on the IQ registers' clock | sign-off clocks | run 11 | de41e2b |
| port skew, capture | 1.2 ns | 1.024 ns, at the falling-edge IQ registers | sign-off clocks | run 11 | de41e2b |
| IQ input, west | 16-bit DDR, 2 to 24 ns after each `iq_clk` edge (`constraints/iq.sdc`) | setup +19.79 ns, hold +0.50 ns beyond the budget, worst of three corners | sign-off sdc, slack | run 10 | 949be21 |
| output, east | valid 26 ns before the `out_clk` rising edge into 10 pF (`constraints/out.sdc`) | setup +6.82 ns, hold +5.59 ns | sign-off sdc, slack | run 10 | 949be21 |
| register ring, north | 45 ns input and output delay on `ring_clk` (`constraints/ring.sdc`) | inputs +44.57 / +1.61 ns, `ring_do` +44.52 / +2.41 ns (setup / hold) | sign-off sdc, slack | run 10 | 949be21 |
| test ports in shift and capture | 16 ns in the 40 ns tester cycle (`constraints/tester.sdc`) | scan inputs +0.905 ns, outputs +3.31 ns (shift, slow corner) | sign-off sdc, slack | run 10 | 949be21 |
| busiest sample period | <= 240 cycles | 232 cycles | sign-off bench (`FIGURE frame_cycles`) | run 11 | de41e2b |
| latency, west pad to east pad | constant, <= 960 cycles | 513 cycles, 512 at some `iq_clk` phases (below) | sign-off bench (`FIGURE latency_cycles`) | run 11 | de41e2b |
| lane recurrence | <= 14 cycles | 14 cycles, set by the conversion factor g (f 13, y 12, b 10), at two to four lanes | lane unit test (`tests/unit/lane`) | RTL | f714737 |
| scan chains | 16 chains, <= 30% of the flops per shift edge, lengths within 5% | 16 chains of 564 to 581 flops (3.0%), 24.6 to 25.3% of the flops per group edge | `make check-scan` | run 11 | de41e2b |
| scan flush | every chain shifts its full depth | all 16 chains; group edges at 0, 2.01, 4.02 and 6.03 ns; scan enable low at the four capture edges, including the S1 case; the three broken netlists fail | `scripts/scan_flush.py` on the ECO netlist | run 11 | de41e2b |
| shift stagger | no group sees an extra edge in shift or capture | group multiplexer selects and edge times as expected in every state; catches mutants 15 and 17 | stagger bench (`tb/mpc_stagger_tb.sv`) in sign-off's bench | RTL | 8827b14 |
| four-state reset | no unknown control output after reset | none in 1,500 cycles after the release | `scripts/xcheck.py` on the ECO netlist | run 11 | de41e2b |
| memory BIST over the ring, final netlist | a run started and read from the ring | all eight macros pass from two random starts and all ones; a stuck bit in lane 1 E or the output buffer is named alone; wrong claims are rejected. The four-state run (run 10 netlist) reads unknown fail flags (`runs/bist-netlist.rst`) | `scripts/bist_run.py` | run 11 | de41e2b |
| core utilization at placement | 53% final; placement is reported | 47.85% (standard cells and macros over the core) | `scripts/utilization.tcl` | run 11 | de41e2b |
| core utilization, final | 53% (the check allows 52 to 54%) | 52.27%, passes; fill and decap cells apart | `scripts/utilization.tcl` | run 11 | de41e2b |
| core size | square, sized for 53% | 2105.28 x 2105.46 um (4.43 mm2), from a cell growth of 1.47 | `scripts/utilization.tcl`, sign-off layout | run 11 | de41e2b |
| die size | set by the core unless the pad ring needs more; die area goal 8.30e6 um2 | 2866 x 2866 um, 8.21e6 um2, meets the goal | `scripts/utilization.tcl`, sign-off goals | run 11 | de41e2b |
| pads per side | west and east 19 signal pads, 1 VDD and 1 VSS each; ring, clock, reset and status on the north; test control on the south | west and east 21 each as specified; north 14 (8 signal, 2 VDD, 2 VSS, IOVDD, IOVSS); south 9 (5 signal, VDD, VSS, IOVDD, IOVSS); 65 pads (`doc/pinout.rst`) | `scripts/pinout.py --check` | run 11 | 76e593f |
| core supply pads | 5 VDD and 5 VSS | 5 VDD and 5 VSS: one each on the west, south and east, two each on the north | `scripts/pinout.py --check` | run 11 | 76e593f |
| signal layers | Metal1 to Metal5 | no signal or clock wiring, via or port pin above Metal5 apart from the pads' own bond pad pins | routing layer check (`scripts/check_route_layers.tcl`) | run 11 | de41e2b |
| static IR drop, functional workload | 2% per rail at 1.25 times the heavier workload (1.6% at the simulated load) | VDD 1.489% (17.9 mV), VSS 1.382% (16.6 mV); at 1.25 times this load 1.861% and 1.727% | sign-off ir, `scripts/ir_map.py` | run 11 | de41e2b |
| static IR drop, shift workload | as functional | VDD 0.364% (4.37 mV), VSS 0.329% (3.95 mV) | `signoff/mpc-shift.toml` ir, `scripts/ir_map.py` | run 11 | de41e2b |
| current density, functional workload | < 70% of the technology limit on every grid segment | 59.9% on a VDD Metal1 rail, every layer under the limit (run 10: 104.3%) | `scripts/current_density.py` | run 11 | de41e2b |
| current density, shift workload | < 70% of the technology limit | 13.9% (VDD Metal1) | `scripts/current_density.py` | run 11 | de41e2b |
| power, functional workload | none in the specification | 200.6 mW at the typical corner | sign-off power | run 11 | de41e2b |
| power, shift workload at 25 MHz | none in the specification | 63.0 mW at the typical corner | `signoff/mpc-shift.toml` power | run 11 | de41e2b |
| antennas | ratio <= 200 | 0 nets over | sign-off antenna | run 11 | de41e2b |
| antennas, strict deck | ratio <= 200, and the check fails above 220 | passes: 8 items, all at 200.1 on one clock balance buffer (`clock_balance_u_test_ctrl_gen_group2_u_stagger_mux_u_cell_0_0`); the SRAM pins carry diodes | `scripts/antenna_strict.py` on the finished GDS | run 11 | de41e2b |
| DRC | clean on the final GDS, seal ring and fill | 0 violations (591 KLayout rules with density); the seal ring, fill and labels pass `scripts/gds_finish.py` | sign-off drc | run 11 | de41e2b |
| LVS | clean on the whole filled chip, every pad port labelled | pass: 423,630 instances, 103,632 nets, 55 ports | sign-off lvs | run 11 | de41e2b |
| equivalence, structure, crossings | clean | pass | sign-off | run 11 | de41e2b |
| bench on RTL and netlists | every run passes | every run on the RTL and on the synthesized and final netlists, the stagger bench included (gatesim 20 of 20) | sign-off bench, gatesim | run 11 | de41e2b |
| bench coverage | 90% of lines and branches | lines 99.61%, branches 98.73% | sign-off coverage | run 11 | de41e2b |
| mutants | 85% of the drawn mutants and 70% of the control mutants caught | all 30 drawn and all 20 control mutants with the stagger bench; 93.3% and 100% by the chip bench alone | sign-off mutants | run 11 | de41e2b |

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

Run 11's views read back with the same worst slack as sign-off: func -1.084 ns, worst hold -0.022 ns
(`runs/handoff-readback.rst`).

## Closed and open

Closed in this revision (run 11):

- flow estimates against sign-off: the wire RC by layer is fitted to sign-off's extraction
  (`runs/rc-correlation.rst`), and the flow's extraction after routing now reads +0.66 ns where run 10 read
  -2.08 ns; the ECO's view of sign-off's extraction before repair read +0.176 ns against run 10's -2.943 ns
- timing-driven placement is on; its abort was reduced to the out_clk source net (`runs/place-tdp.rst`)
- slew and capacitance: one slew pin over by 4 ps, from 8 slew and 10 capacitance pins
- utilization: the core is sized from the measured cell growth, and the final database reads 52.27% (run 10
  57.62%); the die of 8.21e6 um2 meets the goal of 8.30e6 um2
- antennas at the SRAMs: a diode beside every SRAM pin and every gate that an SRAM output drives; the strict deck
  passes (worst 200.1, run 10 254.8)
- decap cells on the free sites before detailed routing (118,089 on the final database), DRC clean
- series chains of repair buffers are removed where the flow makes them (none left after the tree or global route)
- `sg13g2_buf_1` is no longer used by the flow or the ECO
- the locked top layer is TopMetal2, and the routing layer check holds signal wiring to Metal1 to Metal5
- supply pad instance names follow their sides; the pinout is generated and checked (`doc/pinout.rst`)
- every drawn and control mutant is caught (stagger bench, SRAM model checks); the S1 scan flush case is built;
  the lane recurrence is measured at 14 cycles
- memory BIST over the ring passes on run 11's netlist, and a stuck bit names its macro alone
- hand-off views are built and read back (`runs/handoff-readback.rst`, on run 10's views)
- integration notes (`doc/integration.rst`) and an estimate of simultaneous switching at the east pads (R14)

Open, each in `signoff/pending` where sign-off reports it:

- setup: -1.084 ns in func and bist at the SRAM BIST data inputs and -0.381 ns in shift at a scan input, both
  behind hold cells that the ECO added; hold -0.022 ns at two endpoints at the fast corner that the ECO did not
  see. The ECO judges hold with both corners loaded, where the generated group clocks mix corners; the next step is
  an ECO that loads one corner per mode and places no delay cell on a net with more than one load
  (`runs/run11.rst`)
- one slew pin over by 4 ps at the slow corner
- `runs/signoff.csv` holds run 10's figures; run 11's sign-off was not run with `--record`
- the clock-tree settings of `runs/clock-skew.rst` (no obstruction awareness, 200 um buffer distance) are not in
  the flow yet; they narrow the widest group tree and cut insertion by 0.38 ns at placement, but skew is not
  what fails setup
- the first BIST after reset reads unknown fail flags in four-state simulation (`bist_expect` has no reset;
  `runs/bist-netlist.rst`); silicon is not affected, and the RTL is unchanged
- review finding R14 stays open for want of the receiver's input levels and the package inductance
- the hand-off readback's failing cases ran on run 10's views only
- clock trees on the final database: group 2's registers spread 0.92 ns at the slow corner in capture mode
  (run 10: 0.57 ns in group 2), after the ECO's clock relays; the group means lie 0.13 ns apart
- `make signoff` was not run in one piece for run 11: sign-off's base extraction was stopped once its SPEFs were
  written and the ECO, finished GDS, both sign-off configurations and the own checks were run by the same commands
  in sequence; the own checks stopped at the pinout test's coordinate case, which was fixed, and the clock report,
  the BIST run and the antenna parser's cases were then run alone; the strict antenna deck ran on the same finished
  GDS beside sign-off (`build/antennaB2`, pass)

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
