# Parnaiba-MPC

Parnaiba-MPC is an eight-stream FM multipath canceller, a standalone chip in IHP SG13G2 at 138.24 MHz. It takes
eight complex baseband streams at 576 kS/s from a car radio's multi-tuner front end on its west pads, runs each
through a 12-stage complex least-squares lattice with a constant-modulus ladder, and delivers an FM-discriminated
MPX word and a multipath quality word per stream and sample on its east pads. It has two lattice lanes, eight
two-port 256x32 SRAMs and 65 pads.

![routed layout](runs/img/routed.png)

The picture is the routed chip of run 9 after the routed-database ECO (`runs/run9.rst`, ECO at commit 2ae5f97,
RTL of 7816ce8): the pad ring, the eight SRAMs in their four tiers and the standard cells, filler cells hidden.

## Status

The design is **not signed off**. Run 9 rebuilt the chip from a clean build folder, ran the routed-database ECO
and then `signoff run signoff/mpc.toml` in every check group on the ECO database (`build/signoff/mpc`):
`SIGNOFF FAIL`, 21 groups pass, DRC and LVS on the finished GDS among them. Setup misses by 1.777 ns in func and
bist and by 0.512 ns in shift; capture and hold are met in every mode. Every miss stands in `signoff/pending`. The
RTL is frozen at commit 7816ce8; later RTL changes need a reason from a report, a review or a failing test.

Figures below come from run 9 (flow at c48c697, ECO at 2ae5f97) unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 138.24 MHz (7.2338 ns), WNS >= 0 | -1.777 ns (TNS -35.9 ns, 105 endpoints), lane 1 ladder CMAC to ladder write data through ECO fanout buffers; -2.943 ns before the ECO | sign-off, run 9 |
| shift at 25 MHz | WNS >= 0 | -0.512 ns, `iq_d[0]` to the falling-edge `i_fall[13]` scan input | sign-off, run 9 |
| capture at the test clock | WNS >= 0 | +2.363 ns (run 8: -2.689 ns) | sign-off, run 9 |
| hold, every corner | >= 0 | met in every mode, worst +0.049 ns (func, fast) | sign-off, run 9 |
| slew, capacitance | Liberty's limits | 83 slew and 80 capacitance pins over at the slow corner | sign-off electrical, run 9 |
| port skew, capture | <= 1.2 ns | 1.406 ns at the test clock (18 of 88 port registers over) | sign-off clocks, run 9 |
| busiest sample period | <= 240 cycles | 232 cycles | sign-off bench, run 9 |
| latency, west pad to east pad | constant, <= 960 cycles | 513 cycles (512 at some iq_clk phases) | sign-off bench, run 9 |
| scan | 16 chains, <= 30% of flops per edge, lengths within 5% | chains 564 to 581 (3.0%), edges 24.6 to 25.3% | `make check-scan` on run 9's ECO database |
| scan flush | every chain shifts | all 16 chains, stagger 0, 2.01, 4.02, 6.03 ns | `scripts/scan_flush.py`, run 9 ECO netlist |
| four-state reset | no unknown control output | none | `scripts/xcheck.py`, run 9 ECO netlist |
| equivalence, structure, crossings | clean | pass | sign-off, run 9 |
| power, functional workload | estimate 40 to 60 mW | 201.4 mW at the typical corner | sign-off power, run 9 |
| power, shift workload at 25 MHz | | 62.8 mW | `signoff/mpc-shift.toml`, run 9 |
| static IR drop | <= 1.6% per rail | functional 1.29%, shift 0.32% | sign-off ir, run 9 |
| current density | <= 70% of the technology limit | not measured on run 9 (run 7: 91.8%) | `scripts/current_density.py` |
| antennas | ratio <= 200 | sign-off passes; the strict deck finds four gates inside the output buffer SRAM at 254.8 and 210.6 | strict antenna deck on run 9's base GDS |
| DRC and LVS | clean on the final GDS | pass | sign-off, run 9 |
| bench coverage | 90% of lines and branches | pass | sign-off coverage, run 9 |

Flat timing across a hierarchy does not apply while the chip has one level.

## Closed and open

Closed in this revision:

- the whole sign-off run on the ECO database, with DRC and LVS on the finished GDS, and the shift configuration's
  power and IR (run 9)
- capture setup: the falling-edge IQ registers hang on their pads again, the ECO's IQ step
- crossings: the iq_d exceptions name the pads' core-side pins, so iq_d stays a synchronous input
- bench assertions or written proofs for every same-clock exception (constraints note, Exceptions)
- RTL freeze at 7816ce8

Open, each in `signoff/pending` where sign-off reports it:

- setup: -1.777 ns in func and bist through ECO fanout buffers sized without their wire, and -0.512 ns in shift
  behind the ECO's shift hold cells, which its two-corner session over-repairs (run 9 record)
- 83 slew and 80 capacitance pins over, from the same nets; capture port skew 1.406 ns against 1.2 ns
- the second ECO round stops with ORD-2018; the placement estimate for changed nets stops repair under the
  incremental global route (EST-0104, GRT-0703)
- the strict antenna deck finds four gates inside the output buffer SRAM over the ratio; no diodes stand beside
  the SRAM inputs yet
- current density and the clock report are not measured on run 9
- the locked top layer counts the pad ports' bond pads, which the kit draws on TopMetal2; this misstates the
  requirement for a padded chip
- the flow's clock-tree repair builds long series chains of buffers, which only the ECO removes
- supply pad instance names do not follow the sides they sit on; simultaneous switching of the east outputs is
  not analysed (review finding R14); four mutants survive (`doc/verification.rst`)
- `runs/signoff.csv` waits for the first sign-off run made with `--record`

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
| `scripts/` | floorplan and scan checks, clock report, scan flush, four-state check, current density, GDS finishing, layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, model notes |
| `runs/` | table of runs, records of the runs that decided something, pictures |
