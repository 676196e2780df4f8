# Parnaiba-MPC

Parnaiba-MPC is an eight-stream FM multipath canceller, a standalone chip in IHP SG13G2 at 138.24 MHz. It takes
eight complex baseband streams at 576 kS/s from a car radio's multi-tuner front end on its west pads, runs each
through a 12-stage complex least-squares lattice with a constant-modulus ladder, and delivers an FM-discriminated
MPX word and a multipath quality word per stream and sample on its east pads. It has two lattice lanes, eight
two-port 256x32 SRAMs and 65 pads.

![routed layout](runs/img/routed.png)

The picture is the routed chip of run 7 (`runs/run7.rst`, flow at commit 9229be6 with the RTL of 7816ce8): the
pad ring, the eight SRAMs in their four tiers and the standard cells in two bands.

## Status

The design is **not signed off**. This revision takes the full chip through every stage: scan insertion, clock
trees, routing, supply ECO, seal ring, fill and a GDS with labelled pad ports (`make gds`). Sign-off was run on it
by check groups, each with its own output folder, and every miss stands in `signoff/pending` with its figure and
cause. The RTL is frozen at commit 7816ce8; later RTL changes need a reason from a report, a review or a failing
test.

Figures below come from the runs named in the last column. Sign-off figures are from `signoff run
signoff/mpc.toml --only GROUP` on the run-7 database (`build/signoff/GROUP`), at commit daf443c.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 138.24 MHz (7.2338 ns), WNS >= 0 | -2.157 ns on extracted parasitics, 751 of 10,263 endpoints (func and bist); -0.264 ns at global route, +0.002 ns after the tree | sign-off timing; run 7 |
| hold, every corner | >= 0 | met in func, bist and capture but one capture endpoint (-0.019 ns fast); shift -1.05 ns (slow), 40 endpoints into the ring domain | sign-off timing |
| slew, capacitance, fanout | Liberty's limits | 360 slew and 86 capacitance misses at the slow corner, ring clock root at fanout 16; no repair after routing yet | sign-off timing |
| clock trees | balanced groups | group means 3.621 to 3.685 ns (0.064 ns apart), IQ and ring within 0.11 ns in capture, SRAM pins -0.144 to +0.112 ns of their registers | `scripts/clock_report.tcl`, run 7 tree |
| busiest sample period | <= 240 cycles | 232 cycles (`FIGURE frame_cycles`) | bench `test=workload` |
| latency, west pad to east pad | constant, <= 960 cycles | 513 cycles (512 at some iq_clk phases) | bench `test=workload`, `test=phase` |
| cells | synthesized at most 87,000 | 79,409 without buffers and ties | sign-off size (logic group) |
| scan | 16 chains, <= 30% of flops per edge, lengths within 5% | 9,186 scan flops, chains 564 to 581 (3.0%), edges 24.6 to 25.3%, 2 lockup latches | `make check-scan` on `6_final.odb` |
| scan flush | every chain shifts | all 16 chains at their depth, stagger 0, 2.01, 4.02, 6.03 ns | `scripts/scan_flush.py` on `6_final.v` |
| four-state reset | no unknown control output | none in 1,500 cycles | `scripts/xcheck.py` on `6_final.v` |
| equivalence | final netlist equal to synthesis and RTL | proved (equiv, rtl), test pads held low | sign-off logic |
| structure, crossings | clean | structure clean (2 lockup latches listed); crossings miss one: IQ reset synchronizer into a lockup latch | sign-off logic |
| gate-level bench | every run, four starts | passes on the synthesized and final netlists | sign-off gatesim |
| power, functional workload | estimate 40 to 60 mW | 196.6 mW at the typical corner (clock 87.1 mW) | sign-off power |
| power, shift workload at 25 MHz | | 61.7 mW | `signoff/mpc-shift.toml` power |
| static IR drop | <= 1.6% per rail | functional 1.43% (17.1 mV), shift 0.35% (4.2 mV) | sign-off ir, both configurations |
| current density | <= 70% of the technology limit | functional 91.8% (Metal1 rails near the core ring), fails; shift 21.9% | `scripts/current_density.py` on sign-off's current files |
| routing | Metal1 to Metal5, no violation | 0 router violations, no wire above Metal5; the 51 pad ports reach TopMetal2 through the kit's bond pads | sign-off routing |
| DRC and LVS | clean on the final GDS | running at the time of this revision | |
| utilization | 53% square core | 57% after tree and repair, core 1,996 um, die 2,760 um | run 7 |
| bench coverage | 90% of lines and branches | 99.4% of lines, 97.0% of branches | `make ci` |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 18 of 20 with the tones run and the delay model | mutant trial in `build/mutants` |

Flat timing across a hierarchy does not apply while the chip has one level.

## Closed and open

Closed in this revision:

- scan insertion by the flow (`flow/scan.tcl`): 16 chains in four balanced shift groups, lockup latches,
  scan-out multiplexers, stagger delay lines kept; its database check and failing case run in CI
- clock trees with the SRAMs on their register trees and the group trees balanced (`flow/sram_clocks.tcl`,
  `flow/clock_balance.tcl`)
- the output port's first pad group one core cycle after `out_clk`, which removed a 2.1 ns hold race at the pads
- routing with no router violation, antenna repair, supply ECO, seal ring, metal and front-end fill, labelled GDS
- the shift workload as a second sign-off configuration, the scan flush, the four-state check, the current
  density script, and `make gds`, `make handoff`, `make signoff`
- RTL freeze at 7816ce8

Open, each in `signoff/pending` where sign-off reports it:

- setup after routing (-2.157 ns), slew and capacitance: the flow has no repair after detailed routing; a
  scripted ECO on the routed database is next
- shift-mode hold into the ring domain (-1.05 ns): the tree balance acts only on the undelayed multiplexer inputs
- the stagger select register's port skew needs a `[[timing.offset]]` entry
- port budgets read off the specification's on the routed database (`sdc` input and output delay)
- the functional modes' cut of the scan input checks removed the crossing bounds into chain 0's scan inputs
  (`constrained` in the timing group at daf443c); the cut is now within each clock only, and the early run on the
  CI placement passes `constrained`, but the timing group has not been run again on the routed database
- chain 0 runs from the IQ reset synchronizer's first stage into a lockup latch (`crossings`)
- the locked top layer counts the pad ports' bond pads, which the kit draws on TopMetal2; this misstates the
  requirement for a padded chip
- DRC and LVS on the finished GDS did not finish before this revision; goals and record need one whole run
- current density: Metal1 rails between the core ring and the first TopMetal1 strap carry up to 91.8% of the
  technology limit in the functional workload; the strap pitch of 75.6 um near the ring needs halving
- supply pad instance names do not follow the sides they sit on (`flow/pad_ring.tcl` takes them in order)
- SRAM pins are not protected by antenna diodes at their edge; four mutants survive (`doc/verification.rst`)
- simultaneous switching of the east outputs is not analysed (review finding R14)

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
