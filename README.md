# Topaz-RX

Topaz-RX is the concurrent-packet TDoA receiver of a UWB locating anchor, in IHP SG13G2 at 133 MHz. It
aligns the converter's four-lane 499.2 MS/s baseband stream into one four-sample word per core cycle and
runs four preamble detection contexts on it at once. Each context correlates against a length-31 ternary
code, accumulates the channel impulse response and reports an interpolated first-path time. A strong
packet is subtracted from the stream, so that another context can find a weaker packet underneath it. The
top `topaz_rx` holds the lane receivers, deskew, sample buffer (four 256x48 SRAMs), replica subtractor,
scheduler, register port and report link. The partition `topaz_ctx` (one context, two 256x32 SRAMs) is
placed four times.

![Placement of topaz_rx: four topaz_ctx partitions along the north edge, the band with the top's own
logic below, sample buffer SRAMs along the south edge](doc/images/topaz_rx_place.png)

The picture is the placed top of run `rx-place-5` (grey: partitions, SRAMs and logic whose unit name
synthesis dropped; colours: flip-flops by unit).

**Status: not signed off.** Both levels are placed. Clock trees, scan, routing, GDS and the full
`signoff run` have not been run yet. All figures below come from commit `89e6a26`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stream throughput (`bench_stream_msps`) | at least 499.0 MS/s | 499.25 MS/s | testbench `workload`, `signoff run --only bench` |
| Testbench runs | all pass | 12 of 12 pass at both levels | `signoff run --only lock,design,bench` |
| Mutants, partition | 85% and 70% | pass | `signoff run signoff/topaz_ctx.toml --only mutants` |
| Mutants, top | 85% and 70% | 73.3% of the all draw, control pass (open) | `signoff run signoff/topaz_rx.toml --only mutants` in CI |
| Setup at the slow corner, partition | 0 ns (placement goal -0.38 ns) | +0.12 ns after placement | `ctx-place-6` |
| Setup at the slow corner, top | 0 ns (placement goal -0.38 ns) | -2.12 ns after placement (open) | `rx-place-5` |
| Partition utilization | 53% | 53.0% of rows | `ctx-place-6`, floorplan check |
| Top utilization | 50% | 51.5% of rows | `rx-place-5`, floorplan check |
| Channels between partitions | at most 40 um | 30.24 um | floorplan script |
| Partition size | near 17,000 placed cells | 33,026 placed cells at `NUM_CORR` = 32 | `ctx-place-6` |
| Top size | about 14,000 cells of its own | 58,027 placed cells, 45,913 without buffers and ties (open) | `rx-place-5` |
| Aligned word to correlator | at most 8 cycles | 5 cycles by design (plan), no measuring script yet | not run |
| Core insertion and skew | 5.1 ns, 0.8 ns | not built | not run |
| Lane insertion and skew | 2.7 ns, 0.5 ns | not built | not run |
| Gray bus delay and spread | 6.0 ns, 1.0 ns | constrained at 6.0 ns, spread not measured | not run |
| Idle power | at most 15% of full load | not measured | not run |
| Static IR drop | 1.5% per level | not measured | not run |
| Hold at slow and fast | 0 ns | not judged before the clock tree | not run |

## Closed and open

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and review table
  (`doc/design_review.rst`), with the first and second review findings.
- Bit-exact reference model (`model/topaz_model.py`) with its self-test.
- Full RTL of both levels at full size, `NUM_CORR` = 32 from the first synthesis.
- Self-checking testbench with twelve runs, every one passing at both levels.
- Constraints of both levels in both modes, partition port budgets from the top floorplan, and the
  early constraint checks of both levels passing.
- Floorplans, macro and pin placement and power grids of both levels, and the partition placed within
  its timing goal on its floorplan.

Open:

- The top misses setup at placement by 2.12 ns, against the goal of 0.38 ns, in the tap sums of
  `replica_sub` (`runs/rx-place-5.rst`).
- The top's own logic is about four times the estimate, so its band is about 650 um high instead of about
  300 um and the die is 1.7:1 instead of 2:1. Sign-off's `size` check (42,000 logic cells at most) will
  fail on it.
- The top's mutant score, listed in `signoff/pending`.
- SR-5 of the second review: the replica stops about one symbol after the preamble ends.
- Weaknesses that the testbench works around and lists in `doc/verification.rst`: a context can lock
  onto its own packet's SFD after the preamble ends, a valid gap during track reads as a preamble end,
  and one overflow can count as several breaks. At the largest lane skew (6 lane cycles), a lane reset
  released just after a marker can fill the earliest lane's buffer and cause a second, overflow break.
- Scan insertion, clock trees, routing, GDS, the full sign-off and the project's own measuring scripts
  (insertion and skew, Gray-bus spread, power, IR drop, flat timing, scan shift, four-state reset).

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off; only SIGNOFF PASS signs
the design off), OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), and the IHP SG13G2 PDK (`PDK_ROOT`).

The test command, which `.ci/run` calls, is:

    make ci

It runs the model self-test, `signoff run --only lock,design,bench,mutants` at both levels, the partition
through global placement with the placement and floorplan checks, and `signoff run --early` at both
levels, and closes with a line `ci: N passed, N failed`. It took 21 minutes on a clean clone on 15 cores.

Other targets: `make place-ctx`, `make views-ctx`, `make place-rx`, `make check-floorplan-ctx`,
`make check-floorplan-rx`, and `make help` for the rest. Builds go to `build/`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the top (`top/`), the partition (`ctx/`) and the wrappers (`lib/`) |
| `tb/`, `tests/` | testbench, case generator and generated cases |
| `model/` | reference model and its self-test |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow per level, driven by `Makefile` and `flow/flow.mk` |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan, interface, review, verification and integration notes |
| `runs/` | table of runs and records of the runs that decided something |
| `scripts/` | CI driver, trig table generator and picture scripts |
