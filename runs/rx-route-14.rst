R13 and R14: the RTL of ec055e8 and 817b32b at both levels (ctx-route-13, ctx-route-14, rx-route-14)
=====================================================================================================

R13 and R14 build both levels of the RTL with the deskew flush at every break (``ec055e8``) and the
add-back and slot load repairs (``817b32b``), from a clean clone into an empty build folder, running the
steps of ``make signoff`` one by one so that the top can take 12 flow threads while the partition's
sign-off runs beside it at 3 jobs. The partition's RTL and flow are the same in both runs, and it is
built at 8 threads each time.

R13: cut by a machine restart
-----------------------------

R13 started from ``817b32b``; its clone was moved to ``2c66854`` (bench parts and documents only) before
the partition's sign-off began.

===========================  =========  ==============================================================
step                         ends at    result
===========================  =========  ==============================================================
partition to GDS             07:16      ``817b32b``, 8 threads
partition ECO rounds         07:32      the round starts at +0.112 ns setup at slow and repairs hold
partition views              07:34      one session per corner
partition sign-off           about      ``2c66854``, 3 jobs, 52 minutes: **SIGNOFF PASS topaz_ctx**
                             08:30      (28 passed)
top synthesis to the tree    08:44      ``817b32b``, 12 threads; placement's resizing step 38 minutes;
                                        the tree step's report reads -4.45 ns (TNS -246.4 ns) against
                                        R12's -4.59 ns (TNS -388.5 ns)
top global route             cut        the machine restarted at about 08:55 and the build folder was
                                        lost with it
===========================  =========  ==============================================================

**SIGNOFF PASS topaz_ctx** (``ctx-route-13``, 28 passed): setup +0.116 ns at slow, hold +0.080 ns at
fast, 39,332 placed cells, 35,174 synthesized (26,998 logic), 59.20 mW on the workload at typical,
static IR drop 0.125% of VDD, line and branch coverage 99.377% and 97.997%, mutants 28 of 30 and 16 of
20 with the six survivors of ``runs/mutants.rst``, clocks pass, bench 40.09 s of simulation at 3 jobs
beside the top's placement (over 40 s on a loaded machine).

The top's earlier database: two ECO rounds on R12's routed top
--------------------------------------------------------------

Before R13, the two ECO rounds of ``make eco-rx`` (8 threads) ran on R12's routed top (``rx-route-12``,
the RTL before ``ec055e8``), to see where the rounds take the repaired RTL. The same restart cut this
run in the detailed route of round 2, so the figures below are the rounds' own reports, not sign-off's:

===============================  ==========================  =========================================
step                             setup at slow               hold
===============================  ==========================  =========================================
routed, before the rounds        -2.12 ns, 1199 endpoints    (sign-off of ``rx-route-12``)
round 1, after its repair        -1.304 ns, 954 endpoints
round 1, routed and extracted    -0.984 ns, 312 endpoints    -0.437 ns at fast
round 2, after the clock step    -0.447 ns, 240 endpoints
round 2, after its repair        -0.476 ns, 193 endpoints    +0.05 ns
===============================  ==========================  =========================================

The endpoints below 0 after round 2's repair are mostly ``replica_sub``'s class sums (``class_i_q``,
``class_q_q``), ``newest_index``'s at-or-after compare and the scheduler's ``taken_index`` and
``run_epoch``, the classes that R11's rounds left (``runs/rx-eco-14.rst``). Two rounds on this RTL are
therefore likely to end near -0.45 ns at about 200 endpoints before the last route, short of the
-0.301 ns at 63 endpoints of release 1.0 (``rx-eco-11``); no round 2 result after routing exists.

R14: both levels again from an empty build folder
-------------------------------------------------

R14 repeats R13 from a clean clone of ``1ebb327`` (the RTL of ``817b32b``, the bench parts of
``2c66854`` and the plan's wording since) on a machine that nothing else loaded, with the thread counts
of R13. Times are UTC from ``build/signoff/times.log``:

===========================  =========  ==============================================================
step                         ends at    result
===========================  =========  ==============================================================
start                        08:59
partition to GDS             09:33      8 threads, 34 minutes
partition ECO rounds         09:42      starts at +0.112 ns setup at slow, as in R13, and repairs
                                        the one hold endpoint below the margin at fast
partition views              09:43      one session per corner
partition sign-off           10:21      3 jobs, 38 minutes: **SIGNOFF PASS topaz_ctx**
top synthesis to placement   10:17      12 threads from 09:43, synthesis 09:44
top tree                     10:26      the tree step's report -4.45 ns (TNS -246.4 ns), as in R13
top global route             10:32      global route -1.04 ns (TNS -139.75 ns) against
                                        R12's -1.06 ns (TNS -356.6 ns)
top detailed route           11:29      three passes around antennas; the flow's report reads
                                        -0.92 ns (TNS -83.31 ns) against R12's -1.49 ns (TNS -202.6)
top ECO round 1              12:38      52 minutes to its routed database, then its report and GDS
top ECO round 2              13:14
top sign-off                 13:36      12 jobs, 21 minutes: **SIGNOFF OPEN topaz_rx**
===========================  =========  ==============================================================

**SIGNOFF PASS topaz_ctx** (``ctx-route-14``, 28 passed) with every figure of ``ctx-route-13``: setup
+0.116 ns at slow, hold +0.080 ns at fast (+0.449 ns at slow), 39,332 placed cells, 35,174 synthesized
(26,998 logic), 59.20 mW on the workload at typical, static IR drop 0.125% of VDD, clock skew 0.242 ns
and port skew 0.103 ns, coverage 99.377% of lines and 97.997% of branches, mutants 28 of 30 and 16 of 20
with the six survivors of ``runs/mutants.rst`` (15, 26, 92, 97, 100, 103), and 29.5 s of RTL
simulation. The routed partition's picture, ``doc/images/topaz_ctx_route.png``, is drawn from this
GDS. The same build and sign-off give the same figures at the same thread count, from RTL to the
sign-off's own reports::

    topaz_ctx: SIGNOFF PASS topaz_ctx: 28 passed; not applicable: lock, frozen, rebuilt, levels,
    faults, record (exit 0, 38 min)

At global route the top's worst path ran from ``u_replica_sub.order_slot`` to
``u_replica_sub.order_place[3]`` (-1.04 ns), and an SRAM data input of the sample buffer from
``u_sample_buf.held_data`` misses by 0.47 ns.

Top (rx-route-14)
-----------------

The two ECO rounds, each judged by the round's own slack report against its 0.05 ns margins at the
corners' capacitance factors:

===============================  ===========================  ========================================
step                             setup at slow                hold
===============================  ===========================  ========================================
routed, before the rounds        -1.172 ns, 994 endpoints     -0.401 ns at slow, -0.250 ns at fast
round 1, after its repair        -1.197 ns, 767 endpoints     +0.050 ns at fast
round 1, routed and extracted    -0.547 ns, 213 endpoints     -0.273 ns at fast, 42 endpoints
round 2, after the clock step    -0.276 ns, 213 endpoints
round 2, after its repair        -0.412 ns, 158 endpoints     +0.050 ns at fast
round 2, routed and extracted    -0.251 ns, 72 endpoints      -0.343 ns at slow (4), -0.245 ns at
                                                              fast (75 endpoints below the margin)
===============================  ===========================  ========================================

Sign-off on the result gave **SIGNOFF OPEN topaz_rx** (26 passed; open: slack, clocks,
electrical)::

    setup/func/slow: -0.25137 ns, u_replica_sub.g_queue[1].index_q[1] to u_replica_sub.reference_symbol[14];
                     34 of 23797 endpoints miss, by 2.364 ns in all
    hold/func/fast:  -0.14859 ns, u_scheduler.g_slice[2].data_q[24] to u_scheduler.g_slice[0].last_q/SCD;
                     2 of 23661 endpoints miss
    hold/shift/slow: -2.5238 ns, g_lane[3].u_lane_rx.flush_held to g_lane[3].u_lane_rx.u_flush_held_sync.stage1_q;
                     8 of 22573 endpoints miss (10 at fast, -1.156 ns)
    port_skew/func/slow/core_clk: 0.58624 ns (at most 0.5), u_replica_sub.g_accumulate[1].g_part[0].term[38]
                     at 4.417 ns against a mean of 3.831 ns; 4 of 82 port registers over
    capacitance/slow: u_sample_buf.g_sram[0].u_sram.u_macro/A_DOUT[42] 64.12 fF (at most 64)

Every setup miss is in ``replica_sub``: the reference symbols and their next symbols (15), the
generator index (4), the queue totals (7), slot positions, accumulator terms, the reference position,
the engine base and the end order. The setup figure is better than release 1.0's (-0.301 ns at 63
endpoints, ``rx-eco-11``), but hold, clocks and one SRAM output's capacitance are not met, where release
1.0 met them all:

- The shift-mode hold misses are the lane receivers' new clear and flush handshakes. In shift all five
  clock ports carry one test clock, so a lane-side register that feeds a synchronizer on the core tree
  becomes a path of one clock, with the core tree's insertion of about 5 ns against the lane trees'
  1 ns. The rounds time the func constraints, where the lane and core clocks are separate and these
  crossings get no hold repair, and their shift step covers only the scan outputs, so these 8 to 10
  endpoints stay as in R12 (-2.48 ns there).
- The two func hold misses at fast are scan inputs of the scheduler. Round 2's repair left hold at
  +0.050 ns at fast and its routed result read -0.245 ns; which endpoints the routing moved was not
  traced.
- The core port skew comes from four of 82 port registers, the latest ``replica_sub``'s accumulator
  term at 4.417 ns. The rounds' branch skew clocks late branches of ``replica_sub`` later to mend
  setup; whether it moved these registers was not traced.
- The SRAM output is 0.12 fF over its limit at slow, as R11's was on another bit.

Equivalence, crossings, the gate-level runs (24 of 24), mutants (28 of 30 and 18 of 20, survivors 10,
22, 94 and 97), DRC, LVS, antennas, the grid and IR (0.104%) pass. 69,247 placed cells, 50,139 logic
cells, 328.3 mW on the workload at typical, bench 31.4 s of simulation.

Own checks
----------

The project's own checks ran on R14's databases after the top's sign-off (``scripts/signoff.sh
--checks``, 4 threads each):

=====================  ======  ==================================================================
check                  result  figures
=====================  ======  ==================================================================
check-floorplan-rx     pass
check-floorplan-ctx    pass
scan-sim-rx            pass    16 chains, 5,194 shift cycles on the routed netlist
scan-sim-ctx           pass
gray-buses             pass    longest bit 0.526 ns (``lane2_read``) at slow
clock-trees            fail    core insertion over both levels 4.805 ns at slow (limit 5.1), core
                               skew over both levels 1.312 ns at slow and 0.845 ns at fast (limit
                               0.8); the lane trees at most 1.118 and 0.191 ns at slow
own-checks             pass    four-state reset 0 unknown; 6 cycles from aligned word to every
                               correlator; idle 30.680 mW, 9.2% of 334.219 mW (``doc/power.rst``)
ir-current             pass    top 0.18% VDD and 0.67% VSS, over both levels 0.08% and 0.11%,
                               Metal1 rails at most 0.405 mA/um
flat-timing            fail    func setup -0.251 ns at slow, TNS -8.971 ns, -0.185 ns across the
                               partition boundary; hold as at the top's sign-off
=====================  ======  ==================================================================

Not run
-------

- A third ECO round, or a repair of the shift-mode hold misses, and sign-off after them.
- The hand-off views and their read-back.
