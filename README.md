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
from a report, a review or a failing test, and `doc/plan.rst` (RTL FREEZE) lists each with its reason.
Before this round there were three (`1d820b6`, `dc87c5f`, `0cd031a`). This round adds one batch, each
part with its reason:

- The class sums in `replica_sub` are formed in a carry-save tree and one adder per place instead of four
  adders in series, since all five worst paths of the routed top ran through them (-3.23 ns at slow on
  `rx-eco-3`). Their logic went from 6.95 to 5.31 ns at slow on the synthesized top, and a SAT proof shows
  the new sums equal to the old chain.
- Successor registers beside the generator and reference symbols, the tap sum registered before the
  rotation multiply, and a byte-wise word index in `deskew` take every other group of the synthesized top
  under 80% of the period (worst 5.19 ns of logic at slow, was 6.54 ns).
- In the partition the window schedule tests chip positions on bit fields of the window base, and the
  input compares each stream's index on its own, since `u_bank.line_q` missed setup by 0.027 ns after
  three ECO rounds (`runs/ctx-bank-1.rst`).
- SR-5 of the second review is fixed by an end restart: an end index written after the subtracted stream
  has passed it restarts the replay about seven symbols back with the end in force, and restarts each
  context on that stream that took a word at or after E - 8. The change had one independent reading from
  the specification alone (nine items, `doc/design_review.rst`), whose fixes are in. `slot_release`
  asserts the exact-stop first path and fails on the RTL before the fix; `carrier` and `slot_release`
  check, at an end of either slot, that a context whose CIR ended before E is not restarted.

Every change above keeps each port's cycle-level behaviour apart from the SR-5 fix, and the stage count
stays at 6 cycles.

The routed and signed-off figures of the top below are from `rx-eco-3` (RTL of `0cd031a`), the last top
read by a full `signoff run`; the RTL of this round has been placed but not yet routed at the top.

- The partition on this round's RTL, grid and input diodes (`ctx-route-3`, `runs/ctx-route-3.rst`, commit `0f876b6`, no ECO round yet): a full `signoff run` ends **SIGNOFF FAIL** with 27 checks passing (setup +0.142 ns at slow, gatesim 24 of 24, drc, lvs, antenna, ir, power 56.9 mW among them). It fails on hold (-0.007 ns at fast at two endpoints), on the slew of one SRAM write enable (0.681 ns against 0.595) and on `record`, whose figures were updated from this run afterwards. The partition's previous run (`ctx-route-2`, three ECO rounds) ended SIGNOFF OPEN on a 0.027 ns setup miss, which this RTL closes.

- The top (`rx-eco-3`, `runs/rx-eco-3.rst`, RTL of `0cd031a`): **SIGNOFF OPEN**, 27 checks pass (drc
  with the main rules, lvs, grid, ir 0.14%, gatesim 24 of 24, equivalence, RTL match, crossings, power
  318.0 mW, goals 499.25 MS/s and the record among them); slack, clocks, electrical and levels are open
  with their reasons in `signoff/pending`.
- The top on this round's RTL and flow: placed as `rx-place-10` (flow of `1e5d777`, the partition's old views) at -2.145 ns judged against the tree and -1.84 ns in the flow's report with ideal clocks; the worst paths are now the end restart's 33-bit compares in the scheduler (`rewind_before_q`), which were not timed before. Not routed.

## Targets and results

Each figure names the run and, where it matters, the commit that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stream throughput (`bench_stream_msps`) | at least 499.0 MS/s | 499.25 MS/s | testbench `workload`, CI run of `1e5d777` |
| Testbench runs | all pass, under 40 s together | 12 of 12 pass at both levels; the runs' own time (`rtl_simulation_s`) is 20.2 to 24.2 s at the top and 20.3 to 26.6 s in the partition's run, while the bench check with its build took 45 to 63 s and 33 to 69 s with the machine's load | `signoff run --only lock,design,bench,coverage,mutants`, `doc/verification.rst` |
| Gate-level runs | all pass | top: 24 of 24 on its synthesized and routed netlists (`rx-eco-3`); partition: 24 of 24 on this round's RTL (`ctx-route-3`) | sign-off runs |
| Coverage, lines and branches | 90% | partition 99.36% and 97.96%; top 99.58% and 98.43% | `rx-func-after`, `ctx-func-after` (`runs/mutants.rst`) |
| Mutants, partition | 85% and 70% | 28 of 30 (93.3%), 16 of 20 (80%); the six survivors change nothing the ports can show | `ctx-func-after`, `runs/mutants.rst` (judgement threshold round) |
| Mutants, top | 85% and 70% | 28 of 30 (93.3%), 18 of 20 (90%); `slot_release` now catches the judgement threshold fault (96), and the four survivors change nothing the ports can show | `rx-func-after`, `runs/mutants.rst` (judgement threshold round) |
| Setup at the slow corner, partition | 0 ns | +0.142 ns on this round's RTL without an ECO round (was -0.027 ns after three ECO rounds on `ctx-route-2`) | `ctx-route-3` sign-off |
| Hold at slow, typical and fast, partition | 0 ns | -0.007 ns at fast at two endpoints before the ECO round (open; +0.052 ns on `ctx-route-2`) | `ctx-route-3` sign-off |
| Setup at the slow corner, top | 0 ns; placement judged against the tree within 0.1 ns of 0 | routed -3.23 ns at 1,319 endpoints on `rx-eco-3` (RTL of `0cd031a`), met at typical and fast (open); this round's RTL placed at -2.145 ns judged against the tree (-1.84 ns with ideal clocks), worst at the end restart's scheduler compares (open) | `rx-eco-3` sign-off, `rx-place-10` |
| Placement predicts global route | judged placed WNS within about 0.1 ns of global route | judged -2.270 ns against -2.318 ns at global route on the rerun of `rx-place-9` (`rx-grt-6b`; TNS -489 against -1,002 ns, open) | `runs/rx-grt-6.rst` |
| Hold, top | 0 ns | func met at slow and typical, -0.017 ns at fast at three scan data pins; shift output hold of `scan_out[2]` -0.077 ns at fast (open; the chains now end on core-tree flip-flops, not yet routed) | `rx-eco-3` sign-off |
| Slew and capacitance, top | within Liberty's limits | slew met at every corner; 23 pins over the capacitance limit at slow (worst 657 fF against 600) and 4 at typical (open) | `rx-eco-3` sign-off |
| Partition utilization | 53% | 53.1% of rows | `ctx-outline-4`, floorplan check |
| Top utilization | 50% | 50.3% of rows after placement | `rx-place-9`, floorplan check |
| Top aspect and area | 2:1 within 10%, die at most 7,740,000 um2 | 1.71:1, 7,698,214 um2 (aspect open: a 2:1 outline at the locked area overflowed global routing by 271,526, `runs/rx-outline-1.rst`) | `make check-floorplan-rx` |
| Partition aspect and area | 1.5:1 within 10%, die at most 1,222,000 um2 | 1.59:1, 1,216,548 um2 | `make check-floorplan-ctx` |
| Channels between partitions | at most 40 um | 30.24 um | floorplan check |
| Partition size | about 35,000 synthesized cells at `NUM_CORR` = 32 (plan, Sizes; `cells` 34,000) | 35,007 cells, 26,881 logic cells on the RTL of `0cd031a` | `signoff run --only size` |
| Top size | about 42,000 logic cells (`cells` 84,000) | 41,792 on the RTL of `0cd031a`; 53,258 synthesized cells on this round's RTL (50,638 before) | `signoff run --only size`, synthesis of `da90137` |
| Aligned word to correlator | at most 8 cycles | 6 cycles at all 128 correlators, both streams | `make check-stage-count` |
| Core insertion and skew | 5.1 ns, 0.8 ns | over both levels 4.949 and 1.000 ns at slow (skew open), 2.336 and 0.491 ns at fast | `make clock-trees-rx` on `rx-eco-3` |
| Lane insertion and skew | 2.7 ns, 0.5 ns | at most 1.471 and 0.180 ns at slow | `make clock-trees-rx` on `rx-eco-3` |
| Gray bus delay and spread | 6.0 ns, 1.0 ns | at most 0.697 and 0.315 ns at slow (bus `lane2_read`), every bus at slow and fast in `doc/gray_buses.rst` | `make gray-buses-table` on `rx-eco-3` |
| Idle power | at most 15% of full load | 8.3% in standard cells (27.047 of 324.223 mW; SRAMs 0.001 and 10.573 mW beside them) on the routed netlists with parasitics, clock trees and gate-level activity | `make power-idle POWER_STAGE=6_final` on `rx-eco-3`, `doc/power.rst` |
| Static IR drop, partition | 1.5% | own check 0.11% VDD and 0.08% VSS with the workload's activity on the new grid; sign-off passes on `ctx-route-3` | `runs/ctx-grid-1.rst`, `ctx-route-3` sign-off |
| Static IR drop, top and over both levels | 1.5% and 3.0% | sign-off 0.14% VDD and 0.10% VSS (`rx-eco-3`); own check over both levels 0.14% VDD and 0.12% VSS with the partition's new grid on `rx-eco-3`'s top | `rx-eco-3` sign-off, `runs/ctx-grid-1.rst` |
| Grid current within the LEF's DC limits | within | partition Metal1 rails 0.175 mA/um (VDD) and 0.135 mA/um (VSS) against 1 mA/um with the workload's activity (1.445 and 1.692 on the old grid) | `runs/ctx-grid-1.rst` |
| Power, top with four partitions | none | 334.8 mW at typical on the workload (324.2 mW standard cells, 10.6 mW SRAMs) | `doc/power.rst` on `rx-eco-3` |
| Four-state reset | no unknown control output | 0 unknown at both levels | `make check-reset-4state` |
| Scan shift | every chain flushes | top 16 chains with core-tree heads and tails and a lockup latch behind each lane segment, 4,888 cycles on a placed top of this flow; 16 lane-only chains (4,892 cycles) on the routed netlist of `rx-eco-3`; partition 2 chains on its routed netlist | `make scan-sim-rx`, `make scan-sim-ctx` |
| Flat timing over both levels | 0 ns | func slow setup -3.540 ns (across a partition boundary -0.267 ns), hold +0.066 ns (boundary +0.190 ns); func fast setup +0.062 ns (boundary +2.292 ns), hold -0.056 ns (boundary +0.019 ns); shift slow setup +6.069 ns, hold +0.058 ns (boundary +0.190 ns); shift fast setup +7.027 ns, hold -0.089 ns (boundary +0.019 ns) (open) | `make flat-timing` on the sign-off netlists and parasitics of `rx-eco-3` and the partition, script of `dfb139a` |
| Hand-off views read back | within 0.1 ns of flat timing | 14 of 16 figures; at slow the reset recovery into the partitions reads -0.050 ns on the views and -0.270 ns flat, and a scan path 26.25 against 25.92 ns, since the partition's Liberty has no OCV (open) | `make handoff-readback` on `rx-eco-3` |

The idle power figure comes from a zero-delay simulation of the routed netlists, clock trees included,
read at typical with their extracted parasitics. The own IR check now reads the workload's activity from
that run by default; with the tool's default activity, about three times the workload's power, the new
partition grid still reads 1.047 and 1.379 mA/um on a few rail segments (`runs/ctx-grid-1.rst`).

## Closed and open

Closed:

- Specification, interface and review tables, reference model, full RTL of both levels and the
  self-checking testbench with every finding's run; RTL freeze at `bae900b` and the changes listed above.
- `doc/interface.rst` read as a verification engineer would: registers, report words, colliding
  requests, each reset alone and the first access after it, each rule with the run that covers it.
  `doc/integration.rst` gives what chip integration needs.
- Scan: flip-flops swapped before the grid and chains stitched by location. Every top chain now starts and
  ends on a core-tree flip-flop with a lockup latch behind each lane segment, and shift times only the scan
  ports, since the tester holds the functional inputs (`constraints/topaz_rx.shift.sdc`); the chain check
  rejects a chain without its latch (`make check-lockup-fault`).
- The partition from RTL to GDS on this round's RTL, grid and input diodes (`ctx-route-3`, setup met at sign-off; its ECO round for a 0.007 ns hold miss and one SRAM slew is next).
- The partition's grid: TopMetal1 straps every 25.2 um with narrow via stacks keep the Metal1 rails at
  0.175 mA/um with the workload's activity (1.445 on the old grid), and the own check's 40 times gap to
  sign-off is explained by the default activity (`runs/ctx-grid-1.rst`).
- Antenna protection at the partition boundary: a diode on every partition input inside the partition
  and antenna gate and diffusion areas on every pin of its LEF.
- The class-sum path of the top and every other path group over 80% of the period at synthesis.
- SR-5 by the end restart, with its review and two runs.
- The floorplan check holds the aspect, the die area goal and the top's pin sides, and rejects a 1.71:1
  outline (`make check-floorplan-rx-fault`).
- Placement judged against the tree it will get (`flow/topaz_rx/repair_placed.tcl`): on `rx-place-9`'s
  global placement it read -2.270 ns where global route gave -2.318 ns (`runs/rx-grt-6.rst`).
- Only the datapath and partition gates are fixed at the root; the other core_clk gates sit at their
  registers, since a root gate's early clock cost the scheduler's running gate about 1.5 ns.
- Hand-off views (`make handoff-views`): GDS, LEF with antenna areas, Liberty per corner and mode, netlists
  with and without supplies, SPEF per corner, stand-alone SDC per mode, with a read-back check.
- Idle and full-load power on the routed netlists (`doc/power.rst`, 8.3%) and the Gray-bus table
  (`doc/gray_buses.rst`).
- The project's own checks: four-state reset, stage count, idle power, scan shift, clock trees, Gray
  buses, flat timing, IR current, floorplan and chains, hand-off read-back, each seen to fail once on a
  bad input.

Open:

- The top has not been routed on this round's RTL and flow; `rx-place-10` placed it at -2.145 ns judged, with the end restart's new scheduler compares (`rewind_before_q`) now worst, so they need shortening before the tree.
- Routed top setup -3.23 ns at slow on `rx-eco-3`; the placement judged against the tree and this
  round's RTL are meant to close it. TNS still doubles from placement to global route because the tree
  step's buffers displace placed cells (`runs/rx-grt-6.rst`).
- Top aspect 1.71:1 against 2:1 within 10%: the 2:1 outline at the locked area overflowed global routing
  (`runs/rx-outline-1.rst`), and an outline near 1.8:1 is the next attempt. `make check-floorplan-rx`
  fails on it and on the east pins beside the SRAMs.
- Hold on `rx-eco-3`: func -0.017 ns at fast at three scan data pins and the `scan_out[2]` shift output
  hold (the new chains end on core-tree flip-flops); flat fast hold -0.056 ns (func) and -0.089 ns
  (shift) inside the top.
- Capacitance on `rx-eco-3`: 23 pins at slow on long band nets (`u_scheduler.ctl_excl_lag`), an output
  port buffer and an SRAM data output at typical.
- Clock tree: 44 clock pins at typical over the slew limit behind `replica_sub`'s gated leaf buffers, core
  skew 1.000 ns at slow against 0.8 with 33 branches late (`rx-eco-3`), and the partition latency that the
  top's tree tuning takes as a fixed figure (`tune_partition_ns`).
- Shift port skew 3.18 ns on `rx-eco-3` with lane-only chains; the new chains are estimated at 0.42 ns
  from `rx-eco-3`'s arrivals, not yet measured on a routed top.
- The partition's Liberty views carry no OCV derate, so the top on them reads the reset recovery into the
  partitions 0.22 ns optimistic at slow (`make handoff-readback`).
- R5-4, R5-5, R5-6 and part of R5-2 of the end restart's review have no run, because the ports cannot
  show or place them (`doc/design_review.rst`). Rules of `doc/interface.rst` that no run covers are
  listed in `doc/verification.rst`.
- The partition's `sts_busy` description and the register port's access timing differ between
  `doc/interface.rst` and the RTL (listed in `doc/verification.rst`).
- A slot whose owner's preamble ends before the load arrives gets no end index and stays loaded until a
  retire or a break (found by reading, no run).
- One clean `make signoff` from a single commit has not been run; the top's flow takes about five hours
  to route with its ECO round.
- The kit's extra DRC rules are left out at the top (`[decks] extra_rules = false`), as a release leaves
  them out over 10,000 cells.

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off; only SIGNOFF PASS signs
the design off), OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), and the IHP SG13G2 PDK (`PDK_ROOT`).

The test command, which `.ci/run` calls, is:

    make ci

It runs the model self-test, `signoff run --only lock,design,bench,mutants` at both levels with coverage,
the partition through global placement with the placement, floorplan and scan chain checks, and
`signoff run --early` at both levels, and closes with a line `ci: N passed, N failed`. A clean clone of
`c42c0bd`, with an empty `HOME`, passed 8 of 8 steps in 14 minutes 45 seconds with 6 flow and 4 sign-off
threads (`CI_FLOW_CORES`, `CI_SIGNOFF_CORES`); later commits change documents only.

`make signoff` rebuilds both levels from a clean checkout to GDS, with an ECO round at each level. The
partition's `signoff` run starts once its views are written and runs beside the top's flow; the top's
run follows its ECO round. The project's own checks come next (routed power, grid current and IR, clock
trees over both levels, Gray buses, flat timing, scan shift on the routed netlists, floorplan checks; the
list can be replaced with `SIGNOFF_CHECKS`), then the hand-off views under `build/handoff` (their SPEF per
corner is sign-off's own) and their read-back. Stage and check times go to `build/signoff/times.log`.
It takes hours; `SIGNOFF_FLOW_CORES` and `SIGNOFF_JOBS` pin the thread counts (6 each by default).
`make handoff-views` writes the views again from the routed databases, and `make handoff-readback` times
the top on the partition's views and compares the result with `make flat-timing`. Other targets: `make help`.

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
