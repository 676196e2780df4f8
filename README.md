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

Figures below come from run 10 (flow at c48c697, ECO at 949be21) unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 138.24 MHz (7.2338 ns), WNS >= 0 | -0.604 ns (TNS -6.24 ns, 74 endpoints), lane 1 accumulator select to ladder CMAC accumulator through ECO buffers whose routed wire exceeds their estimate; run 9: -1.777 ns | sign-off, run 10 |
| shift at 25 MHz | WNS >= 0 | +0.905 ns (run 9: -0.512 ns) | sign-off, run 10 |
| capture at the test clock | WNS >= 0 | +2.246 ns | sign-off, run 10 |
| hold, every corner | >= 0 | met in every mode and corner, worst +0.048 ns (capture, fast) | sign-off, run 10 |
| slew, capacitance | Liberty's limits | 8 slew and 10 capacitance pins over at the slow corner (run 9: 83 and 80) | sign-off electrical, run 10 |
| port skew | <= 2% of the period or 300 ps of the mean (3% or 500 ps with macros) | met: 1.126 ns in capture mode against 1.2 ns (run 9: 1.406 ns) | sign-off clocks, run 10 |
| clock trees, capture mode | | insertion 2.98 to 3.68 ns slow, 1.43 to 1.87 ns fast; shift group means 0.182 ns apart slow, 0.086 ns fast | `scripts/clock_report.tcl`, run 10 |
| busiest sample period | <= 240 cycles | 232 cycles | sign-off bench, run 10 |
| latency, west pad to east pad | constant, <= 960 cycles | 513 cycles (512 at some iq_clk phases) | sign-off bench, run 10 |
| scan | 16 chains, <= 30% of flops per edge, lengths within 5% | chains 564 to 581 (3.0%), edges 24.6 to 25.3% | `make check-scan` on run 10's ECO database |
| scan flush | every chain shifts | all 16 chains, stagger 0, 2.01, 4.02, 6.03 ns | `scripts/scan_flush.py`, run 10 ECO netlist |
| four-state reset | no unknown control output | none | `scripts/xcheck.py`, run 10 ECO netlist |
| equivalence, structure, crossings | clean | pass | sign-off, run 10 |
| power, functional workload | estimate 40 to 60 mW | 201.6 mW at the typical corner | sign-off power, run 10 |
| power, shift workload at 25 MHz | | 62.9 mW | `signoff/mpc-shift.toml`, run 10 |
| static IR drop | <= 1.6% per rail | functional 1.29%, shift 0.32% | sign-off ir, run 10 |
| current density | <= 70% of the technology limit | functional 104.3% on a VSS Metal1 rail beside the core ring; shift 25.4% | `scripts/current_density.py`, run 10 |
| antennas | ratio <= 200 | sign-off passes; the strict deck finds four gates inside the output buffer SRAM at 254.8 and 210.6, and two standard-cell gates at 200.5 | strict antenna deck on run 10's finished GDS |
| DRC and LVS | clean on the final GDS | pass | sign-off, run 10 |
| bench coverage | 90% of lines and branches | pass | sign-off coverage, run 10 |

Flat timing across a hierarchy does not apply while the chip has one level.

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
- Python 3 with NumPy, for the reference model

## Test command

```
bash .ci/run
```

It runs `make ci`: the model's self-test and a check that the committed vectors match the model, then
`signoff run signoff/mpc.toml --only lock,design,bench,coverage,mutants`, synthesis through global placement of
the whole chip with scan (`make ci-place`), the floorplan and scan checks, `signoff run --early` on the placed
database, and the failing cases of both checks.

The whole chip is rebuilt and judged with `make signoff` (flow, supply ECO, finished GDS, both sign-off
configurations and the project's own checks); `make handoff` writes GDS, LEF, Liberty at three corners, netlist,
SPEF and SDC to `build/handoff`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mpc_chip` is the top |
| `tb/` | the self-checking chip testbench |
| `model/` | bit-exact reference model, signal generator and vector generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `tests/unit/` | unit testbenches of the lane, sequencer, ports and test units |
| `constraints/` | SDC by clock and interface, one entry file per mode |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: pad ring, floorplan, power grid, scan, SRAM clocks, tree balance, supply ECO |
| `scripts/` | floorplan and scan checks, clock report, scan flush, four-state check, current density, wire capacitance fit, GDS finishing, layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, model notes |
| `runs/` | table of runs, records of the runs that decided something, pictures |
