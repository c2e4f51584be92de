ECO round on rx-route-4
=======================

The round ran on a copy of ``rx-route-4``'s build with the flow's own SPEF
(``make eco-rx NUM_CORES=5``, flow of ``08fe4de``). Two earlier starts
stopped before their repair: the first had no input-port step yet and was
stopped to add it, the second stopped on a ``get_nets -of_objects`` of a port
(STA-0100), which the step now avoids by the port's net name.

Repair
------

The round's own estimates, with the changed nets estimated from placement::

    ECO start          slow   setup  -4.753 ns, 1568 below 0.050  hold  -0.185 ns,   13 below 0.050
    ECO start          typ    setup  -0.293 ns,   20 below 0.050  hold  -0.109 ns,   13 below 0.050
    ECO start          fast   setup   1.891 ns,    0 below 0.050  hold  -0.095 ns,   50 below 0.050
    ECO repaired       slow   setup  -4.259 ns,  912 below 0.050  hold   0.104 ns,    0 below 0.050
    ECO repaired       typ    setup   0.022 ns,    2 below 0.050  hold   0.090 ns,    0 below 0.050
    ECO repaired       fast   setup   2.181 ns,    0 below 0.050  hold   0.052 ns,    0 below 0.050

- No rebuffer string of three or more was left, no drive buffer was still
  dont_touch, and the 174 buffers that the reset walk reached were all
  ``sg13g2_buf_4`` or stronger already.
- Seven inputs got an ``sg13g2_buf_4`` at their pin: ``scan_in[0..3]``,
  ``scan_in[5]``, ``scan_in[6]`` (one flip-flop each) and ``test_mode``
  (141 loads with their antenna diodes).
- ``repair_design`` then found 13 slew, 10 fanout and 16 capacitance
  violations, resized 8 cells and inserted 26 buffers in 39 nets.
- The sizing passes (100 iterations, no buffering) resized 753 cells and
  swapped pins on 275 in 162 s; hold repair inserted 50 buffers.
- ``scan_out[0..3]`` got 4, 4, 3 and 1 delay cells until their shift output
  hold was met at every corner.
- 3 drivers were upsized for 146 pins over the slew limit.

In all 95 cells were added and 636 resized, and 1,823 nets were routed again.

Routing
-------

The incremental detailed route went from 7,811 violations through 919 and
763 to none in 42 minutes on 5 threads. The antenna check found 11 nets;
the route after their diodes went from 887 through 57 and 34 to none, and
the check then found none. The round wrote its database after 86 minutes,
and the flow's final report and GDS followed (21:31).

Result
------

The flow's final report gives WNS -4.45 ns and TNS -1,177.6 ns at slow (was
-4.75 and -1,827.7 ns). The slack session on the final database reads::

    ECO start          slow   setup  -4.448 ns, 1091 below 0.050  hold   0.098 ns,    0 below 0.050
    ECO start          typ    setup  -0.097 ns,    7 below 0.050  hold   0.075 ns,    0 below 0.050
    ECO start          fast   setup   2.126 ns,    0 below 0.050  hold   0.039 ns,    3 below 0.050

with 137 pins over their slew limit. Standard cells: 67,134 (1,426,202 um2),
against 67,020 (1,419,897 um2) on ``rx-route-4``.

Sign-off
--------

A full ``signoff run signoff/topaz_rx.toml --record -j 10`` read the round's
database, with the partition's run on this RTL beside it, and ended
**SIGNOFF OPEN** in 39 minutes: 26 checks passed, and slack, clocks,
electrical and levels were open on their pending rows. Its figures are in
``runs/signoff.csv``.

- Passed: lock, design, size, bench (19 of 19), coverage, mutants,
  gatesim (24 of 24), equiv, rtl, structure, crossings, placement, macros,
  grid, routing, antenna, power (318.1 mW on the workload at typical, each
  partition with the 56.9 mW of its own run), ir (0.14% on VDD, 0.11% on
  VSS), drc (main rules, no marker), lvs, corners, parasitics, sdc,
  constrained, exceptions and goals (499.25 MS/s).
- slack: setup -5.144 ns at slow at 1,459 of 22,487 endpoints (TNS 1,687 ns),
  on ``prepare_continue[0]`` to ``g_accumulate[0].g_class[15].class_i_q[12]``,
  -0.097 ns at typical at 3, met at fast; func hold met at every corner;
  func output setup of ``scan_out[0]`` -0.006 ns at slow; shift output hold
  of ``scan_out[3]`` -0.009 ns at typical and -0.050 ns at fast (was -1.515 ns
  on ``rx-route-4``).
- electrical: 219 pins over the slew limit at slow, the worst on
  ``test_mode``'s net (5.27 ns): the round reads ``test_mode`` as a constant
  (case analysis in the func constraints), so ``repair_design`` left the
  141 loads on the new port buffer; 38 over the capacitance limit
  (``u_scheduler.ctl_excl_lag[20]``, 682 fF against 600). ``port_buffers``
  now passes.
- clocks: 48 clock pins at typical over 150 ps (201 ps,
  ``u_replica_sub.g_queue[1]``); shift port skew 3.17 ns at slow against 1.2.
- levels: the partition's run says FAIL (gate-level runs on the top RTL's
  assertion, and setup -0.027 ns), listed.

The project's own checks on this database: core insertion over both levels
4.988 ns and skew 1.031 ns at slow (skew over 0.8), 2.359 and 0.518 ns at
fast; lane trees at most 1.477 and 0.184 ns; Gray buses at most 0.677 ns of
delay and 0.289 ns of spread at slow; the scan shift simulation flushes all
16 chains in 4,892 cycles (``make clock-trees-rx gray-buses scan-sim-rx
SCAN_STAGE=6_final``).

Flat timing over both levels (``make flat-timing PHYS_THREADS=4``, on
sign-off's netlists and parasitics of this database and of the partition's
run): func at slow setup -5.466 ns (-0.274 ns across a partition boundary),
hold +0.037 ns; func at fast setup +2.204 ns, hold -0.034 ns (TNS -0.341 ns;
+1.419 ns across a boundary); shift at slow setup +6.254 ns, hold +0.037 ns;
shift at fast setup +7.045 ns, hold -0.065 ns (TNS -0.438 ns; +0.011 ns
across a boundary). The fast-corner hold misses are not on paths across a
partition boundary; which level holds them was not traced, and they are open.
