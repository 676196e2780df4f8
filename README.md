# Parnaiba-MPC

Parnaiba-MPC is an eight-stream FM multipath canceller, a standalone chip in IHP SG13G2 at 138.24 MHz. It takes
eight complex baseband streams at 576 kS/s from a car radio's multi-tuner front end on its west pads, runs each
through a 12-stage complex least-squares lattice with a constant-modulus ladder, and delivers an FM-discriminated
MPX word and a multipath quality word per stream and sample on its east pads. It has two lattice lanes, eight
two-port 256x32 SRAMs and 65 pads.

![routed layout](runs/img/routed.png)

The picture is the routed chip of run 8 after the routed-database ECO (`runs/run8.rst`, flow at commit 2b2bf83,
ECO at fdc464a, RTL of 7816ce8): the pad ring and the eight SRAMs in their four tiers; the filler cells hide the
standard cells and wires.

## Status

The design is **not signed off**. Run 8 took the full chip from synthesis through scan, clock trees, routing,
the routed-database ECO on sign-off's parasitics, seal ring and fill to a GDS (`make gds`). On run 8's base GDS
sign-off's DRC and LVS pass. On the ECO database, sign-off's timing reports show hold met in every mode and setup
short by 1.80 ns (functional) and 2.69 ns (capture); that timing run had not ended when this revision was
recorded, so its other items are not yet judged. Every miss stands in `signoff/pending`. The RTL is frozen at
commit 7816ce8; later RTL changes need a reason from a report, a review or a failing test.

Figures below come from the runs named in the last column, at commit 565fe17 unless the run says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 138.24 MHz (7.2338 ns), WNS >= 0 | -1.800 ns after the ECO (func and bist, lane 1 ladder CMAC to ladder write data); -2.943 ns before it (TNS -153.3 ns) | sign-off timing reports, run 8 ECO (`build/signoff/timing`); ECO log |
| capture at the test clock | WNS >= 0 | -2.689 ns slow, `iq_d` to the falling-edge IQ registers | sign-off timing reports, run 8 ECO |
| hold, every corner | >= 0 | met in every mode, worst +0.056 ns (func, fast) | sign-off timing reports, run 8 ECO |
| slew, capacitance, fanout | Liberty's limits | 157 slew and 113 capacitance misses in the ECO's own report (estimate; most at listed pad pins); sign-off's electrical check not yet ended | run 8 ECO log |
| clock trees | balanced groups | run 7 figures stand (group means 0.064 ns apart); not measured on run 8 | `scripts/clock_report.tcl`, run 7 |
| busiest sample period | <= 240 cycles | 232 cycles (`FIGURE frame_cycles`) | bench `test=workload` |
| latency, west pad to east pad | constant, <= 960 cycles | 513 cycles (512 at some iq_clk phases) | bench `test=workload`, `test=phase` |
| cells | synthesized at most 87,000 | 79,409 without buffers and ties | sign-off size (logic group), run 7 |
| scan | 16 chains, <= 30% of flops per edge, lengths within 5% | 9,186 scan flops, chains 564 to 581 (3.0%), edges 24.6 to 25.3%, 2 lockup latches, no first stage before a lockup | `make check-scan` on run 8's ECO `6_final.odb` |
| scan flush | every chain shifts | all 16 chains, stagger 0, 2.01, 4.02, 6.03 ns (flush model) | `scripts/scan_flush.py` on run 8's ECO `6_final.v` |
| four-state reset | no unknown control output | none | `scripts/xcheck.py` on run 8's ECO `6_final.v` |
| equivalence, structure, crossings | clean | run 7: proved; crossings missed the reset synchronizer into a lockup, which run 8's stitching removes; not yet run on run 8 | sign-off logic, run 7 |
| power, functional workload | estimate 40 to 60 mW | run 7: 196.6 mW at the typical corner; not yet run on run 8 | sign-off power, run 7 |
| power, shift workload at 25 MHz | | run 7: 61.7 mW | `signoff/mpc-shift.toml`, run 7 |
| static IR drop | <= 1.6% per rail | run 7: functional 1.43%, shift 0.35% | sign-off ir, run 7 |
| current density | <= 70% of the technology limit | run 7: 91.8%, fails; run 8 halves the TopMetal1 strap pitch, not yet measured | `scripts/current_density.py`, run 7 |
| routing | Metal1 to Metal5, no violation | 0 router violations and 0 antenna violations after the ECO; pad ports reach TopMetal2 only through the kit's bond pads | run 8 ECO log |
| DRC and LVS | clean on the final GDS | both pass on run 8's base GDS; the ECO GDS not yet checked | `signoff run ... -D variant=base --only drc,lvs`, run 8 |
| utilization | 53% square core | 57.3% after global route, core 1,996 um, die 2,760 um | run 8 |
| bench coverage | 90% of lines and branches | 99.4% of lines, 97.0% of branches | `make ci` |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 18 of 20 | mutant trial in `build/mutants` |

Flat timing across a hierarchy does not apply while the chip has one level.

## Closed and open

Closed in this revision:

- interface delays timed at the pins, as sign-off measures them; shift-mode group and domain clocks that keep
  the delay-line latency (run 7's shift sign-off had lost it)
- no scan chain or clock-tree run inside a chain ends on a synchronizer's first stage; `make check-scan` fails
  run 7's database, which had one
- the test_mode net behind a pad buffer and a buffer tree, and clock nets of over eight loads split after CTS
- TopMetal1 straps at 37.8 um (run 7's current density of 91.8% came from the via stacks under them)
- the routed-database ECO (`make eco`, `flow/eco_timing.tcl`) on sign-off's parasitics: scan input delay lines,
  removal of the flow's buffer chains, clock relays, and repair in the functional, shift and capture modes;
  it took functional setup from -2.943 to -1.800 ns and hold to met in every mode
- the stagger select register's port skew has its `[[timing.offset]]` entry
- DRC and LVS run to the end on a full-chip GDS (run 8 base), both clean
- RTL freeze at 7816ce8

Open, each in `signoff/pending` where sign-off reports it:

- setup: -1.80 ns in the functional mode (lane 1 ladder CMAC sum to the ladder write data) and -2.69 ns in
  capture (IQ inputs into the falling-edge registers, whose hold buffers eat the tester's 4 ns); the next ECO
  pass and a new extraction are next
- the flow's clock-tree repair builds long series chains of buffers (51 and 28 in run 8) with the 0.2 ns setup
  margin; the ECO removes them, the flow does not yet avoid them
- the whole sign-off run on the ECO database (timing group unfinished, logic, gatesim, layout, power, IR, DRC,
  LVS, goals, record) and the shift configuration's power and IR have not been run on run 8
- current density with the new straps is not yet measured
- the locked top layer counts the pad ports' bond pads, which the kit draws on TopMetal2; this misstates the
  requirement for a padded chip
- supply pad instance names do not follow the sides they sit on (`flow/pad_ring.tcl` takes them in order)
- SRAM pins are not protected by antenna diodes at their edge; four mutants survive (`doc/verification.rst`)
- simultaneous switching of the east outputs is not analysed (review finding R14)
- the layout picture shows filler cells over the standard cells and wires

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
