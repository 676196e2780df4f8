# Parnaiba-MPC

Parnaiba-MPC is an eight-stream FM multipath canceller, a standalone chip in IHP SG13G2 at 138.24 MHz. It takes
eight complex baseband streams at 576 kS/s from a car radio's multi-tuner front end on its west pads, runs each
through a 12-stage complex least-squares lattice with a constant-modulus ladder, and delivers an FM-discriminated
MPX word and a multipath quality word per stream and sample on its east pads. It has two lattice lanes, eight
two-port 256x32 SRAMs and 65 pads.

![placed layout](runs/img/placed.png)

The picture is the placed chip of run `place-lanes2-run6` (commit 7c3e24a), with the pads, the eight SRAMs in
their four tiers and the standard cells in two bands.

## Status

The design is **not signed off**. This revision holds the specification, the reference model, the full RTL, the
chip testbench, the constraints of all four modes, and the flow through placement. Clock tree, routing, fill, seal
ring and the sign-off run on a GDS are the next stage. Every check that cannot run yet stands in
`signoff/pending` with its reason.

Figures below come from the runs named in the last column, at the commit given there; the runs and their
records are in `runs/`. Placement timing is at the slow corner (1.08 V, 125 C) with 5% derate, 3% setup
uncertainty, ideal clocks and placement parasitics, so it is an estimate until the clock tree and extraction.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 138.24 MHz (7.2338 ns), WNS >= 0; at placement within 5% (-0.36 ns) | WNS -0.220 ns, TNS -1.6 ns at placement after repair, 9 endpoints | `place-repair-lanes2-run6`, 7c3e24a |
| hold, fast corner | >= 0 | -0.773 ns on SRAM inputs, before hold repair | `place-repair-lanes2-run6`, 7c3e24a |
| busiest sample period | <= 240 cycles | 232 cycles (`FIGURE frame_cycles`) | bench `test=workload`, 7c3e24a |
| latency, west pad to east pad | constant, <= 960 cycles | 513 cycles (512 at some iq_clk phases), constant within each lock | bench `test=workload`, `test=phase`, 7c3e24a |
| lane recurrence | <= 14 cycles | 14 cycles by construction (stage operation table) | lane unit test, 0a4777c |
| cells | planned 29,000; synthesized at most 87,000 | 79,345 without buffers and ties at `LANES` = 2 (sign-off size check passes) | `signoff --only size` on the `place-lanes2-run6` synthesis, 7c3e24a |
| SRAMs | 8 to 14 accepted | 8 (two lanes) | floorplan check |
| pads | 65 | 65 (west 21, east 21, north 14, south 9) | floorplan check, `place-lanes2-run6` |
| utilization | 53% square core | 49.1% placed (cells and macros) in a 1,996 um core, sized for 53% after scan, tree and repair | floorplan check, `place-lanes2-run6` |
| static IR drop | <= 1.6% per rail at simulated load | not measured on a routed design; a placement estimate gave 0.72% VDD and 1.36% VSS | `flow-ir` side run, estimate |
| bench coverage | 90% of lines and branches | 99.4% of lines, 97.0% of branches | `make ci` (signoff --only coverage), 7c3e24a |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 (86.7%), 18 of 20 (90%) | `make ci` (signoff --only mutants), 7c3e24a |
| scan | 16 chains, <= 30% of flops per edge, lengths within 5% | not inserted yet | |
| DRC and LVS | clean on the final GDS | not run, no GDS yet | |

## Closed and open

Closed in this revision:

- the specification (`doc/spec.rst`), interface note, review table and test plan
- the bit-exact model and the vectors; the model converges by about 6 dB of MPX SNR (`doc/model.rst`)
- the full RTL at two lanes, lint-clean, with unit tests of every unit against the model
- the chip bench with nine runs, all passing on the RTL, with 99.4% line and 97.0% branch coverage
- constraints of the four modes; `signoff run --early` passes on the placed database in every mode
- pad ring, tiered floorplan, power grid and placement, with the floorplan check and its failing case

Open, each listed in `signoff/pending` where sign-off reports it:

- setup at placement is within 5% of the period but not met (-0.220 ns on the discriminator's quality word);
  hold (-0.773 ns at SRAM inputs) is not repaired yet
- six mutants survive the bench (the draw's bars are met): three in the shift-mode stagger, which an RTL
  bench without cell delays cannot see, a saturation bound of the discriminator, and two read enables
- scan insertion, clock tree, routing, fill, seal ring, GDS, DRC, LVS, power and IR on the routed design
- the planned cell count was low by a factor of about 2.7 (`doc/spec.rst`, section Units)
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
`signoff run signoff/mpc.toml --only lock,design,bench,coverage,mutants`, synthesis through global placement of the whole chip
(`make ci-place`), `signoff run --early` on the placed database, and the floorplan check together with its
failing case.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mpc_chip` is the top |
| `tb/` | the self-checking chip testbench |
| `model/` | bit-exact reference model, signal generator and vector generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `tests/unit/` | unit testbenches of the lane, sequencer, ports and test units |
| `constraints/` | SDC by clock and interface, one entry file per mode |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: pad ring, floorplan, power grid |
| `scripts/` | the floorplan check and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, model notes |
| `runs/` | table of runs, records of the runs that decided something, pictures |
