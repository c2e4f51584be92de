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
the four sample buffer SRAMs along the south edge and the column east of the row](doc/images/topaz_rx_route17.png)

The picture shows Metal2 to Metal5 of the routed top of run `rx-route-17` (R17, 1.8:1 outline) after
its three ECO rounds and the skew trim, partitions included, drawn by `scripts/gds_picture.py` from its GDS. The routed partition alone, from the
GDS of `ctx-route-14` (R14), is in `doc/images/topaz_ctx_route.png`.

**Status: not signed off.** The latest runs are R16 and R17. R16 (`runs/rx-route-16.rst`) takes
R15's build folder (R14's build of the RTL with the repairs of `ec055e8` and `817b32b`,
`runs/rx-route-14.rst`, from an empty build folder at `1ebb327`) and writes the partition's timing views
again with the flow of `60921aa`: their setup and hold arcs now carry the 5% derates, and each view is
timed with sign-off's capacitance of its corner. The top's three ECO rounds then ran again on those
views. R17 (`runs/rx-route-17.rst`, `ced666c`) runs the new skew trim on R16's routed top, which took
one ECO skew cell off the register that set the core skew over both levels at slow. They gave **SIGNOFF
PASS topaz_ctx** (`ctx-route-16`, 28 passed: setup +0.116 ns at slow, hold +0.080 ns at fast, the
database of R15 byte for byte) and **SIGNOFF OPEN topaz_rx** (`rx-route-17`, 28 passed; open: slack,
with the figures of `rx-route-16`): setup -0.234 ns at slow at 26 endpoints (TNS -2.199 ns), 25 in
`replica_sub` and one in the scheduler, against release 1.0's -0.301 ns at 63, with hold (func
+0.050 ns at fast, shift +0.050 ns at fast), clocks (core port skew 0.346 ns against 0.5, clock pins at
most 119.9 ps at typical), slew, capacitance and fanout met. Equivalence, crossings, the gate-level
runs, mutants, DRC, LVS and IR pass. Flat timing over both levels reads the top's own setup misses and
nothing else: every path across the partition boundary is met in both modes at both corners
(+0.304 ns at slow in func), where R15 read -0.190 ns on a recovery check that its views hid. The
repairs of `777bb8f` to `817b32b` are listed in `doc/plan.rst` (RTL FREEZE), each with the bench part
that fails on the RTL before it. Release 1.0 (`rx-eco-11`, `runs/rx-eco-11.rst`, top SIGNOFF OPEN on
slack alone) was built from the RTL before these repairs and no longer matches the RTL of main. Figures
in this README come from the runs they name, and main is at the commit that adds R17's records.

R16 ran in a clean clone of `60921aa` on a copy of R15's build folder: the partition's ECO rounds and
views at 8 threads, its sign-off at 3 jobs beside the top's three ECO rounds at 12 threads (82 minutes
after the views), and the top's sign-off at 12 jobs, whose verdict came 1 h 46 min after the start.
R17 ran in a clean clone of `ced666c` on a copy of R16's build folder: the skew trim at 12 threads took
10 minutes with the flow's report and GDS, and the top's verdict came 26 minutes after the start.
R14's steps from an empty folder took 4 h 37 min to the top's verdict. The project's own checks, the
hand-off views and their read-back ran after each: the own checks pass except the core skew over both
levels and flat timing (the top's own setup), and the read-back gives 15 of 16 figures within tolerance
(open, below).

No ECO script or patch became unneeded with the repairs or with the derated views: the ECO rounds in
`flow/lib/eco.tcl` are part of the build and run on every routed top.

RTL freeze is declared at commit `bae900b`. Later RTL changes need a reason from a report, a review or
a failing test, and `doc/plan.rst` (RTL FREEZE) lists each with its commit and reason.

The top's ECO rounds (`flow/lib/eco.tcl`, `runs/rx-eco-6.rst` and later records) read the sign-off
corners' capacitance, clock gated branches whose captures miss setup later, buffer weak drivers of
long nets and SRAM outputs from 5% under their limit, and move chain ends toward their clock's mean
arrival; a lane chain's core head or tail trades places with a core flip-flop from inside another
chain. The top takes three rounds, each from the routed and extracted result of the one before; the
third moves no branch and repairs what the second's routing left. A skew trim follows
(`flow/lib/skew_trim.tcl`, `make eco-trim-rx`): an ECO skew cell right ahead of a core register within
0.1 ns of the latest at slow comes out where the registers it clocks keep their setup and hold margins
without it and lie on no port path. A round is keyed on the content of
its scripts, constraints and settings, and the top's also on the partition's Liberty views.

Before R16 and R17, R15's top (`runs/rx-route-15.rst`, the same rounds on views without the derates) read
SIGNOFF OPEN topaz_rx with setup -0.262 ns at 29 endpoints, and its flat timing -0.190 ns across the
partition boundary; R14's top after two rounds read SIGNOFF OPEN topaz_rx with setup -0.251 ns at 34
endpoints, and hold at two scan inputs and in shift, core port skew and one SRAM output open
(`runs/rx-route-14.rst`). R11 (`runs/rx-eco-14.rst`, `df73594`, RTL before the repairs) gave SIGNOFF PASS
topaz_ctx and SIGNOFF FAIL topaz_rx (setup -0.342 ns at 61 endpoints, hold -0.025 ns at one scan input,
one SRAM output 0.83 fF over its limit), with equivalence, the gate-level runs and clocks passing.

## Targets and results

Each figure names the run and, where it matters, the commit that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stream throughput (`bench_stream_msps`) | at least 499.0 MS/s | 499.25 MS/s | testbench `workload`, `ctx-route-14` sign-off (R14) |
| Testbench runs | all pass, under 40 s together | 12 of 12 pass at both levels; the runs' own time (`rtl_simulation_s`) is 33.2 s at the top and 32.2 s in the partition's run in CI of `1ebb327`, 21.5 s in the top's sign-off of R17, and 29.5 s in the partition's sign-off of R14 (40.1 s in R13's, beside the top's placement) | CI of `1ebb327`, `rx-route-17` and `ctx-route-14` sign-off, `doc/verification.rst` |
| Gate-level runs | all pass | top: 24 of 24 on its synthesized and routed netlists; partition: 24 of 24, each with seeds 1 to 3 and ones | R7 and R8 sign-off runs (`rx-eco-11`, `ctx-route-7`) |
| Coverage, lines and branches | 90% | partition 99.38% and 98.00%; top 99.60% and 98.50% | CI of `1ebb327`, `ctx-route-14` sign-off |
| Mutants, partition | 85% and 70% | 28 of 30 (93.3%), 16 of 20 (80%); the six survivors change nothing the ports can show | CI of `1ebb327`, `ctx-route-14` sign-off, `runs/mutants.rst` |
| Mutants, top | 85% and 70% | 28 of 30 (93.3%), 18 of 20 (90%); survivors 10, 22, 94 and 97 change nothing the ports can show. Two survivors of the lane buffer repair (7 and 26 in CI of `00ec578`) are caught by `deskew` since `1597c1e` | CI of `1ebb327` (`signoff run --only lock,design,bench,mutants`), `rx-route-17` sign-off, `runs/mutants.rst` |
| Setup at the slow corner, partition | 0 ns | +0.116 ns after its ECO rounds | `ctx-route-16` sign-off (R16; the same in `ctx-route-15`, `ctx-route-14` and `ctx-route-13`) |
| Hold at slow, typical and fast, partition | 0 ns | +0.080 ns at fast | `ctx-route-16` sign-off (R16) |
| Setup at the slow corner, top | 0 ns; placement judged against the tree within 0.1 ns of 0 | -0.234 ns at 26 endpoints (TNS -2.199 ns) after three ECO rounds on the derated partition views (R16) and the same after the skew trim (R17), met at typical and fast; R15 -0.262 ns at 29 (TNS -2.347 ns); R14 after two rounds -0.251 ns at 34 (TNS -2.364 ns); global route -1.04 ns (open). RTL before the repairs: -0.301 ns at 63 endpoints on the release database | `rx-route-17` sign-off (R17 at `ced666c`), `rx-route-16` (R16 at `60921aa`), `rx-route-15`, `rx-route-14`, `rx-grt-14`; `rx-eco-11` (R8) |
| Placement predicts global route | judged placed WNS within about 0.1 ns of global route | judged -0.525 ns at placement against -0.578 ns after the tree step and -1.25 ns in the flow's report after routing (open) | `rx-place-14`, `rx-route-9` |
| Hold, top | 0 ns | func +0.050 ns at fast, +0.099 ns at slow; shift +0.182 ns at slow and +0.050 ns at fast. Release database: met at every corner (+0.031 ns at fast) | `rx-route-17` sign-off (R17; the same in R16); `rx-eco-11` sign-off |
| Slew, capacitance and fanout, top | within Liberty's limits | met; the largest SRAM output 58.65 fF against 64 at slow; clock pins at most 119.9 ps at typical against 150; core port skew 0.346 ns against 0.5 at slow | `rx-route-17` sign-off (R17; the same in R16) |
| Partition utilization | 53% | 53.1% of rows | `ctx-outline-4`, floorplan check |
| Top utilization | 50% | 50.8% of rows after placement on the 1.8:1 outline (54.4% on the 1.71:1 outline with this RTL) | `rx-outline-2`, floorplan check |
| Top aspect and area | 2:1 within 10%, die at most 7,740,000 um2 | 1.80:1, 3733.44 x 2071.44 um, 7,733,597 um2; `make check-floorplan-rx` passes; routed with no overflow and no violation | `rx-outline-2`, `rx-route-9` |
| Partition aspect and area | 1.5:1 within 10%, die at most 1,222,000 um2 | 1.59:1, 1,216,548 um2 | `make check-floorplan-ctx` |
| Channels between partitions | at most 40 um | 30.24 um | floorplan check |
| Partition size | about 35,000 synthesized cells at `NUM_CORR` = 32 (plan, Sizes; `cells` 34,000) | 35,174 cells, 26,998 logic cells, 39,332 placed | `ctx-route-14` sign-off |
| Top size | about 42,000 logic cells (`cells` 84,000) | 50,139 logic cells (buffers and ties aside), 69,284 placed cells | `rx-route-17` sign-off |
| Aligned word to correlator | at most 8 cycles | 6 cycles at all 128 correlators, both streams | `make check-stage-count` on R17 |
| Core insertion and skew | 5.1 ns, 0.8 ns | over both levels 4.826 and 1.324 ns at slow, 2.564 and 0.924 ns at fast (insertion met, skew open at both corners; R16 before the skew trim 4.877 and 1.373 ns at slow, R15 1.366 and 0.864 ns); within the partition 2.817 and 0.245 ns at slow; release database: 5.089 and 1.604 ns at slow | `make clock-trees` on `rx-route-17` (R17), `rx-route-16` (R16), `rx-route-15` (R15) and `rx-eco-11` (R5 and R7) |
| Lane insertion and skew | 2.7 ns, 0.5 ns | at most 1.167 and 0.191 ns at slow, 0.516 and 0.084 ns at fast | `make clock-trees` on `rx-route-17` (R17) |
| Gray bus delay and spread | 6.0 ns, 1.0 ns | at most 0.526 ns (`lane2_read`) at slow on `rx-route-17`, every bus passing at slow and fast; the table in `doc/gray_buses.rst` is from `rx-eco-11` | `make gray-buses` on `rx-route-17` (R17), `make gray-buses-table` on `rx-eco-11` (R7) |
| Idle power | at most 15% of full load | 9.2% in standard cells (30.676 of 334.207 mW; SRAMs 0.001 and 10.504 mW beside them, 344.711 mW in all at full load) on the routed netlists with parasitics, clock trees and gate-level activity | `make power-idle POWER_STAGE=6_final` on `rx-route-17` (R17), `doc/power.rst` |
| Static IR drop, partition | 1.5% | sign-off 0.125% (`ctx-route-14`); own check 0.07% VDD and 0.09% VSS with the workload's activity | `ctx-route-14`, `make ir-current` on R17 |
| Static IR drop, top and over both levels | 1.5% and 3.0% | sign-off 0.103% (`rx-route-17`); own check with the workload's activity: top 0.18% VDD and 0.67% VSS, over both levels 0.08% VDD and 0.11% VSS | `rx-route-17` sign-off, `make ir-current` on R17 |
| Grid current within the LEF's DC limits | within | partition Metal1 rails 0.133 mA/um (VDD) and 0.167 mA/um (VSS), top Metal1 rails 0.282 and 0.403 mA/um, against 1 mA/um with the workload's activity, every via within its limit | `make ir-current` on R17, `runs/ctx-grid-1.rst` |
| Power, top with four partitions | none | 328.3 mW at typical on the workload (sign-off `power`) | `rx-route-17` sign-off, `doc/power.rst` |
| Four-state reset | no unknown control output | 0 unknown at both levels | `make check-reset-4state` on R17 |
| Scan shift | every chain flushes | top 16 chains in 5,194 shift cycles on the routed netlist of `rx-route-17`; partition 2 chains on its routed netlist | `make scan-sim-rx`, `make scan-sim-ctx` on R17 |
| Flat timing over both levels | 0 ns | func slow setup -0.234 ns, TNS -2.199 ns (the top's own misses), hold +0.099 ns; func fast setup +2.504 ns, hold +0.039 ns; shift slow setup +5.761 ns, hold +0.182 ns; shift fast setup +6.886 ns, hold +0.050 ns; every path across the partition boundary met (setup +0.304 ns at slow in func, hold at least +0.150 ns) (setup open) | `make flat-timing` on `rx-route-17`'s sign-off netlists (R17; the same on R16) |
| Hand-off views read back | within 0.1 ns of flat timing | 15 of 16 figures on `rx-route-17` (and on `rx-route-16`); the shift setup across the partition boundary at slow reads 26.53 ns on the views against 26.29 ns flat, since the shift input budget counts from a mean arrival that the two sessions take over different registers (open) | `make handoff-readback` on R17 and R16 |

The idle power figure comes from a zero-delay simulation of the routed netlists, clock trees included,
read at typical with their extracted parasitics. The own IR check now reads the workload's activity from
that run by default; with the tool's default activity, about three times the workload's power, the new
partition grid still reads 1.047 and 1.379 mA/um on a few rail segments (`runs/ctx-grid-1.rst`).

## Closed and open

Closed:

- Specification, interface and review tables, reference model, full RTL of both levels and the
  self-checking testbench with every finding's run; RTL freeze at `bae900b` and the changes listed in
  `doc/plan.rst`.
- The partition: **SIGNOFF PASS** on the RTL of `817b32b` from an empty build folder (`ctx-route-14`
  of R14 at `1ebb327`, and `ctx-route-13` of R13 at `2c66854` with the same figures,
  `runs/rx-route-14.rst`; `ctx-route-15` at `c05a9cd` and `ctx-route-16` at `60921aa` after its ECO
  rounds ran again, `runs/rx-route-15.rst`, `runs/rx-route-16.rst`), as in R1 to R12 on the RTL before.
- Timing across the partition boundary: the partition's views carry the 5% derates in their setup and
  hold arcs (`flow/lib/derated_model.tcl`, whose search without derates must give the model's own arcs,
  and which `make derated-model-fault` shows rejecting a shifted arc) and are timed with sign-off's
  capacitance of their corner, so the top's ECO rounds and sign-off see the boundary paths that flat
  timing sees. On R16 and R17 flat timing meets every path across the boundary in both modes at both corners
  (+0.304 ns at slow in func, against -0.190 ns on R15), with the top's own misses as its only failures
  (`runs/rx-route-16.rst`, `runs/rx-route-17.rst`).
- The top's hold, clocks and electrical limits on the repaired RTL (`rx-route-17`, `rx-route-16` and `rx-route-15`,
  three ECO rounds):
  func and shift hold met at every corner (the shift constraints cut hold on the lane receivers' reset
  request and flush hold synchronizers as on the other lane-to-core crossings, with the scan shift run
  standing for that false path), core port skew 0.346 ns after the heads of chains 0 to 3 traded
  places with slot registers near the clock's mean, and every SRAM output under 60.8 fF in the rounds
  (58.65 fF at sign-off).
- Six faults found at the ports are repaired, each with a bench part that fails on the RTL before the
  repair and passes after it: a lane reset pulse between two core edges (the core now sees every lane
  reset through a clear handshake), realignment after a lane reset, core reset or `INDEX` write at
  6 lane cycles of skew (every lane is flushed when a held marker is dropped), the epoch of a report
  that waits in the top across a new start, a first track window whose I part is exactly zero, a slot
  loaded after its owner's preamble has ended, and a code write near a scheduler start (same-code
  record). The parts are in `idle`, `valid_gap` and `deskew`, since sign-off allows twelve runs
  (`doc/verification.rst`, `doc/plan.rst` RTL FREEZE).
- Three more faults are repaired in `ec055e8` and `817b32b`: an overflow of the early lane's buffer
  after a short reset of a late lane at 6 lane cycles of skew (every lane is flushed at every break), a
  track window that a slot load met without the add-back and that ended the preamble early (the
  add-back follows the ownership as each dump is derotated), and a slot left loaded without fields or
  E by a load that met an end restart of its context (the load is taken).
- The interface states what the RTL does after those repairs: a lane reset's break empties every
  lane's buffer, so what any lane writes until 14 lane cycles after the assertion is dropped (the bound
  of the flush handshake), and an end restart pulse in the cycle a context queues its detection leaves
  that context in track, or, once its preamble has ended, in the sweep that the end started.
- The crossing entry of the lane pointers names bit 4 of each binary pointer, the bit that synthesis
  shares with the Gray pointer, and no longer the binary pointers whole (`runs/rx-cdc-1.rst`).
- The interface and the plan state the lane skew as time, the report link's gaps and take point, what
  a context does while its reports wait, slot fields 16, 17 and 19 as written, and the carrier loop's
  phase update.
- One `make signoff` of both levels ran through both sign-off runs in one checkout (R1, R3, R5; R8 for the sign-off runs alone);
  the top's `levels` check reads the partition's report of the same build. R9 ran every stage, both
  sign-off runs, the own checks and the hand-off steps from an empty build folder at one commit
  (`6c0025d`) in 4 h 45 min; its top failed equivalence through a fault of the ECO's chain-end step
  (fixed in `e28bf0c`). R11 ran again from an empty build folder; its top passes equivalence, the
  gate-level runs, clocks and output hold, and fails as listed under open.
- The top's clocks on the release database (`rx-eco-11`): core port skew 0.464 ns against 0.5 after
  the chain ends were moved toward their clock's mean, clock pins at most 130 ps at typical after the
  slew twins. Top hold at every corner and the slew, capacitance and fanout limits. Core insertion over
  both levels 5.089 ns, within 5.1 (4.826 ns on `rx-route-17`).
- `doc/interface.rst` read as a verification engineer would, each rule with the run that covers it, and
  the register port's access timing and the partition's busy conditions as the RTL has them;
  `doc/integration.rst` gives what chip integration needs.
- Bench checks for unlisted register bits, `COMMAND` code 0, the stream bit of an idle context,
  `BREAKS` saturation, the epoch wrap, `INDEX` while unaligned, a lane reset held past the core reset and
  an access cut by a core reset, each seen to fail once on a faulted copy (`doc/verification.rst`). The
  bench gives the core reset a falling edge, so gate-level runs start from a reset state with every seed.
- The end restart (SR-5) with its review: R5-1, R5-3 and R5-7 to R5-9 have runs, and the items the ports
  cannot show say why (`doc/design_review.rst`). Mutants at the top 28 of 30 and 18 of 20 (CI of
  `6c8af05`), with a written reason for each survivor at both levels (`runs/mutants.rst`).
- Scan: every top chain starts and ends on a core-tree flip-flop with a lockup latch behind each lane
  segment, and shift times only the scan ports; the chains visit each clock net's flip-flops together.
- The grids of both levels within the LEF's DC limits with the workload's activity, and antenna
  protection at the partition boundary (diodes inside, antenna areas in its LEF).
- The top on the 1.8:1 outline within the locked area, routed with no overflow and no violation, with
  `make check-floorplan-rx` passing and the check rejecting a 1.71:1 outline.
- Idle power 9.6% of full load on `rx-eco-11` (`doc/power.rst`), the Gray-bus table on `rx-eco-11`
  (`doc/gray_buses.rst`); the project's own checks, each seen to fail once on a bad input.

Open:

- The top of R17 (`rx-route-17`, after its three ECO rounds and the skew trim; R16 the same) is not signed off: setup at slow is
  -0.234 ns at 26 endpoints, 25 in `replica_sub` (reference and generator symbols, generator index,
  queue totals and an accumulator term) and one in the scheduler (`pair_data`), better than release
  1.0's -0.301 ns at 63 and short of 0. Meeting it needs shorter logic in `replica_sub`, an RTL change
  with its reason from these reports, and a new layout. Flat timing reads the same figures
  (`runs/rx-route-16.rst`, `runs/rx-route-17.rst`).
- The bench's own time is 33.2 s at the top in CI of `1ebb327` but 40.1 s in R13's partition sign-off
  beside the top's placement (44.7 s in R12's), over the 40 s of the requirement on a loaded machine.
- Weaknesses of the repairs, found while testing them: at 6 lane cycles of skew a lane holds its marker
  for 7 of W's 8 cycles after a buffer restart, so the new `deskew` part that catches mutant 26 passes
  with one cycle to spare; lane resets of one lane less than about 6 lane cycles apart count as one
  break (stated in `doc/interface.rst`); a `CODE_NEG` write near a scheduler start has no run (the
  `CODE_POS` write has); and a preamble end in the very cycle of a slot load is handled but reached by
  no run.
- On the RTL before the repairs, R11's top missed hold by 0.025 ns at fast at one scan input (`u_replica_sub.g_queue[0].total_q_q[29]`)
  after its rounds, and one SRAM output (`u_sample_buf.g_sram[1]` `A_DOUT[29]`) by 0.83 fF of 64; round 2
  saw the pin over its limit at its start but not at its repair step. R11's `check-reset-4state` could not
  compile the top (Icarus rejects a use ahead of its declaration in `sample_buf`), so its own checks
  stopped there; `9d6b2a7` fixes the order and the check passes on it. Run by hand after the build on
  R11's databases, idle power reads 9.2% of full load (29.836 of 323.996 mW) and grid current and IR
  pass (0.52% VSS drop in the top, 0.11% over both levels); within R11 they were not judged.
- Core skew over both levels 1.324 ns at slow and 0.924 ns at fast against 0.8 (`make clock-trees` on
  `rx-route-17`; 1.373 and 0.924 ns on `rx-route-16` before the skew trim, 1.366 and 0.864 ns on
  `rx-route-15`, 1.604 and 0.935 ns on `rx-eco-11`). The trim took one ECO skew cell off
  `u_replica_sub.g_accumulate[1].g_part[0].term[31]`; the latest register at both corners is now the
  scheduler's `g_slice[0].epoch_q[1]`, which no ECO cell clocks, and at fast it is 0.060 ns later than
  on R15 after the rounds ran again. The cause of the skew: replica_sub's deep gated trees and the
  scheduler's slices against the partitions' earliest registers, and the ECO delays late registers on
  purpose to mend setup. A probe on `rx-eco-9` showed that balancing the late branches alone takes setup
  to -1.188 ns at 189 endpoints, so the skew limit needs shorter logic together with the balancing.
- Hand-off read-back on `rx-route-17` and `rx-route-16`: 15 of 16 figures within 0.1 ns of flat timing (13 on R15). The
  shift setup across the partition boundary at slow reads 26.53 ns on the views against 26.29 ns flat:
  the shift constraints count `scan_in[15]`'s input delay from the test clock's mean arrival over the
  registers a session sees, which flat timing takes with the partitions' registers and the top on the
  views without them, 0.2 ns apart.
- The partition's views take each setup and hold arc at ideal input and clock slews. Timed on them, the
  top reads a partition pin's setup at slow up to 0.081 ns above flat timing at the inputs (0.069 ns at
  the tightest, `u_ctx3/scan_in[1]`, +0.304 ns flat) and 0.133 ns at the outputs, and its hold up to
  0.145 ns above, the last two at pins with over 0.9 ns of slack (a probe on R16,
  `runs/rx-route-16.rst`). The ECO's setup margin is 0.05 ns.
- The skew trim ranks core registers by their late arrival at slow in a session with every corner and
  the derates loaded, while `make clock-trees` ranks them by the mean of early and late arrival at one
  corner; on R16 the check's latest register (`term[31]`) lay 0.009 ns behind the trim's latest, inside
  its 0.1 ns window, but a latest register further behind would be passed over.
- The keys of the ECO rounds and of the skew trim hash the session's command line, which holds the
  checkout's absolute path, so a build folder used from another checkout repeats the rounds (R16's
  partition rounds ran again for this reason and gave R15's database byte for byte).
- R5-4, R5-5, R5-6 and part of R5-2 of the end restart's review have no run, because the ports cannot show
  or place them. Rules of `doc/interface.rst` that no run covers are listed in `doc/verification.rst`.
- One new branch of `replica_sub` (the end threshold's wrap for an end index below 8) is never reached
  by the bench. Top mutant 9 is proved equivalent in some runs and stops at the check's CPU limit in
  others (proved in CI of `6aef31e`).
- The kit's extra DRC rules are left out at the top (`[decks] extra_rules = false`), as a release leaves
  them out over 10,000 cells.

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off; only SIGNOFF PASS signs
the design off), OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), and the IHP SG13G2 PDK (`PDK_ROOT`).

The test command, which `.ci/run` calls, is:

    make ci

It runs the model self-test, `signoff run --only lock,design,bench,mutants` at both levels with coverage,
the partition through global placement with the placement, floorplan and scan chain checks, the
derated timing model's check on a shifted arc (`make derated-model-fault`), and `signoff run --early` at
both levels, and closes with a line `ci: N passed, N failed`. A clean clone of `ced666c`, with an empty
`HOME`, passed 9 of 9 steps in 11 minutes 58 seconds with 6 flow and 3 sign-off threads
(`CI_FLOW_CORES`, `CI_SIGNOFF_CORES`, their defaults), beside R17's own checks and power run (`60921aa`
passed the same in 11 minutes 25 seconds); later commits change documents and run records only.

`make signoff` rebuilds both levels from a clean checkout to GDS, with two ECO rounds in the partition
and three in the top followed by the skew trim; the partition's timing views carry the derates in their setup and hold arcs and
sign-off's capacitance of their corner. The partition's `signoff` run starts once its views are written and runs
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
