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
the four sample buffer SRAMs along the south edge and the column east of the row](doc/images/topaz_rx_route9.png)

The picture shows Metal2 to Metal5 of the routed top of run `rx-eco-5` (1.8:1 outline), partitions
included, drawn by `scripts/gds_picture.py` from its GDS. The routed partition alone is in
`doc/images/topaz_ctx_route.png`.

**Status: not signed off.** The partition `topaz_ctx` is signed off from a clean checkout: `make signoff`
on a clean clone of `be70a27` in an empty build folder rebuilt it bit for bit as `ctx-route-4` and gave
**SIGNOFF PASS topaz_ctx** with 29 checks passing and the lock check not applicable in a clone outside
the workspace (`ctx-route-5`; finish 22 minutes, ECO round 7, views 1 and sign-off 20 minutes at 8 flow
threads and 5 sign-off jobs). The top part of that run was stopped by hand once the partition's part
had finished, since it could not end within the session, so one `make signoff` of both levels has still
not run to its end. The top `topaz_rx` is routed on the 1.8:1 outline with this session's RTL and flow
(`rx-route-9`, `runs/rx-route-9.rst`) and one ECO round (`rx-eco-5`). A full `signoff run` on it
ended **SIGNOFF FAIL topaz_rx** with 25 checks passing: slack (setup -0.983 ns), clocks and electrical
open (`signoff/pending`), and `levels` and `record` failed. `levels` took the partition's report from an
older run beside it, whose RTL predates `9fea753`, and `record` compares with `runs/signoff.csv`, which
still holds `rx-route-7`'s figures. A second run into `build/signoff`, beside the partition's report of
`ctx-route-5`, with `--record`, reported LVS unable to judge the partition (its report does not cover the
partition GDS of that build) and had not ended when this README was written, so `runs/signoff.csv` is
not renewed.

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

The flow changed this session as well (`runs/rx-route-8.rst`). Global route holds back a tenth of Metal3
and 9% of Metal5, and its antenna repair may leave overflow to the detailed router. The tree step gives a
clock gate whose loads lie over 100 um away a drive buffer beside it. The top's hold margin in the flow
is 0.05 ns, and its scan chains visit each clock net's flip-flops together: on the old placement the
tree step's hold buffers fell from 8,783 to 1,777, and the band's west end, which they had filled to 98%,
no longer stalls detailed routing. The ECO round now splits clock buffers over fanout 8 or over 0.2 ns
of clock slew at slow, upsizes drivers over their capacitance limit, makes these clock edits before its
timing repairs, and does not stack a second round on a database it has already repaired.

## Targets and results

Each figure names the run and, where it matters, the commit that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stream throughput (`bench_stream_msps`) | at least 499.0 MS/s | 499.25 MS/s | testbench `workload`, `rx-eco-5` sign-off (goals) |
| Testbench runs | all pass, under 40 s together | 12 of 12 pass at both levels; the runs' own time (`rtl_simulation_s`) is 20.2 to 24.2 s at the top and 20.3 to 26.6 s in the partition's run, while the bench check with its build took 45 to 63 s and 33 to 69 s with the machine's load | `signoff run --only lock,design,bench,coverage,mutants`, `doc/verification.rst` |
| Gate-level runs | all pass | top: 24 of 24 on its synthesized and routed netlists (`rx-eco-5`); partition: 24 of 24 (`ctx-route-5`) | sign-off runs |
| Coverage, lines and branches | 90% | partition 99.36% and 97.96%; top 99.58% and 98.36% | `func-rx2`, `ctx-func-after` (`runs/mutants.rst`) |
| Mutants, partition | 85% and 70% | 28 of 30 (93.3%), 16 of 20 (80%); the six survivors change nothing the ports can show | `ctx-func-after`, `runs/mutants.rst` (judgement threshold round) |
| Mutants, top | 85% and 70% | 27 of 30 (90.0%), 18 of 20 (90%) on the RTL of `9fea753`; survivors 9, 10, 22, 94 and 97 change nothing the ports can show (9 was proved so on the same partition RTL before, and its proof now stops at the check's CPU limit) | `func-rx2`, `runs/mutants.rst` (replica path round) |
| Setup at the slow corner, partition | 0 ns | +0.136 ns after one ECO round | `ctx-route-5` sign-off (SIGNOFF PASS, `make signoff` on a clean clone of `be70a27`) |
| Hold at slow, typical and fast, partition | 0 ns | +0.018 ns at fast | `ctx-route-5` sign-off |
| Setup at the slow corner, top | 0 ns; placement judged against the tree within 0.1 ns of 0 | -0.983 ns at 927 endpoints after one ECO round, met at typical and fast (open); placed -0.525 ns judged against the tree (open) | `rx-eco-5` sign-off, `rx-place-14` |
| Placement predicts global route | judged placed WNS within about 0.1 ns of global route | judged -0.525 ns at placement against -0.578 ns after the tree step and -1.25 ns in the flow's report after routing (open) | `rx-place-14`, `rx-route-9` |
| Hold, top | 0 ns | met at every corner after the ECO round | `rx-eco-5` sign-off |
| Slew, capacitance and fanout, top | within Liberty's limits | fanout met (the clock root buffers at 16 are twinned); 7 repair buffers over the capacitance limit at slow (343.1 fF against 300), one SRAM output at 68.85 fF against 64 at typical, 3 pins at 2.518 ns of slew against 2.507 (open) | `rx-eco-5` sign-off |
| Partition utilization | 53% | 53.1% of rows | `ctx-outline-4`, floorplan check |
| Top utilization | 50% | 50.8% of rows after placement on the 1.8:1 outline (54.4% on the 1.71:1 outline with this RTL) | `rx-outline-2`, floorplan check |
| Top aspect and area | 2:1 within 10%, die at most 7,740,000 um2 | 1.80:1, 3733.44 x 2071.44 um, 7,733,597 um2; `make check-floorplan-rx` passes; routed with no overflow and no violation | `rx-outline-2`, `rx-route-9` |
| Partition aspect and area | 1.5:1 within 10%, die at most 1,222,000 um2 | 1.59:1, 1,216,548 um2 | `make check-floorplan-ctx` |
| Channels between partitions | at most 40 um | 30.24 um | floorplan check |
| Partition size | about 35,000 synthesized cells at `NUM_CORR` = 32 (plan, Sizes; `cells` 34,000) | 35,133 cells, 27,023 logic cells | `ctx-route-4` sign-off |
| Top size | about 42,000 logic cells (`cells` 84,000) | 50,333 logic cells (buffers and ties aside) | `rx-eco-5` sign-off |
| Aligned word to correlator | at most 8 cycles | 6 cycles at all 128 correlators, both streams | `make check-stage-count` |
| Core insertion and skew | 5.1 ns, 0.8 ns | over both levels 5.019 and 1.548 ns at slow, 2.490 and 0.913 ns at fast (skew open) | `make clock-trees` on `rx-eco-5` |
| Lane insertion and skew | 2.7 ns, 0.5 ns | at most 1.296 and 0.168 ns at slow, 0.571 and 0.073 ns at fast | `make clock-trees` on `rx-eco-5` |
| Gray bus delay and spread | 6.0 ns, 1.0 ns | at most 0.524 ns (`lane1_write`, `lane3_read`) and 0.207 ns (`lane3_read`) at slow, every bus at slow and fast in `doc/gray_buses.rst` | `make gray-buses-table` on `rx-eco-5` |
| Idle power | at most 15% of full load | 8.3% in standard cells (27.047 of 324.223 mW; SRAMs 0.001 and 10.573 mW beside them) on the routed netlists with parasitics, clock trees and gate-level activity | `make power-idle POWER_STAGE=6_final` on `rx-eco-3`, `doc/power.rst` |
| Static IR drop, partition | 1.5% | sign-off 0.105%; own check 0.11% VDD and 0.08% VSS with the workload's activity | `ctx-route-4` sign-off, `runs/ctx-grid-1.rst` |
| Static IR drop, top and over both levels | 1.5% and 3.0% | sign-off 0.089% VDD and 0.118% VSS (`rx-eco-5`); own check over both levels 0.14% VDD and 0.12% VSS on `rx-eco-3`'s top | `rx-eco-5` sign-off, `runs/ctx-grid-1.rst` |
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
  self-checking testbench with every finding's run; RTL freeze at `bae900b` and the changes listed in
  `doc/plan.rst`.
- The partition: **SIGNOFF PASS** from `make signoff` on a clean clone of `be70a27` in an empty build
  folder (`ctx-route-5`), which rebuilt the database of `ctx-route-4` bit for bit.
- `doc/interface.rst` read as a verification engineer would, each rule with the run that covers it;
  `doc/integration.rst` gives what chip integration needs.
- The end restart (SR-5) with its review: R5-1, R5-3 and R5-7 to R5-9 have runs, and the items the ports
  cannot show say why (`doc/design_review.rst`). Mutants at the top 27 of 30 and 18 of 20, with a
  written reason for each survivor at both levels (`runs/mutants.rst`).
- Scan: every top chain starts and ends on a core-tree flip-flop with a lockup latch behind each lane
  segment, and shift times only the scan ports. The top's chains visit each clock net's flip-flops
  together, and with the flow's hold margin at 0.05 ns the hold cells' loads on scan data pins fell
  from 7,564 to 85.
- The partition's grid within the LEF's DC limits with the workload's activity, and antenna protection
  at the partition boundary (diodes inside, antenna areas in its LEF).
- The top on the 1.8:1 outline within the locked area, placed, routed with no overflow and no violation
  (`rx-route-9`), with `make check-floorplan-rx` passing and the check rejecting a 1.71:1 outline.
- Core insertion over both levels within 5.1 ns (5.019 ns at slow on `rx-eco-5`), and the clock root
  buffers at fanout 16, twinned in the ECO round.
- Hand-off views and idle and full-load power (`doc/power.rst`) on `rx-eco-3`, the Gray-bus table
  (`doc/gray_buses.rst`) on `rx-eco-5`; the project's own checks, each seen to fail once on a bad input.

Open:

- Top setup -0.983 ns at slow at 927 endpoints after one ECO round (`rx-eco-5`). The worst group is the
  class sums, whose logic alone is 5.0 to 5.3 ns: the `prepare` registers launch on a tree 0.84 ns deep
  below its root, 1.17 ns after the class registers capture, and the tree step's tuning saw no early
  branch to delay. Next come `generator_index`, the totals and the terms of `replica_sub`, and the
  scheduler's `run_epoch` and running-gate enables, which the RTL changes did not touch.
- Core skew over both levels 1.548 ns at slow and 0.913 ns at fast against 0.8 (`rx-eco-5`; 1.118 ns
  on `rx-route-7`). The func port skew (0.844 ns at slow against 0.5 at 4 of 82 port registers, worst
  `u_sample_buf.read_data_q[24]`) and 5 clock pins of the prepare tree at 229 ps of slew at typical are
  new on this database; their cause has not been traced.
- 7 repair buffers over the capacitance limit, one SRAM output at 68.85 fF against 64 and 3 pins
  marginally over the slew limit (`rx-eco-5`).
- `levels` and `record` of the top's sign-off failed on `rx-eco-5`: the partition's report must be one
  that covers the same RTL and partition GDS as the top's build, and `runs/signoff.csv` must be renewed
  with `--record` from a passing-shape run. A `make signoff` from one clean checkout provides both.
- One `make signoff` of both levels has not run to its end. The partition's part ran from a clean clone
  in 50 minutes; the top's flow took 104 minutes at 8 threads to GDS and its ECO round 26 minutes at 12,
  so with its sign-off (about 40 minutes) and the own checks the whole run needs about four hours.
- Flat timing, idle power, scan shift and the hand-off read-back were last run on `rx-eco-3`, not on
  `rx-eco-5` (the Gray buses and clock trees were).
- The partition's Liberty views carry no OCV derate, so the top on them reads the reset recovery into the
  partitions 0.22 ns optimistic at slow (`make handoff-readback`).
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
`a7b751c`, with an empty `HOME`, passed 8 of 8 steps in 13 minutes 24 seconds with 3 flow and 3 sign-off
threads (`CI_FLOW_CORES`, `CI_SIGNOFF_CORES`) on a machine busy with a sign-off run; later commits change
documents and run records only.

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
