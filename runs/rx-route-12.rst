R12: the repaired RTL built from an empty folder (ctx-route-12, rx-route-12)
============================================================================

R12 built both levels of the RTL with the repairs of the lane buffers, the deskew search, the report
epoch, the same-code record, the first track window and the slot load after a preamble end, from a
clean clone into an empty build folder. It ran the steps of ``make signoff`` one by one, so that the
top could take 12 flow threads while the partition's sign-off ran beside it at 3 jobs:

===========================  =========  ==============================================================
step                         ends at    result
===========================  =========  ==============================================================
partition to GDS             23:35      ``9b53580``, 8 threads, 52 minutes on a machine loaded by
                                        bench runs beside it
partition ECO rounds         00:04      29 minutes
partition views              00:06      one session per corner
top synthesis to GDS         03:48      ``00ec578``, 12 threads: synthesis 00:07, placement 01:09,
                                        tree 01:22, global route 01:35 (-1.06 ns, TNS -356.6 ns),
                                        detailed route 03:37 in four passes around one antenna,
                                        routed -1.49 ns (TNS -202.6 ns) in the flow's report
partition sign-off           01:14      ``00ec578``: SIGNOFF FAIL, gate-level runs of seed 1 (below)
partition sign-off again     02:37      ``6c8af05``: **SIGNOFF PASS topaz_ctx**, 28 passed, 71 minutes
top ECO rounds               left out   stopped at their start, so that the run could land
top sign-off                 04:22      ``6c8af05``, 9 jobs, on the routed top before its rounds:
                                        SIGNOFF FAIL topaz_rx, 34 minutes
===========================  =========  ==============================================================

The partition RTL did not change after ``9b53580``, and the top RTL did not change after ``00ec578``
except for the arming of the lane receiver's simulation checks in ``6c8af05``, which synthesis removes.
The sign-off runs read the RTL and the bench of ``6c8af05``, and the top's equivalence check compares
its netlists with that RTL.

Partition (ctx-route-12)
------------------------

The first sign-off of the partition failed only its gate-level runs: every run of seed 1 stopped at
24 ns on ``occupancy_within_depth`` in the top's RTL lane receiver, which the partition's bench
simulates around the netlist::

    synth/test=idle: fails from seed1: %Error: lane_rx.sv:366: Assertion failed in
    topaz_tb.dut.g_lane[0].u_lane_rx.occupancy_within_depth

With seed 1 the core reset synchronizer starts low, which armed the checks before the bench asserts
``core_rst_n``, while the lane's write side, reset from the pins alone, still held random values. An
RTL bench built with ``--x-initial unique`` gave the same stop with seed 1 and none with seeds 2 and 3.
``6c8af05`` arms the lane receiver's checks on a core reset at the pin. With it all twelve runs pass
with seeds 1 to 3 on that build, and the second sign-off of the partition passed.

**SIGNOFF PASS topaz_ctx** (28 passed): setup +0.255 ns at slow, hold +0.051 ns at fast, 39,204
placed cells, 35,296 synthesized, 56.59 mW on the workload at typical, static IR drop 0.098%, clock
skew 0.375 ns, line and branch coverage 99.38% and 98.00%, mutants 28 of 30 and 16 of 20 with the six
survivors of ``runs/mutants.rst``, bench 44.7 s of simulation at 3 jobs beside the top's routing.

Top (rx-route-12)
-----------------

The ECO rounds were stopped at their start, so that the run could land within the session, and
sign-off ran on the routed top as the flow left it. It gave **SIGNOFF FAIL topaz_rx** (26 passed;
failed clocks; open slack and electrical)::

    setup/func/slow: -2.1199 ns, u_replica_sub.fetch_tap[2] to u_replica_sub.g_lane[0].source_sum_q[7];
                     1199 of 23795 endpoints miss, by 510.3 ns in all
    hold/func/fast:  -0.2712 ns, u_deskew.word_index[8] to u_sample_buf.held_row[6]; 42 endpoints
    hold/shift/slow: -2.4831 ns, g_lane[0].u_lane_rx.flush_held to u_flush_held_sync.stage1_q; 25 endpoints
    clocks: core port skew 0.875 ns at slow (at most 0.5), clock pins 392 ps at typical (at most 150)
    electrical: 75 slew, 10 capacitance and 5 fanout misses at slow; scan_in[5] meets logic unbuffered

These are the misses that the top's two ECO rounds have repaired on every earlier top (R11 routed
at -1.621 ns before its rounds and -0.342 ns after them). The shift-mode hold misses are new: in
shift all five clock ports carry one test clock, so the lane receivers' new clear and flush
handshakes become paths of one clock between the lane and core trees, which the rounds' hold repair
covers. Equivalence with the RTL of ``6c8af05``, crossings (the narrowed lane pointer entry and the
new handshake synchronizers), the gate-level runs (24 of 24), mutants (28 of 30 and 18 of 20), DRC,
LVS, antennas, the grid and IR (0.124%) pass. 68,438 placed cells, 50,383 logic cells, 315.6 mW on
the workload at typical, bench 36.8 s of simulation.

Not run
-------

- The top's two ECO rounds, and so the top's sign-off after them, the hand-off views and their
  read-back. The routed top of R12 is where the next rounds start.
- The own checks beside the top's sign-off (power, IR current, clock trees, Gray buses, scan shift,
  floorplans) and flat timing had not finished at the landing and are not recorded.
