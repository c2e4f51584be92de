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

At global route the top's worst path runs from ``u_replica_sub.order_slot`` to
``u_replica_sub.order_place[3]`` (-1.04 ns), and an SRAM data input of the sample buffer from
``u_sample_buf.held_data`` misses by 0.47 ns.
