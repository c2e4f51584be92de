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
the four sample buffer SRAMs along the south edge and the column east of the row](doc/images/topaz_rx_route10.png)

The picture shows Metal2 to Metal5 of the routed top of run `rx-eco-9` (1.8:1 outline), partitions
included, drawn by `scripts/gds_picture.py` from its GDS. The routed partition alone is in
`doc/images/topaz_ctx_route.png`.

**Status: release 1.0, not signed off.** Release 1.0 is the database of `rx-eco-9`, which `make signoff`
built at `97c2105`. Later commits (`b9349e1`, `d729e4d`) change the own flat-timing and read-back
checks (they now read the flow's Liberty, as sign-off does) and the top's ECO round (leaf-register skew,
chain ends by clock arrival, clock twins, insertion bound, guides for local nets); `make signoff` R4 at
`b9349e1` gave **SIGNOFF PASS topaz_ctx** again, but its top round 2 stopped on 27 unrouted local nets
(fixed in `d729e4d`, not yet rerun), so the top figures below are still those of `rx-eco-9`
(`runs/rx-eco-10.rst`). One `make signoff` of both levels ran through
both sign-off runs in one checkout and build folder (`runs/rx-route-10.rst`). It built both levels from
an empty build folder on a clean clone of `4da2bd8` (R1: the partition bit for bit `ctx-route-4`, the
routed top bit for bit `rx-route-9`); the same checkout, moved to `97c2105` (changes to the ECO rounds,
one check's input path and the pending list only), then redid the ECO rounds, both levels' sign-off and
the own checks (R3). The partition gave **SIGNOFF PASS topaz_ctx** again (28 passed; `ctx-route-6`). The
top after two ECO rounds (`rx-eco-9`) gave **SIGNOFF OPEN topaz_rx** (27 passed; open: slack and clocks): setup -0.479 ns at slow at 153 endpoints
(-0.983 ns at 927 on `rx-eco-5`), hold met at every corner, electrical met (the repair buffers and the
SRAM output are closed), and clocks open on the port skew of four scan chain tails (0.759 ns against
0.5) and 4 clock pins at 172.7 ps of slew at typical against 150; `levels` passes and `record` is
renewed from this run (`--record`). The run's stops and checkout moves are in the run record; its own
checks failed on the core clock tree and on flat timing (Targets below). Release 1.0 goes out
from this database with these misses listed: the design is not signed off, since the top is not.

RTL freeze is declared at commit `bae900b`. Later RTL changes need a reason from a report, a review or
a failing test, and `doc/plan.rst` (RTL FREEZE) lists each with its commit and reason. The last three
came from the routed top's worst paths, and each keeps the same value at every port in every cycle:

- `3e025fe`: the scheduler's end-restart bookkeeping compares the end indices themselves, keeps the
  records' clear off the index enables and compares each context's strength before the priority choice.
- `fb77601`: no decrement before the scheduler's gap compare, and the resync index of `replica_sub` is
  counted in `deskew` beside the word index. An assertion holds the two indices 5 apart at every resync
  and fails every bench run on two faulted copies.
- `9fea753`: `replica_sub`'s end restart compares registers only, the class runs are registered a
  stage early, `sample_buf` keeps the replay symbols beside the live symbol, and the fill start index
  is split with prefix-tree decrements. Logic alone at slow went from 6.55 to 4.30 ns on the end restart
  and from 6.24 to 5.23 ns on the generator symbol with `sample_buf`. Six assertions hold each early
  value equal to what it replaces, and each fired on a broken copy. The same commit declares a `deskew`
  signal ahead of its first use, which Icarus (and so `make check-stage-count`) had rejected since
  `fb77601`.

The ECO rounds changed at `38da18c` and `f544b01` (`runs/rx-eco-6.rst`). Sign-off times the slow
corner with 1.12 times the nominal wire capacitance and the fast one with 0.88 times it, while the round
had read the flow's nominal SPEF at every corner: `rx-eco-5` ended at -0.408 ns in its own view and
-0.983 ns at sign-off. The top's round now reads the SPEF with the capacitance unit scaled per corner,
and its own figure after routing equals sign-off's setup slack. It clocks gated branches whose captures
miss setup while their launches have room later, by delay cells at the gate's clock pin (replica_sub's
32 class branches first, with a hold floor at every corner), buffers weak drivers of long nets on failing
paths, reads the constraints and parasitics again after its clock edits so that the port budgets count
from the edited trees' mean, counts capacitance misses again after the design repair and buffers an
SRAM output over its limit. The top takes two rounds, the second from the routed and extracted result
of the first. A round is keyed on the content of its scripts, constraints and settings: `make` repeats
it from the routed database when the key changes, and after a round that stopped. Earlier flow changes
(global route reserves, tree-step gate drive, hold margin 0.05 ns, scan chains grouped by clock net) are
in `runs/rx-route-8.rst`.

## Targets and results

Each figure names the run and, where it matters, the commit that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stream throughput (`bench_stream_msps`) | at least 499.0 MS/s | 499.25 MS/s | testbench `workload`, `rx-eco-9` sign-off (goals) |
| Testbench runs | all pass, under 40 s together | 12 of 12 pass at both levels; the runs' own time (`rtl_simulation_s`) is 20.2 to 24.2 s at the top and 20.3 to 26.6 s in the partition's run, while the bench check with its build took 45 to 63 s and 33 to 69 s with the machine's load | `signoff run --only lock,design,bench,coverage,mutants`, `doc/verification.rst` |
| Gate-level runs | all pass | top: 24 of 24 on its synthesized and routed netlists (`rx-eco-9`); partition: 24 of 24 (`ctx-route-6`) | sign-off runs |
| Coverage, lines and branches | 90% | partition 99.36% and 97.96%; top 99.58% and 98.36% | `func-rx2`, `ctx-func-after` (`runs/mutants.rst`) |
| Mutants, partition | 85% and 70% | 28 of 30 (93.3%), 16 of 20 (80%); the six survivors change nothing the ports can show | `ctx-func-after`, `runs/mutants.rst` (judgement threshold round) |
| Mutants, top | 85% and 70% | 27 of 30 (90.0%), 18 of 20 (90%) on the RTL of `9fea753`; survivors 9, 10, 22, 94 and 97 change nothing the ports can show (9 was proved so on the same partition RTL before, and its proof now stops at the check's CPU limit) | `func-rx2`, `runs/mutants.rst` (replica path round) |
| Setup at the slow corner, partition | 0 ns | +0.136 ns after one ECO round | `ctx-route-6` sign-off (SIGNOFF PASS, `make signoff` R1 of `4da2bd8` and R3 of `97c2105`; database bit for bit `ctx-route-4`) |
| Hold at slow, typical and fast, partition | 0 ns | +0.018 ns at fast | `ctx-route-6` sign-off |
| Setup at the slow corner, top | 0 ns; placement judged against the tree within 0.1 ns of 0 | -0.479 ns at 153 endpoints after two ECO rounds, met at typical and fast (open; -0.983 ns at 927 on `rx-eco-5`); placed -0.525 ns judged against the tree (open) | `rx-eco-9` sign-off (`make signoff` R3 of `97c2105`), `rx-place-14` |
| Placement predicts global route | judged placed WNS within about 0.1 ns of global route | judged -0.525 ns at placement against -0.578 ns after the tree step and -1.25 ns in the flow's report after routing (open) | `rx-place-14`, `rx-route-9` |
| Hold, top | 0 ns | met at every corner after the ECO rounds | `rx-eco-9` sign-off |
| Slew, capacitance and fanout, top | within Liberty's limits | met at every corner (19 of 19 items) | `rx-eco-9` sign-off |
| Partition utilization | 53% | 53.1% of rows | `ctx-outline-4`, floorplan check |
| Top utilization | 50% | 50.8% of rows after placement on the 1.8:1 outline (54.4% on the 1.71:1 outline with this RTL) | `rx-outline-2`, floorplan check |
| Top aspect and area | 2:1 within 10%, die at most 7,740,000 um2 | 1.80:1, 3733.44 x 2071.44 um, 7,733,597 um2; `make check-floorplan-rx` passes; routed with no overflow and no violation | `rx-outline-2`, `rx-route-9` |
| Partition aspect and area | 1.5:1 within 10%, die at most 1,222,000 um2 | 1.59:1, 1,216,548 um2 | `make check-floorplan-ctx` |
| Channels between partitions | at most 40 um | 30.24 um | floorplan check |
| Partition size | about 35,000 synthesized cells at `NUM_CORR` = 32 (plan, Sizes; `cells` 34,000) | 35,133 cells, 27,023 logic cells | `ctx-route-4` sign-off |
| Top size | about 42,000 logic cells (`cells` 84,000) | 50,333 logic cells (buffers and ties aside), 69,682 placed cells | `rx-eco-9` sign-off |
| Aligned word to correlator | at most 8 cycles | 6 cycles at all 128 correlators, both streams | `make check-stage-count` |
| Core insertion and skew | 5.1 ns, 0.8 ns | over both levels 5.108 and 1.632 ns at slow, 2.563 and 0.981 ns at fast (both open at slow; the branch skew's delay cells add to the latest branches); within the partition 2.890 and 0.505 ns at slow | `make clock-trees` on `rx-eco-9` (in `make signoff` R3, and separately in its checkout) |
| Lane insertion and skew | 2.7 ns, 0.5 ns | at most 1.295 and 0.148 ns at slow, 0.570 and 0.073 ns at fast | `make clock-trees` on `rx-eco-9` |
| Gray bus delay and spread | 6.0 ns, 1.0 ns | at most 0.523 ns (`lane3_write`) and 0.201 ns (`lane3_read`) at slow, every bus at slow and fast in `doc/gray_buses.rst` | `make gray-buses-table` on `rx-eco-9` |
| Idle power | at most 15% of full load | 9.6% in standard cells (31.061 of 323.694 mW; SRAMs 0.001 and 10.504 mW beside them, 334.198 mW in all at full load) on the routed netlists with parasitics, clock trees and gate-level activity | `make power-idle POWER_STAGE=6_final` on `rx-eco-9`, `doc/power.rst` |
| Static IR drop, partition | 1.5% | sign-off 0.105% (`ctx-route-4`); own check 0.08% VDD and 0.06% VSS with the workload's activity | `ctx-route-6`, `make ir-current` in `make signoff` R3 |
| Static IR drop, top and over both levels | 1.5% and 3.0% | sign-off 0.119% (`rx-eco-9`); own check with the workload's activity: top 0.32% VDD and 0.21% VSS, over both levels 0.09% VDD and 0.08% VSS | `rx-eco-9` sign-off, `make ir-current` in `make signoff` R3 |
| Grid current within the LEF's DC limits | within | partition Metal1 rails 0.138 mA/um (VDD) and 0.134 mA/um (VSS) against 1 mA/um with the workload's activity, every via within its limit (1.445 and 1.692 on the old grid) | `make ir-current` in `make signoff` R3, `runs/ctx-grid-1.rst` |
| Power, top with four partitions | none | 317.9 mW at typical on the workload (sign-off `power`; clock 43.1, sequential 26.3, combinational 14.1, macros 234.4 mW) | `rx-eco-9` sign-off, `doc/power.rst` |
| Four-state reset | no unknown control output | 0 unknown at both levels | `make check-reset-4state` |
| Scan shift | every chain flushes | top 16 chains with core-tree heads and tails and a lockup latch behind each lane segment: 5,182 cycles on the routed netlist of `rx-eco-9`; partition 2 chains on its routed netlist | `make scan-sim-rx`, `make scan-sim-ctx` in `make signoff` R3 |
| Flat timing over both levels | 0 ns | func slow setup -0.479 ns, TNS -26.990 ns (as the level's sign-off; boundary +0.342 ns), hold +0.078 ns; func fast setup +2.536 ns, hold -0.003 ns inside each partition copy (boundary +0.152 ns); shift slow setup +6.357 ns, hold +0.111 ns; shift fast setup +7.077 ns, hold -0.003 ns (open) | `make flat-timing` on `rx-eco-9`'s sign-off netlists, in `make signoff` R4 at `b9349e1` (`runs/rx-eco-10.rst`) |
| Hand-off views read back | within 0.1 ns of flat timing | 14 of 16 figures on `rx-eco-3`; at slow the reset recovery into the partitions reads -0.050 ns on the views and -0.270 ns flat, and a scan path 26.25 against 25.92 ns, since the partition's Liberty has no OCV (open); not rerun on `rx-eco-9` before this landing | `make handoff-readback` on `rx-eco-3` |

The idle power figure comes from a zero-delay simulation of the routed netlists, clock trees included,
read at typical with their extracted parasitics. The own IR check now reads the workload's activity from
that run by default; with the tool's default activity, about three times the workload's power, the new
partition grid still reads 1.047 and 1.379 mA/um on a few rail segments (`runs/ctx-grid-1.rst`).

## Closed and open

Closed:

- Specification, interface and review tables, reference model, full RTL of both levels and the
  self-checking testbench with every finding's run; RTL freeze at `bae900b` and the changes listed in
  `doc/plan.rst`.
- The partition: **SIGNOFF PASS** from `make signoff`, from an empty build folder (R1 of `4da2bd8`) and
  again after the ECO rounds changed (R3 of `97c2105`), each time bit for bit the database of
  `ctx-route-4` (`runs/rx-route-10.rst`).
- One `make signoff` of both levels ran through both sign-off runs in one checkout (R1 and R3); the
  top's `levels` check reads the partition's report of the same build.
- Top hold at every corner and the top's slew, capacitance and fanout limits (`rx-eco-9`): the ECO
  rounds now read the corner capacitance that sign-off reads, and buffer the SRAM output.
- `doc/interface.rst` read as a verification engineer would, each rule with the run that covers it;
  `doc/integration.rst` gives what chip integration needs.
- The end restart (SR-5) with its review: R5-1, R5-3 and R5-7 to R5-9 have runs, and the items the ports
  cannot show say why (`doc/design_review.rst`). Mutants at the top 27 of 30 and 18 of 20, with a
  written reason for each survivor at both levels (`runs/mutants.rst`).
- Scan: every top chain starts and ends on a core-tree flip-flop with a lockup latch behind each lane
  segment, and shift times only the scan ports; the chains visit each clock net's flip-flops together.
- The partition's grid within the LEF's DC limits with the workload's activity, and antenna protection
  at the partition boundary (diodes inside, antenna areas in its LEF).
- The top on the 1.8:1 outline within the locked area, routed with no overflow and no violation, with
  `make check-floorplan-rx` passing and the check rejecting a 1.71:1 outline.
- Idle power 9.6% of full load on `rx-eco-9` (`doc/power.rst`), the Gray-bus table on `rx-eco-9`
  (`doc/gray_buses.rst`); the project's own checks, each seen to fail once on a bad input.

Open:

- Top setup -0.479 ns at slow at 153 endpoints after two ECO rounds (`rx-eco-9`; -0.983 ns at 927 on
  `rx-eco-5`). The worst groups are replica_sub's generator and reference symbols behind the queue
  index (-0.48 ns, 90 stages of logic, no single slow cell left), the queue totals behind `prepare_step`
  (-0.34 ns), the sample buffer's last and replay indices and the scheduler's running-gate enables
  (-0.22 ns). The ECO's branch skew and weak-driver buffers have taken what they can; the rest needs
  RTL or placement changes.
- Core insertion over both levels 5.108 ns at slow against 5.1 and skew 1.632 ns at slow and 0.981 ns at
  fast against 0.8 (`make clock-trees` on `rx-eco-9`): replica_sub's deep gated trees against the
  partitions' earliest registers, and the branch skew delays 40 gated branches in the first round and 7 in the second on purpose (insertion was
  5.019 ns on `rx-eco-5`, before it). The ECO does not yet bound the latest register's insertion.
- Func port skew 0.759 ns at slow against 0.5: the tails of four scan chains sit in sample_buf's read and
  row trees, 0.8 to 1.0 ns after the core mean; only a new stitch that picks chain ends by clock arrival,
  and a new placement, moves them. 4 clock pins of `deskew`'s `next_symbol` tree at 172.7 ps of slew at
  typical against 150.
- Flat timing over both levels: the earlier difference from the level came from the check reading the
  kit's later Liberty revision; on the flow's Liberty (`b9349e1`) flat setup equals the level's
  (-0.479 ns). Hold at fast reads -0.003 ns inside each partition copy (`u_derotator.read_sum_q`), where
  the partition alone reads +0.018 ns: launch and capture part at the partition's clock pin, whose drive
  in the top differs from the level's. The partition's round with corner capacitance mends it (+0.054
  ns in a test), but changes its views and so needs a run from the top's synthesis
  (`runs/rx-eco-10.rst`).
- The top's ECO round of `d729e4d` (leaf-register skew, chain ends moved toward the mean arrival,
  clock twins at a 0.17 ns slew bound, guides for local nets) has not run through `make signoff`: R4 at
  `b9349e1` stopped in its second round on 27 unrouted nets (estimate before routing -0.075 ns at 43
  endpoints below 0.05). The hand-off read-back of R4 compared round 1's views with `rx-eco-9`'s flat
  timing and has no figure of one database.
- `make signoff` R3 ran its own checks to their end (2 of 9 failed: `clock-trees` and `flat-timing`, as
  above); its hand-off views and their read-back had not ended when this landed, so the hand-off views
  of `rx-eco-9` are not checked here.
- The partition's Liberty views carry no OCV derate, so the top on them reads the reset recovery into the
  partitions 0.22 ns optimistic at slow (`make handoff-readback` on `rx-eco-3`).
- R5-4, R5-5, R5-6 and part of R5-2 of the end restart's review have no run, because the ports cannot show
  or place them. Rules of `doc/interface.rst` that no run covers are listed in `doc/verification.rst`.
- The partition's `sts_busy` description and the register port's access timing differ between
  `doc/interface.rst` and the RTL (listed in `doc/verification.rst`).
- A slot whose owner's preamble ends before the load arrives gets no end index and stays loaded until a
  retire or a break (found by reading, no run).
- One new branch of `replica_sub` (the end threshold's wrap for an end index below 8) is never reached
  by the bench, and top mutant 9 now survives because its equivalence proof stops at the check's CPU
  limit (it was proved equivalent on the same partition RTL before).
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
`313dcf4`, with an empty `HOME`, passed 8 of 8 steps in 12 minutes 53 seconds with 3 flow and 3 sign-off
threads (`CI_FLOW_CORES`, `CI_SIGNOFF_CORES`); later commits change this README only.

`make signoff` rebuilds both levels from a clean checkout to GDS, with ECO rounds at each level (one at
the partition, two at the top). The partition's `signoff` run starts once its views are written and runs
beside the top's flow; the top's run follows its ECO rounds. The project's own checks come next (routed
power, grid current and IR, clock trees over both levels, Gray buses, flat timing, scan shift on the
routed netlists, floorplan checks; the list can be replaced with `SIGNOFF_CHECKS`), then the hand-off
views under `build/handoff` (their SPEF per corner is sign-off's own) and their read-back. Stage and check
times go to `build/signoff/times.log`. It takes hours (about 4.5 at 8 flow threads from an empty build
folder, `runs/rx-route-10.rst`); `SIGNOFF_FLOW_CORES` and `SIGNOFF_JOBS` pin the thread counts (6 each by
default), and `SIGNOFF_RECORD=1` renews `runs/signoff.csv` from the run (`signoff run --record`).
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
