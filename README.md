# Parnaiba-MPC

Parnaiba-MPC is an eight-stream FM multipath canceller, a standalone chip in IHP SG13G2 at 138.24 MHz. It takes
eight complex baseband streams at 576 kS/s from a car radio's multi-tuner front end on its west pads, runs each
through a 12-stage complex least-squares lattice with a constant-modulus ladder, and delivers an FM-discriminated
MPX word and a multipath quality word per stream and sample on its east pads. It has two lattice lanes, eight
two-port 256x32 SRAMs and 65 pads.

![routed layout](runs/img/routed.png)

The picture is the routed chip of release 1.2, drawn by `make routed-image` from run 19's final database: the pad
ring, the eight SRAMs in their four tiers, the standard cells and the signal wiring on Metal2 to Metal5, with the
top-metal supplies dimmed and filler cells hidden.

## Status

**Release 1.2** is the signed-off chip. Its database is built from commit 918954f by run 19 (`runs/run19.rst`): one
`make signoff NUM_CORES=12` from a clean checkout and an empty build folder, through synthesis, the flow, the
routed-database ECO rounds, the stage from sign-off's tables and the finished GDS. Sign-off judged that database at
commit 20b42a7, whose RTL, constraints, flow scripts and benches equal those of 918954f, in two runs of
`signoff/mpc.toml` at 12 threads: a run with `--record`, which gave SIGNOFF PASS mpc and wrote `runs/signoff.csv`,
and the release run, which gave **`SIGNOFF PASS mpc: 30 passed`** (not applicable: frozen, rebuilt, levels, faults)
with the release bars, its record check 18 of 18 and `signoff/pending` empty. The table below gives release 1.2.

Release 1.2 breaks one of the kit's recommended rules, which sign-off's deck leaves out (known issues, below).
**Release 1.3** repairs it by a supply ECO on release 1.2's final database (`flow/eco_ring_space.tcl`), judged by
`signoff/mpc-ring-space.toml` with a `[frozen]` table against that database. Release 1.3 is built but not yet
signed off. Run 21 (`runs/run21.rst`) finished the rebuild of release 1.2 that run 20 began at commit 36007e3,
in a clone of commit de300b2, and its release 1.2 stages print the same counts and slacks as run 19's. It then
made release 1.3 with `make ring-space-gds` (`GDS CHECK PASS`) and started release 1.3's sign-off with the
release bars. That run was stopped unfinished when the day's work landed; by then lock, design, bench, size,
structure, coverage, mutants, frozen (18 of 18 against release 1.2's final database), gatesim, equivalence, rtl,
placement, power, LVS and crossings had passed, and timing, DRC, IR, the goals and the record check had not ended. On release
1.3's finished GDS `scripts/tm2_space.py` finds no TM2.bR site.

Release 1.2 is a layout of its own RTL with release 1.0's flow scripts. It has no `[frozen]` table, since it keeps
no part of release 1.1's layout.

Release 1.1 is built from commit 9cfee50 by run 18 (`runs/run18.rst`) and signed off at `mpc-bist-reset`; release
1.0 is built from commit 1353ce6 by run 14 (`runs/run14.rst`) and signed off at `mpc`. Both are rebuilt at commit
9cfee50, where `make signoff` makes both and `make signoff-1.0` judges release 1.0. Release 1.1's patch
(`eco/bist_reset.patch`), its metal ECO (`flow/eco_bist_reset.tcl`) and its sign-off configurations
(`signoff/mpc-bist-reset.toml`, `signoff/mpc-bist-reset-shift.toml`) stay in the tree outside the build and CI, since
release 1.2's RTL holds the reset of the BIST expected word. The history of the runs is in `runs/history.rst`.

Known issues:

- `mpc:drc:rule/TM2.bR`, release 1.2: the core ring's north and south edges on TopMetal2 are 10 um wide and
  2.0 um apart over 2,134 um, against the kit's recommended 5.0 um beside a line wider than 5.0 um over a run of
  more than 50 um, at (1433.04, 366.28) and (1433.04, 2502.74). `scripts/tm2_space.py` finds these two sites on
  release 1.2's finished GDS (run 21) and none on release 1.3's, which is not yet signed off. The kit's own deck
  finds no TM2.bR pair on this layout, since its separation check is shielded by edges that the wide parts share
  with the drawn metal.

Open:

- release 1.3's sign-off: `make signoff-run SIDE_CHECKS=test-tm2-space SIGNOFF_FLAGS=--release NUM_CORES=12`
  on run 21's build folder, which holds release 1.3's final database, has not run to its end (run 21 stopped it
  unfinished). Release 1.3's hand-off views have not been made
- `make signoff` from an empty build folder takes longer on this machine than the 6.5 h that one session allows:
  runs 20 and 21 took 8 h 22 min of stage time from synthesis to release 1.3's finished GDS, before its sign-off
  (run 19's machine reached release 1.2's finished GDS in 4 h 02 min)
- the two sign-off runs of release 1.2 read the database of one `make signoff`, and were started by hand after it
- review finding R14, for want of the receiver's input levels and the package inductance
- the clock-tree settings of `runs/clock-skew.rst` are not in the flow
- the ECO's own hold view differs from sign-off's extraction by up to 0.17 ns, which the stage from sign-off's
  tables absorbs
- the detailed router sees 47 Metal1 spacing violations on release 1.0's clock trunks under their non-default
  rule, which the kit's deck passes (`runs/run18.rst`); it is not known whether release 1.2's trunks have the same
- the functional hold margin at the IQ inputs is 14 ps beyond the 50 ps uncertainty (`iq_d[2]`, slow corner), and
  current density on the busiest Metal1 rail is 64.8% of the technology limit against the bar of 70%; on run 20's
  routed database, which lacks the ECO rounds' cells, the worst rail reads 71.4% before the ring ECO and 71.5%
  after it

## Targets and results

Each row is one target of the specification, or one bar of sign-off where the specification leaves it to the
tools. Run 19 is release 1.2's build from commit 918954f. Its final database was measured by sign-off's release run
of `signoff/mpc.toml` at commit 20b42a7, by the power and IR checks of `signoff/mpc-shift.toml`, and by the
project's own checks: those that `make signoff` runs beside sign-off ended within run 19 at 918954f, and the memory
BIST over the ring, the strict antenna deck, the shift configuration, the current density and the pin slack table
ran on the same database at 38d450a or 20b42a7, as the Commit column gives. The commits from 918954f to 20b42a7
change documents, run records, the record and one Makefile comment only. Run 21 finished release 1.2's rebuild that run 20 began at
commit 36007e3, and made release 1.3 from it at commit de300b2; the TopMetal2 row was measured on the finished GDS
of both. Rows marked RTL were measured on the RTL
and bench of the commit given: the lane and the stagger logic, which no release since 1.0 changes.

| Target | Limit | Measured | Measured by | Run | Commit |
|---|---|---|---|---|---|
| core clock | 138.24 MHz (7.2338 ns) from the `clk` pad, slow corner, 3% setup uncertainty | constrained at 7.2338 ns in func and bist; setup met at every corner: +0.469 ns slow, +2.886 ns typical, +4.308 ns fast | sign-off sdc, slack | run 19 | 20b42a7 |
| setup, func | WNS >= 0 at the slow corner, 5% OCV | +0.469 ns, met (`u_cm_disc.mpx_floor[0]` to `out_wr_data[20]`) | sign-off slack | run 19 | 20b42a7 |
| setup, bist | WNS >= 0 at the slow corner | +0.469 ns, met | sign-off slack | run 19 | 20b42a7 |
| setup, shift at 25 MHz | WNS >= 0 at the slow corner | +3.564 ns slow, +3.206 ns at the fast corner, met | sign-off slack | run 19 | 20b42a7 |
| setup, capture | WNS >= 0 at the slow corner | +3.866 ns slow, +3.208 ns fast, met | sign-off slack | run 19 | 20b42a7 |
| hold, func | >= 0 at every corner, 50 ps uncertainty | +0.014 ns (slow, `iq_d[2]` into the falling-edge IQ register), +0.067 ns fast, met | sign-off slack | run 19 | 20b42a7 |
| hold, bist | >= 0 at every corner | +0.014 ns (slow), met | sign-off slack | run 19 | 20b42a7 |
| hold, shift | >= 0 at every corner | +0.052 ns (fast), met | sign-off slack | run 19 | 20b42a7 |
| hold, capture | >= 0 at every corner | +0.038 ns (fast, `iq_d[7]`), met | sign-off slack | run 19 | 20b42a7 |
| recovery and removal of the core resets | met in every mode and corner that times them | recovery +2.472 ns (slow), removal +0.199 ns (fast), in func and bist; no reset arc in shift and capture, where test_mode holds every core reset | sign-off slack | run 19 | 20b42a7 |
| slew and capacitance, func | Liberty's limits at every corner | none over (the 24 output pads into the board's 10 pF are judged against their delay tables) | sign-off electrical | run 19 | 20b42a7 |
| slew and capacitance, bist | Liberty's limits at every corner | none over | sign-off electrical | run 19 | 20b42a7 |
| slew and capacitance, shift | Liberty's limits at every corner | none over | sign-off electrical | run 19 | 20b42a7 |
| slew and capacitance, capture | Liberty's limits at every corner | none over | sign-off electrical | run 19 | 20b42a7 |
| clock pin slew | <= 150 ps at the typical corner | 135.1 ps in every mode | sign-off clocks | run 19 | 20b42a7 |
| port skew, func | port registers within 3% of the period or 500 ps of the mean arrival, the larger | `core_clk` 0.258 ns of 0.5 ns, `iq_clk` 0.649 of 3.255 ns, `ring_clk` 0.029 of 3.0 ns | sign-off clocks | run 19 | 20b42a7 |
| port skew, bist | as func | as func | sign-off clocks | run 19 | 20b42a7 |
| port skew, shift | as func, 1.2 ns for every group clock | 0.030 to 0.249 ns on the four group clocks, 0.727 ns on the IQ registers' clock | sign-off clocks | run 19 | 20b42a7 |
| port skew, capture | 1.2 ns | 0.970 ns, at the falling-edge IQ registers | sign-off clocks | run 19 | 20b42a7 |
| IQ input, west | 16-bit DDR, 2 to 24 ns after each `iq_clk` edge (`constraints/iq.sdc`) | setup +22.726 ns, hold +0.014 ns beyond the budget (`iq_d[2]`, slow corner), worst of three corners | sign-off slack, `scripts/port_slack.py` | run 19 | 20b42a7 |
| output, east | valid 26 ns before the `out_clk` rising edge into 10 pF (`constraints/out.sdc`) | setup +6.557 ns, hold +6.146 ns | sign-off slack, `scripts/port_slack.py` | run 19 | 20b42a7 |
| register ring, north | 45 ns input and output delay on `ring_clk` (`constraints/ring.sdc`) | inputs +46.583 / +0.922 ns, `ring_do` +44.559 / +2.420 ns (setup / hold) | sign-off slack, `scripts/port_slack.py` | run 19 | 20b42a7 |
| test ports in shift and capture | 16 ns in the 40 ns tester cycle (`constraints/tester.sdc`) | shift: inputs +3.206 / +0.094 ns, outputs +3.979 / +3.064 ns; capture: inputs +3.208 / +0.038 ns, outputs +12.320 / +3.063 ns (setup / hold, worst corner) | sign-off slack, `scripts/port_slack.py` | run 19 | 20b42a7 |
| busiest sample period | <= 240 cycles | 232 cycles | sign-off bench (`FIGURE frame_cycles`) | run 19 | 20b42a7 |
| latency, west pad to east pad | constant, <= 960 cycles | 513 cycles, 512 at some `iq_clk` phases (below) | sign-off bench (`FIGURE latency_cycles`) | run 19 | 20b42a7 |
| lane recurrence | <= 14 cycles | 14 cycles, set by the conversion factor g (f 13, y 12, b 10), at two to four lanes | lane unit test (`tests/unit/lane`) | RTL | f714737 |
| scan chains | 16 chains, <= 30% of the flops per shift edge, lengths within 5% | 16 chains of 566 to 581 flops (2.7%), 9,195 scan flops, 24.6 to 25.3% of the flops per group edge; the spoiled database fails | `make check-scan` | run 19 | 918954f |
| scan flush | every chain shifts its full depth | all 16 chains; scan enable low at the four capture edges; the three broken netlists fail | `scripts/scan_flush.py` on the final netlist | run 19 | 918954f |
| shift stagger | no group sees an extra edge in shift or capture | group multiplexer selects and edge times as expected in every state; catches mutants 15 and 17 | stagger bench (`tb/mpc_stagger_tb.sv`) in sign-off's bench | RTL | 8827b14 |
| four-state reset | no unknown control output after reset | none in 9,108 cycles after the release, through a first memory BIST run requested at cycle 1,850 (21 STATUS reads over the ring, all known; BIST_MAP 0x0000 at the end); the netlist without three resets fails | `scripts/xcheck.py` on the final netlist | run 19 | 918954f |
| memory BIST over the ring, final netlist | a run started and read from the ring | all eight macros pass from two random starts and all ones; a stuck bit in lane 1 E or the output buffer is named alone; wrong claims are rejected. In four-state simulation the first run after reset reads known flags (0x00 passing, 0x10 with lane 1 E stuck) | `make bist-netlist` (`scripts/bist_run.py`) | run 19 | 38d450a |
| core utilization at placement | 53% final; placement is reported | 47.81% (standard cells and macros over the core) | `scripts/utilization.tcl` | run 19 | 918954f |
| core utilization, final | 53% (the check allows 52 to 54%) | 52.24%, passes; fill and decap cells apart; the 60% case fails | `scripts/utilization.tcl` | run 19 | 918954f |
| core size | square, sized for 53% | 2104.80 x 2105.46 um (4.43 mm2), from a cell growth of 1.47 | `scripts/utilization.tcl`, sign-off layout | run 19 | 918954f |
| die size | set by the core unless the pad ring needs more; die area goal 8.30e6 um2 | 2866 x 2866 um, 8.21e6 um2, meets the goal | `scripts/utilization.tcl`, sign-off goals | run 19 | 20b42a7 |
| standard cells | about 29,000 in the statement of work, an estimate until trial synthesis; sign-off ceiling 160,000 | 157,158 in the synthesized netlist (sign-off's count, synthesis buffers included; 79,540 buffers and ties aside); 105,256 in the final database | sign-off size, `scripts/utilization.tcl` | run 19 | 20b42a7 |
| pads per side | west and east 19 signal pads, 1 VDD and 1 VSS each; ring, clock, reset and status on the north; test control on the south | west and east 21 each as specified; north 14 (8 signal, 2 VDD, 2 VSS, IOVDD, IOVSS); south 9 (5 signal, VDD, VSS, IOVDD, IOVSS); 65 pads (`doc/pinout.rst`) | `scripts/pinout.py --check` | run 19 | 918954f |
| core supply pads | 5 VDD and 5 VSS | 5 VDD and 5 VSS: one each on the west, south and east, two each on the north | `scripts/pinout.py --check` | run 19 | 918954f |
| signal layers | Metal1 to Metal5 | no signal or clock wiring, via or port pin above Metal5 apart from the pads' own bond pad pins; the lifted net fails | routing layer check (`scripts/check_route_layers.tcl`) | run 19 | 918954f |
| static IR drop, functional workload | 2% per rail at 1.25 times the heavier workload (1.6% at the simulated load) | VDD 1.510% (18.1 mV), VSS 1.391% (16.7 mV); at 1.25 times this load 1.887% and 1.739% | sign-off ir, `scripts/ir_map.py` | run 19 | 20b42a7 |
| static IR drop, shift workload | as functional | VDD 0.360% (4.32 mV), VSS 0.331% (3.97 mV) | `signoff/mpc-shift.toml` ir | run 19 | 38d450a |
| current density, functional workload | < 70% of the technology limit on every grid segment | 64.8% on a VDD Metal1 rail at (527.6, 1436.4) um, every layer under the limit | `scripts/current_density.py` | run 19 | 20b42a7 |
| current density, shift workload | < 70% of the technology limit | 14.8% (VDD Metal1) | `scripts/current_density.py` | run 19 | 38d450a |
| power, functional workload | none in the specification | 200.4 mW at the typical corner | sign-off power | run 19 | 20b42a7 |
| power, shift workload at 25 MHz | none in the specification | 62.7 mW at the typical corner | `signoff/mpc-shift.toml` power | run 19 | 38d450a |
| antennas | ratio <= 200 | 0 nets over | sign-off antenna | run 19 | 20b42a7 |
| antennas, strict deck | ratio <= 200, and the check fails above 220 | passes: 0 items on the finished GDS; the eight spoiled reports are rejected | `scripts/antenna_strict.py` on the finished GDS | run 19 | 38d450a |
| closure on the routed database | every mode and corner met before the finished GDS | ECO hold pass: 749 cells added, 3 resized, 984 nets routed again, 0 violations; the stage from sign-off's tables: 1 hold buffer for the one capture miss of 4.6 ps, 2 nets routed again, 0 violations | flow logs (`runs/run19.rst`) | run 19 | 918954f |
| DRC | clean on the final GDS, seal ring and fill | 0 violations; the seal ring, fill and labels pass `scripts/gds_finish.py` | sign-off drc | run 19 | 20b42a7 |
| TopMetal2 beside wide lines (the kit's recommended rule TM2.bR) | 5.0 um beside a line wider than 5.0 um over a run of more than 50 um | release 1.2: 2.0 um at 2 sites, missed (known issues); release 1.3: 0 sites, met | `scripts/tm2_space.py` on the finished GDS of each | run 21 | de300b2 |
| LVS | clean on the whole filled chip, every pad port labelled | pass (24 of 24 items) | sign-off lvs | run 19 | 20b42a7 |
| equivalence, structure, crossings | clean | pass: equivalence 6 of 6 and rtl 6 of 6, structure 7 of 7, crossings 16 of 16 | sign-off | run 19 | 20b42a7 |
| bench on RTL and netlists | every run passes | the 12 runs on the RTL (bench 17 of 17 items), and the same 12 on the synthesized and the final netlist from four start states each (gatesim 24 of 24) | sign-off bench, gatesim | run 19 | 20b42a7 |
| bench coverage | 90% of lines and branches | lines 99.4%, branches 98.5% by the design's own bench alone, which binds at a release (99.61% and 98.74% with the extra benches) | sign-off coverage | run 19 | 20b42a7 |
| mutants | 85% of the drawn mutants and 70% of the control mutants caught | all drawn and all control mutants with the stagger bench; 93.3% and 100% by the chip bench alone | sign-off mutants | run 19 | 20b42a7 |
| frame cut short, relock after two missing frame starts | a frame cut short is never processed, also with the next marker on the old grid; the relock takes the first frame start after the alarm, and the alarm rises when a BIST request is taken at that wrap | `test=iqgap` passes on the RTL and the netlists | sign-off bench, gatesim | run 19 | 20b42a7 |
| BIST under resets | every MEN low for three cycles on each side of a `BIST_EN` change under `rst_n` and the core soft reset; no write to the input buffer while `BIST_EN` is high through an IQ soft reset | `test=bistreset` passes on the RTL and the netlists, with the wrapper assertions and the SRAM model, which checks three BIST clock edges | sign-off bench, gatesim | run 19 | 20b42a7 |

The specification sets no limit on power. The figures are sign-off's at the typical corner, with the activity of
the bench's workload and of the shift runs, and the breakdown is in the specification, section Power and IR.

The latency is 512 core cycles plus the phase of `iq_clk` to `clk`, which lies between 0 and 1 cycle, so the bench
counts 513 cycles at most phases and 512 at some. It stays constant after each lock (specification, section
Sequencer, Latency), except that a lock at which the synchronizer takes the frame toggle one edge late is one
cycle longer until the next lock.

Flat timing across a hierarchy does not apply while the chip has one level.

## Hand-off views

`make handoff` writes the views of the database that ships to `build/handoff`, and `make handoff-readback` reads
each one back in the tool that consumes it (`runs/handoff-readback.rst`).

| View | File | Made by |
|---|---|---|
| GDS | `mpc_chip.gds` | `make gds-finish` (in `make gds`): seal ring, fill and pad labels on the flow's GDS |
| abstract LEF | `mpc_chip.lef` | ORFS `do-generate_abstract` |
| Liberty | `mpc_chip_slow.lib`, `mpc_chip_typ.lib`, `mpc_chip_fast.lib` | ORFS `do-generate_abstract`, one session per corner |
| netlist | `mpc_chip.v` | `write_verilog` on the database, antenna diodes and bond pads included |
| SPEF | `mpc_chip_slow.spef`, `mpc_chip_typ.spef`, `mpc_chip_fast.spef` | sign-off's extraction of the same database |
| SDC | `mpc_chip_func.sdc`, `mpc_chip_bist.sdc`, `mpc_chip_shift.sdc`, `mpc_chip_capture.sdc` | `constraints/MODE.sdc` with the files that it sources written in place |

`make handoff` takes the final database of release 1.3 (variant `ringspace`) and sign-off's extraction of it;
release 1.3's views have not been made. Release 1.2's views, made from run 19's database (variant `eco`) and the
record run's extraction (`SIGNOFF_OUT=build/signoff/mpc-record`), read back with sign-off's slacks in every mode
and corner: func +0.469 ns setup and +0.014 ns hold at the slow
corner, +4.308 ns and +0.067 ns at the fast corner, shift hold +0.052 ns and capture hold +0.038 ns at the fast
corner; 0 of the 1,328 unannotated drivers reach a core cell or an SRAM. The four spoiled cases of `make
test-handoff-readback` are rejected (`runs/run19.rst`). Release 1.0's views of run 14 read back alike
(`runs/handoff-readback.rst`).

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

`make signoff` builds and judges the chip of this commit, release 1.3: synthesis and the flow from the RTL, the
routed-database ECO rounds, the stage from sign-off's tables and the finished GDS of release 1.2, then the ring
ECO of release 1.3 (`make ring-space-gds`) and its finished GDS, then `signoff/mpc-ring-space.toml` and its shift
configuration's power and IR, with the project's own checks beside them and the TopMetal2 check on release 1.2's
GDS, which must fail. `make signoff-1.2` judges release 1.2 with `signoff/mpc.toml`. Each stage prints its start
and end time. `make ir-maps` draws the drop maps from sign-off's output. The unit tests of the lane, sequencer,
ports and test units run from their folders under `tests/unit` and are not part of CI.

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
| `flow/` | OpenROAD-flow-scripts configuration and hooks: pad ring, floorplan, power grid, scan, SRAM clocks, tree balance, wire RC by layer, decaps, routed-database ECO, supply ECO, release 1.3's ring ECO |
| `eco/` | release 1.1's patch of the release 1.0 sources, which `make` applies at commit 9cfee50 and no longer uses |
| `scripts/` | floorplan, scan, routing layer and pinout checks, utilization, pinout generator, clock report, scan flush, four-state check, memory BIST run, current density, drop maps, strict antenna deck, TopMetal2 wide-line spacing, hand-off readback, wire capacitance and layer RC fits, RC correlation, GDS finishing, layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, pinout, integration notes, constraints note, design review, verification and test notes, model notes |
| `runs/` | table of runs, records of the runs that decided something, the run history (`runs/history.rst`), pictures |
