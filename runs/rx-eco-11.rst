make signoff R5 to R8: both top ECO rounds with leaf skew, chain ends and local guides (rx-eco-11)
==================================================================================================

``make signoff SIGNOFF_FLOW_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1`` in the checkout and build folder
of ``runs/rx-route-10.rst``. R5 ran at ``1ec9aa9``: the partition's round and the top's two rounds
repeated from the routed databases, and both levels were signed off. R6 and R7 ran at later commits whose
flow and constraints equal ``1ec9aa9``'s: every flow step and both ECO rounds were found up to date, and
they repeated the sign-off runs, the own checks and the hand-off steps on the same databases. R8 ran only
``scripts/signoff.sh topaz_ctx topaz_rx`` (``SIGNOFF_JOBS=10``, ``SIGNOFF_RECORD=1``) at ``6aef31e``,
which changes nothing but the partition's simulation checks, and ``make power-idle`` and ``make
gray-buses-table`` again to name the run in their documents.

=====  ===========  =================================================================================
run    commit       outcome
=====  ===========  =================================================================================
R5     ``1ec9aa9``  **SIGNOFF PASS topaz_ctx** (28 passed); SIGNOFF FAIL topaz_rx, only on a stale
                    pending row for ``clocks``; own checks as below; stopped during the hand-off views
R6     ``30bcc81``  SIGNOFF FAIL topaz_ctx on ``gatesim``: with the new bench checks every run of seed 1
                    stopped on ``end_order_exact`` at 189 ns, so the top's sign-off did not run; stopped
R7     ``dabfc00``  **SIGNOFF PASS topaz_ctx** (28 passed); SIGNOFF FAIL topaz_rx on ``gatesim`` (the
                    partitions' RTL checks, which had no arming, fired during the bench's new reset
                    lead-in) and open on slack; own checks, hand-off views and read-back ran to the end
R8     ``6aef31e``  sign-off runs only, on the same databases: **SIGNOFF PASS topaz_ctx** (28 passed,
                    17 min), **SIGNOFF OPEN topaz_rx** (28 passed; open: slack; 18 min)
=====  ===========  =================================================================================

R6's failure came from the bench, not from the design. The bench held the core reset low from time 0,
and a reset synchronizer that started low in simulation gave no falling edge, so flip-flops behind a
closed clock gate kept their random start values, while ``replica_sub``'s checks were already armed.
Seed 1 had passed before only because its start values happened to agree (the new bench code shifted
them). ``dabfc00`` holds the core reset high for four cycles before asserting it and arms the checks of
``replica_sub`` and ``sample_buf`` on its falling edge. All 12 runs then passed at gate level with seeds
1 to 3 and ones, a copy with ``end_order`` inverted still stopped ``slot_release`` on the check, and
synthesis leaves the checks out. In the checkout the two RTL files kept their earlier dates, so ``make``
did not synthesize the top again; sign-off's equivalence check proves the netlists equal to this RTL.

R7 then failed the top's gate-level runs: there the partitions are simulated from RTL, and their checks
(``window_schedule``, ``cir_acc`` and three more) had no arming at all, so they fired on random state
while the core reset was high in the bench's first four cycles. ``6aef31e`` arms them on the same falling
edge. With it, all 12 runs passed with seeds 1 to 3 and ones on the top's synthesized and routed
netlists, and on the RTL bench. The five partition RTL files kept their earlier dates in the checkout
for R8 in the same way.

Read-back of the hand-off views (R7)
------------------------------------

The first read-back on one database. 14 of 16 figures lie within 0.1 ns of flat timing::

    FAIL: func setup at slow across the partition boundary: views 0.500 ns, flat 0.320 ns
    PASS: func hold at fast WNS: views 0.031 ns, flat -0.003 ns
    FAIL: shift setup at slow across the partition boundary: views 26.940 ns, flat 26.740 ns

The two misses are the partition's Liberty views without OCV derate. The fast hold WNS agrees within the
tolerance but not in sign: the flat miss lies inside the partitions, where a timing model does not look.

Top ECO rounds (R5)
-------------------

=========================  ==================================================================
step                       result
=========================  ==================================================================
partition round            same database as R4, views unchanged
top round 1                17 clock twins (5 nets over fanout 8, 12 with clock pins over
                           0.17 ns), 79 delay cells at 39 gated branches, 5 chain ends moved,
                           307 weak-driver buffers, 908 cells added and 234 resized; estimate
                           -0.395 ns at 151 below 0.05; after routing -0.748 ns at 373, hold
                           -0.079 ns at fast (as in R4)
top round 2                225 delay cells at 159 branches and leaf registers, 1 chain end
                           moved, 58 weak-driver buffers, 391 cells added and 101 resized;
                           estimate -0.075 ns at 43; 27 local nets given guides of their own,
                           routed with 0 violations and every net routed
after round 2              -0.301 ns at 150 below 0.05 at slow, hold +0.031 ns at fast, 0 clock
                           pins over 0.17 ns of slew
=========================  ==================================================================

The guides for nets inside one routing cell (``d729e4d``) let round 2 end: in R4 the same 27 nets were
left open and the round stopped (``runs/rx-eco-10.rst``).

Sign-off of the top
-------------------

=========================  ============================  ============================
figure                     rx-eco-9 (R3)                 rx-eco-11 (R5)
=========================  ============================  ============================
setup, func, slow          -0.479 ns at 153              -0.301 ns at 63, TNS -3.626 ns
hold, worst corner         +0.028 ns                     +0.031 ns (fast)
core port skew, slow       0.759 ns (limit 0.5)          0.464 ns
clock slew, typical        172.7 ps (limit 150)          130.0 ps
placed cells               69,682                        69,943
power, workload, typical   317.9 mW                      318.8 mW
static IR drop             0.119%                        0.124%
=========================  ============================  ============================

``clocks`` passes now. The chain-end step moved the four sample buffer tails that set the port skew
(``read_data_q[24]``, ``read_data_q[190]``, ``fifo_data[637]``, ``held_row[2]``) and one replica_sub
end to registers within 0.15 ns of the core mean, and the worst port register is now 0.464 ns early
(``u_replica_sub.g_slot[1].g_buffer[0].g_rotated[3].q_q[4]``). The twins at the 0.17 ns bound took the
``next_symbol`` leaf pins from 172.7 to under 130 ps at typical.

R5's top verdict was SIGNOFF FAIL, only because ``signoff/pending`` at ``1ec9aa9`` still held the row
for ``clocks``, under which nothing failed any more. ``30bcc81`` removes that row.

The worst setup paths at slow::

    -0.3015  u_reg_port.strong_threshold[1] -> u_scheduler.g_running_code[2].u_running_gate.u_cell/GATE
    -0.2689  u_reg_port.strong_threshold[1] -> u_scheduler.g_running_code[3].u_running_gate.u_cell/GATE
    -0.1804  u_replica_sub.g_slot[0] -> u_replica_sub.g_slot[0]
    -0.1724  u_replica_sub.generator_next_symbol[12] -> u_replica_sub.g_processor_slot[0]
    -0.1576  u_replica_sub.generator_next_symbol[12] -> u_replica_sub.g_processor_slot[1]

The first two are clock gate enables: the strength compare runs 6.0 ns from the threshold register to
the gate, whose clock pin sits 1.0 ns ahead of the launching register (2.88 against 3.84 ns after the
port). The round's branch skew picks a branch by the setup of its registers as captures and does not
read the gate's own enable check, so these two gates were not moved.

Own checks (R5, the same in R7)
-------------------------------

==================  ======================================================================
check               result
==================  ======================================================================
own-checks          pass
ir-current          pass
clock-trees         fail: core insertion over both levels 5.089 ns at slow (within 5.1,
                    was 5.108), skew 1.604 ns at slow and 0.935 ns at fast against 0.8;
                    within the partition 2.890 and 0.505 ns; lanes at most 1.295 and 0.121 ns
gray-buses          pass
flat-timing         fail: func setup -0.301 ns at slow, TNS -3.626 ns, as the level's
                    sign-off; hold -0.003 ns at fast in func and shift inside each partition
                    copy (as on rx-eco-9)
scan-sim-ctx/rx     pass
check-floorplan     pass at both levels
==================  ======================================================================

R5 was stopped during its hand-off views, after the own checks, since R6 repeats them on the same
databases.

The partition with corner capacitance (run B)
---------------------------------------------

A second checkout at ``f3b5a4d`` ran the partition's round with ``ECO_CORNER_CAP = slow:1.12
fast:0.88``: fast hold went from -0.007 ns at 9 endpoints to +0.054 ns in the round's own view (13
cells), and sign-off read **SIGNOFF PASS topaz_ctx** with setup +0.136 ns and hold +0.047 ns at fast
(``ctx-route-8``, against +0.018 ns on ``ctx-route-6``). Its Liberty views changed, so the top started
again from synthesis in that checkout (6 flow threads). The top came out the same: its first round
printed exactly R5's figures (-1.319 ns at 845 after the clock edits, -0.395 ns at 151 after repair), and
so did the estimate of its second round (-0.075 ns at 43). The run was stopped in that round's routing
to free the cores, so the flat hold with this partition was not measured. ``bb8f7c8`` takes the setting back out of the main line, so that
the release database and its commit agree.
