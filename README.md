# Topaz-RX

Topaz-RX is the concurrent-packet TDoA receiver of a UWB locating anchor, in IHP SG13G2 at 133 MHz. It
aligns the converter's four-lane 499.2 MS/s baseband stream into one four-sample word per core cycle and
runs four preamble detection contexts on it at once. Each context correlates against a length-31 ternary
code, accumulates the channel impulse response and reports an interpolated first-path time. A strong
packet is subtracted from the stream, so that another context can find a weaker packet underneath it. The
top `topaz_rx` holds the lane receivers, deskew, sample buffer (four 256x48 SRAMs), replica subtractor,
scheduler, register port and report link. The partition `topaz_ctx` (one context, two 256x32 SRAMs) is
placed four times.

![Routed topaz_rx: four partitions in a row in the north, the band with the top's own logic below them,
the four sample buffer SRAMs along the south edge](doc/images/topaz_rx_eco3.png)

The picture shows Metal2 to Metal5 of the routed top of run `rx-eco-3`, partitions included, drawn by
`scripts/gds_picture.py` from its GDS. The routed partition alone is in `doc/images/topaz_ctx_route.png`.

**Status: not signed off.** RTL freeze is declared at commit `bae900b`. Later RTL changes need a reason
from a report, a review or a failing test. There have been three since: `1d820b6` keeps the break counters
on the free clock, because the partition's gate-level sign-off runs read random counts from them;
`dc87c5f` shortens the top's paths across the band without changing any latency, because the placed and
routed tops missed setup by 1.99 and 3.87 ns (`runs/rx-place-7.rst`, `runs/rx-route-1.rst`); and `0cd031a`
makes the top RTL's assertions wait for a first reset, because the partition's gate-level runs stopped on
`reference_follows_generator` at the first clock edge, before any reset edge, with random register
values. The flag it adds is read only by the assertions, so synthesis leaves it out and the netlists
stay as they were (sign-off's `equiv` and `rtl` pass on the routed top).

Both levels are routed to GDS from the committed RTL, and a full `signoff run` has read each of them.

- The partition (`ctx-route-2`, run again on the RTL of `0cd031a`): **SIGNOFF OPEN**, 28 checks pass
  (drc, lvs, gatesim 24 of 24, ir 0.078%, power 56.9 mW among them); setup misses by 0.027 ns at five
  endpoints, listed in `signoff/pending`. Its run on the RTL of `dc87c5f` had ended SIGNOFF FAIL on the top
  RTL's assertion that `0cd031a` mends.
- The top (`rx-eco-3`: the placement of `rx-route-3`, the tree step onward with the flow of `9167f5a` as
  `rx-route-5`, then an ECO round with the flow of `d52736e`; `runs/rx-route-5.rst`, `runs/rx-eco-3.rst`):
  a full run on the RTL of `0cd031a` ends **SIGNOFF OPEN**: 27 checks pass (drc with the main rules, lvs,
  grid, ir 0.14%, gatesim 24 of 24, equivalence, RTL match, crossings, power 318.0 mW, goals 499.25 MS/s
  and the record among them), and slack, clocks, electrical and levels are open with their reasons in
  `signoff/pending`: setup -3.23 ns at slow (met at typical and fast), func hold -0.017 ns at fast at
  three scan data pins, shift output hold of `scan_out[2]` -0.077 ns at fast, slew met, 23 capacitance
  misses at slow, 44 clock pins over the slew limit at typical, shift port skew 3.18 ns, and the
  partition's run. The earlier top `rx-eco-2` (`runs/rx-eco-2.rst`) ended SIGNOFF OPEN with setup
  -5.14 ns and 219 slew misses.

The figures below come from the runs named, on commits `bae900b` to `0cd031a` for the RTL and `238babb`
to `cbd5542` for the flow.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stream throughput (`bench_stream_msps`) | at least 499.0 MS/s | 499.25 MS/s | testbench `workload`, `signoff run --only bench` |
| Testbench runs | all pass, under 40 s together | 12 of 12 pass at both levels; 44.3 s of simulation for the twelve runs one after another on a nearly idle machine, 50 s in the sign-off run beside other jobs (open) | `signoff run --only lock,design,bench` |
| Gate-level runs | all pass | top: 24 of 24 on its synthesized and routed netlists (`rx-eco-3`); partition: 24 of 24 on the RTL of `0cd031a` (0 of 24 on `dc87c5f`, stopped by the top RTL's assertion before any reset) | `build/signoff/topaz_rx`, `build/signoff/topaz_ctx` |
| Coverage, lines and branches | 90% | partition 99.63% and 98.11%; top 99.67% and 98.50% (RTL of `dc87c5f`) | `signoff run --only coverage` |
| Mutants, partition | 85% and 70% | 28 of 30 (93.3%), 16 of 20 (80%) | `runs/mutants.rst` |
| Mutants, top | 85% and 70% | 28 of 30 (93.3%), 18 of 20 (90%) on the RTL of `0cd031a` | `runs/mutants.rst`, `rx-eco-3` sign-off |
| Setup at the slow corner, partition | 0 ns | -0.027 ns at five endpoints after three ECO rounds (open) | `build/signoff/topaz_ctx`, `ctx-route-2` |
| Hold at slow, typical and fast, partition | 0 ns | +0.052 ns worst (fast corner) | `build/signoff/topaz_ctx` |
| Setup at the slow corner, top | 0 ns (placement goal -0.38 ns) | placed -0.346 ns (TNS -45.9 ns) with the flow of `8581bbc` (goal met; -0.53 ns on `rx-place-8`); routed -3.23 ns at 1,319 endpoints, met at typical and fast (open) | `rx-place-9`, `rx-eco-3` sign-off |
| Hold, top | 0 ns | func met at slow and typical, -0.017 ns at fast at three scan data pins; shift output hold of `scan_out[2]` -0.055 ns (typical) and -0.077 ns (fast) (open) | `rx-eco-3` sign-off |
| Slew and capacitance, top | within Liberty's limits | slew met at every corner (219 misses on `rx-eco-2`); 23 pins over the capacitance limit at slow (worst 657 fF against 600) and 4 at typical (open) | `rx-eco-3` sign-off |
| Partition utilization | 53% | 53.1% of rows | `ctx-outline-4`, floorplan check |
| Top utilization | 50% | 50.3% of rows after placement | `rx-place-9`, floorplan check |
| Channels between partitions | at most 40 um | 30.24 um | floorplan check |
| Partition size | near 17,000 placed cells | `NUM_CORR` = 32, the smallest accepted value; about 33,000 cells before scan | plan, Sizes |
| Top size | 42,000 logic cells at synthesis (sign-off's bound) | 41,792 (50,638 cells, 10,485 registers) | synthesis of `dc87c5f`, `signoff run --only size` |
| Aligned word to correlator | at most 8 cycles | 6 cycles at all 128 correlators, both streams | `make check-stage-count` |
| Core insertion and skew | 5.1 ns, 0.8 ns | over both levels 4.949 and 1.000 ns at slow (skew open), 2.336 and 0.491 ns at fast; partition alone 2.787 and 0.428 ns at slow | `make clock-trees-rx` on `rx-eco-3`, `make clock-trees-ctx` on `6_final` |
| Lane insertion and skew | 2.7 ns, 0.5 ns | at most 1.471 and 0.180 ns at slow | `make clock-trees-rx` on `rx-eco-3` |
| Gray bus delay and spread | 6.0 ns, 1.0 ns | at most 0.697 and 0.315 ns at slow | `make gray-buses` on `rx-eco-3` |
| Idle power | at most 15% of full load | 8.3% in standard cells (27.047 of 324.223 mW; SRAMs 0.001 and 10.573 mW beside them) on the routed netlists with parasitics, clock trees and gate-level activity | `make power-idle POWER_STAGE=6_final` on `rx-eco-3`, `doc/power.rst` |
| Static IR drop, partition | 1.5% | sign-off 0.078% (0.94 mV) with the workload's activity; own check 3.29% VDD, 1.05% VSS (open) | `build/signoff/topaz_ctx`, `make ir-current-ctx` |
| Static IR drop, top | 1.5% | sign-off 0.14% VDD (1.67 mV) and 0.10% VSS (1.22 mV) with the workload's activity (`rx-eco-3`); own check 0.92% VDD, 0.36% VSS, and 3.39% VDD over both levels against 3.0% (open, the partition's 3.29%; `rx-route-1`) | `build/signoff/topaz_rx`, `make ir-current-rx` |
| Power, top with four partitions | none | 318.0 mW on the workload at typical, about 234 mW of it in the partitions (56.9 mW each from their own run) and SRAMs | `rx-eco-3` sign-off |
| Grid current within the LEF's DC limits | within | Metal1 rails at 1.445 mA/um (VDD) and 1.692 mA/um (VSS) against 1 mA/um, vias and upper layers within (open) | `make ir-current-ctx` |
| Four-state reset | no unknown control output | 0 unknown at both levels | `make check-reset-4state` |
| Scan shift | every chain flushes | partition 2 chains on its routed netlist; top 16 chains (4,892 cycles) on the routed netlist of `rx-eco-3` | `make scan-sim-ctx`, `make scan-sim-rx SCAN_STAGE=6_final` |
| Flat timing over both levels | 0 ns | func slow setup -3.540 ns (across a partition boundary -0.267 ns), hold +0.066 ns; func fast setup +2.221 ns, hold -0.056 ns (boundary +1.432 ns) (open); shift slow setup +6.069 ns, hold +0.058 ns; shift fast setup +7.027 ns, hold -0.089 ns (boundary +0.019 ns) (open) | `make flat-timing` on the sign-off netlists and parasitics of `rx-eco-3` and the partition |

The idle power figure comes from a zero-delay simulation of the routed netlists, clock trees included,
read at typical with their extracted parasitics. The earlier 11.8% rested on RTL activity on the
synthesized netlists without SRAMs, wires or trees. The own IR check feeds the partition where the top's
TopMetal2 straps cross its pins and uses the tool's default activity, about 2.5 times the workload's
power, while sign-off feeds it over its 16 pin shapes with the workload's activity.

## Closed and open

Closed:

- Specification, interface and review table, reference model, full RTL of both levels and the
  self-checking testbench with every finding's run; RTL freeze at `bae900b`.
- Scan: flip-flops swapped before the grid, chains stitched by location (two per partition, 16 on the
  top's ports, none ending on a synchronizer's first stage), each port behind a buffer, and the shift
  simulation passing on both levels.
- The partition from RTL to GDS on an outline sized for its scan flip-flops, three ECO rounds on the
  routed database, its abstract and a timing view per corner, each written in a session of its own.
- The top from RTL to GDS: wirelength-driven global placement in place of the timing-driven mode that
  scattered the subtractor (`runs/rx-place-7.rst`), a global route with no overflow
  (`runs/rx-grt-2.rst`), and a clean detailed route with antenna repair (`runs/rx-route-1.rst`).
- The project's own checks: four-state reset, stage count, idle power, scan shift, clock trees, Gray
  buses, flat timing and IR current, each seen to fail once on a bad input.
- Coverage and mutants in CI at both levels; three surviving mutants of the band-path RTL got sharper
  cases, and the four left change nothing the ports can show (`runs/mutants.rst`).
- The top's core tree within its insertion limit over both levels (4.803 ns at slow on `rx-route-2`,
  4.949 ns on `rx-eco-3`), with root drive buffers, clock gates at their registers and branch tuning
  (`runs/rx-clock-1.rst`, `runs/rx-route-2.rst`).
- Shift hold on the lane-to-core crossings (-4.14 ns on `rx-route-1`), and flat timing over both levels
  with sign-off's netlist and parasitics, which gives its figures.
- A full `signoff run` on a routed top of the committed RTL, partitions in place (`rx-route-4`): drc with
  the main rules and lvs clean, grid and IR drop within limits once the root drive buffers' supplies are
  joined, recovery met with the reset trees in `sg13g2_buf_4` (was -1.05 ns), and power with the
  partitions counted (317.9 mW; the 86.9 mW of `rx-route-2` came from a run without the partition's
  sign-off folder). Every miss is in `signoff/pending`.
- The top's placement goal: `rx-place-9` (`runs/rx-place-9.rst`) places the committed RTL at -0.346 ns
  (TNS -45.9 ns) at slow against -0.38 ns, with a third setup round and a strong buffer beside each weak
  gate that drives a long net on a failing path (`flow/lib/weak_drivers.tcl`), 50.3% of the rows full.
  The partition's placement of its routed build is within the goal too (`ctx-outline-4`, -0.020 ns).
- The partition's gate-level runs: the top RTL's assertions wait for a first reset (`0cd031a`), and the
  partition's full run passes gatesim 24 of 24.
- Slew at the top: the ECO round repairs with the level's 20% margins and frees `test_mode` for its design
  repair, and `rx-eco-3` meets every slew limit (219 pins over on `rx-eco-2`). Typical-corner setup is met
  there too.

Open:

- The partition misses setup by 0.027 ns at five `u_bank.line_q` endpoints after three ECO rounds
  (`runs/ctx-route-2.rst`); nothing else is open in its sign-off run.
- Routed setup: -3.23 ns at slow at 1,319 of 22,487 endpoints on `rx-eco-3`, met at typical and fast
  (-5.14 ns on `rx-eco-2`). The report's worst paths all run from the class accumulators' continue
  control (`prepare_continue[0]` to `class_q_q`, about 40 gates of carry logic), which the ECO round's
  sizing took from -3.75 to -2.20 ns on the flow's extraction but cannot close. `rx-place-9`'s placement
  (-0.346 ns) is routed clean as `rx-route-6` (`runs/rx-route-6.rst`): -2.36 ns at global route with no
  overflow and -2.46 ns in the flow's final report, against -2.65 and -3.14 ns for `rx-route-5`. No ECO
  round or sign-off run has read it yet.
- Hold on `rx-eco-3`: func hold misses by 0.017 ns at fast at three scan data pins of `replica_sub`'s
  rotated buffers, which the ECO round (0.05 ns margin on the flow's nominal extraction) left at
  +0.019 ns; the shift output hold of `scan_out[2]` misses by 0.055 ns (typical) and 0.077 ns (fast)
  beside the round's delay cells.
- Capacitance on `rx-eco-3`: 23 pins at slow on long band nets (`u_scheduler.ctl_excl_lag[30]`, 657 fF
  against 600), and at typical an output port buffer (311.5 fF against 300) and one SRAM data output
  (69.2 fF against 64). Slew is met at every corner since the ECO round frees `test_mode` for its design
  repair and repairs with the level's margins.
- 44 clock pins at typical reach 197 ps of slew against 150, on gated branches in `replica_sub` whose leaf
  buffers drive eight sinks that lie far apart (`rx-eco-3`).
- In shift the test clock's port registers spread over 3.18 ns around their mean at slow, since one clock
  drives the lane trees (about 1 ns) and the core tree with the partitions (about 4.1 ns). The lane-to-core
  crossings lose their hold check in shift only, where scan_en selects SI at every flip-flop, which the
  scan shift simulation shows by flushing every chain (`constraints/topaz_rx.shift.sdc`).
- The core tree's skew over both levels is 1.000 ns at slow against 0.8 on `rx-eco-3` (0.878 ns on
  `rx-route-2`), with 4.949 ns of insertion against 5.1 (`make clock-trees-rx`); 33 branches stay late
  because their delay is shared with earlier branches.
- The scan_in ports and test_mode get their buffer only in the top's ECO round; the flow's port buffering
  runs before scan stitching and skips inputs under case analysis.
- The kit's extra DRC rules are left out at the top (`[decks] extra_rules = false`), as a release leaves
  them out over 10,000 cells: on `rx-route-1`'s GDS seven of their parts passed and the two largest had not
  ended after five hours. A top DRC run without the partition's sign-off folder reads the partition flat
  and marks the kit's 256x32 SRAM's own off-grid metal1_pin corners (`make drc-kit-markers`).
- The twelve testbench runs take 44.3 s of simulation together on a nearly idle machine (the sign-off
  bench build of `rx-eco-3`, run one after another), against 40 s. The runs wait for the reports of packets
  of 41 to 1,032 symbols, so a shorter bench needs shorter cases from the generator.
- The report link's pins on the east edge start beside the SRAM `u_sample_buf.g_sram[3]`.
- The partition's Metal1 rails carry more than the LEF's DC limit near their via stacks, and one VDD rail
  stretch reads 3.29% in the own IR check.
- Antenna diodes at the partitions' edges were dropped from the top, since 1,668 of them crowded the
  rows under the partitions and global routing overflowed 4,068 global cells. The partition's abstract
  has no antenna areas, so these nets are not checked by the router.
- The top's outline is 1.71:1 against the plan's 2:1, since its own logic is about four times the
  estimate.
- The partition's Liberty views carry no OCV derate, since `write_timing_model` leaves the 5% derates
  out of its arcs. Read back on `rx-eco-3`, the top on these views meets the flat figures within 0.1 ns
  except at slow setup: the reset recovery into the partitions reads -0.050 ns on the views and
  -0.270 ns flat, and a scan path 26.25 ns against 25.92 ns (`make handoff-readback`).
- SR-5 of the second review and the testbench's listed weaknesses (`doc/verification.rst`).

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off; only SIGNOFF PASS signs
the design off), OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), and the IHP SG13G2 PDK (`PDK_ROOT`).

The test command, which `.ci/run` calls, is:

    make ci

It runs the model self-test, `signoff run --only lock,design,bench,mutants` at both levels with coverage,
the partition through global placement with the placement, floorplan and scan chain checks, and
`signoff run --early` at both levels, and closes with a line `ci: N passed, N failed`. A clean clone of
`b956ad1`, with an empty `HOME`, passed 8 of 8 steps in 19 minutes 49 seconds with 4 flow and 3 sign-off
threads (`CI_FLOW_CORES`, `CI_SIGNOFF_CORES`) beside a detailed route and the flat timing check.

`make signoff` rebuilds both levels from a clean checkout to GDS, with an ECO round at each level, runs
`signoff` at both levels, and then writes the hand-off views under `build/handoff`, since their SPEF per
corner is sign-off's own. It takes hours. The project's own checks are named in `SIGNOFF_CHECKS` (for
example `SIGNOFF_CHECKS="own-checks clock-trees gray-buses flat-timing ir-current scan-sim-ctx
scan-sim-rx"`). `make handoff-views` writes the views again from the routed databases, and `make
handoff-readback` times the top on the partition's views and compares the result with `make
flat-timing`. Other targets: `make help`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the top (`top/`), the partition (`ctx/`) and the wrappers (`lib/`) |
| `tb/`, `tests/` | testbench, case generator and generated cases, fault inputs of the own checks |
| `model/` | reference model and its self-test |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow per level, driven by `Makefile` and `flow/flow.mk` |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan, interface, review, verification and integration notes |
| `runs/` | table of runs, sign-off figures and records of the runs that decided something |
| `scripts/` | CI and sign-off drivers, own checks, picture scripts |
