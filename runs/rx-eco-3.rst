ECO round on rx-route-5
=======================

The round ran on a copy of ``rx-route-5``'s build (the placement of
``rx-route-3``, the tree step onward with the flow of ``9167f5a``) with the
flow's own SPEF: ``make eco-rx NUM_CORES=4``, flow of ``d52736e``. Against
``rx-eco-2`` the round has two changes, both from that run's sign-off:

- ``repair_design`` runs with the level's 20% slew and capacitance margins
  (sign-off extracts 1.12 times the nominal capacitance; ``rx-eco-2`` kept 38
  capacitance and 219 slew misses);
- ``test_mode``'s case analysis is lifted for the design repair alone
  (``ECO_FREE_INPUTS = test_mode:0``), since the repair leaves the net of a
  constant as it is: on ``rx-eco-2`` the port's new buffer drove all its loads
  and their antenna diodes, 5.27 ns of slew at slow.

Repair
------

The round's own estimates, with the changed nets estimated from placement::

    ECO start          slow   setup  -3.144 ns, 1540 below 0.050  hold  -0.160 ns,   23 below 0.050
    ECO start          typ    setup   0.688 ns,    0 below 0.050  hold  -0.096 ns,   24 below 0.050
    ECO start          fast   setup   1.920 ns,    0 below 0.050  hold  -0.091 ns,   70 below 0.050
    ECO repaired       slow   setup  -2.212 ns,  818 below 0.050  hold   0.077 ns,    0 below 0.050
    ECO repaired       typ    setup   1.225 ns,    0 below 0.050  hold   0.083 ns,    0 below 0.050
    ECO repaired       fast   setup   2.231 ns,    0 below 0.050  hold   0.050 ns,    0 below 0.050

- No rebuffer string of three or more was left; the 174 buffers of the reset
  walk were ``sg13g2_buf_4`` or stronger already.
- Seven inputs got an ``sg13g2_buf_4`` at their pin: ``scan_in[0..3]``,
  ``scan_in[5]``, ``scan_in[6]`` and ``test_mode`` (26 loads).
- ``repair_design`` with the margins and ``test_mode`` free found 75 slew, 10
  fanout and 83 capacitance violations, resized 23 cells and inserted 107
  buffers in 149 nets; afterwards no pin was over its slew limit.
- The sizing passes (100 iterations, no buffering) resized 726 cells and
  swapped pins on 272 (-3.75 to -2.20 ns); hold repair inserted 6 buffers.
- ``scan_out[0..3]`` got 4, 3, 3 and 2 delay cells until their shift output
  hold was met at every corner.

In all 188 cells were added and 631 resized, and 2,009 nets were routed again.
The incremental detailed route ended with no violation (two passes of 49 and
37 minutes, the second after the antenna diodes), and the round wrote its
database after 95 minutes.

Result
------

The final database, timed by the round's check on the flow's SPEF::

    ECO start          slow   setup  -2.662 ns,  960 below 0.050  hold   0.077 ns,    0 below 0.050
    ECO start          typ    setup   0.994 ns,    0 below 0.050  hold   0.070 ns,    0 below 0.050
    ECO start          fast   setup   2.157 ns,    0 below 0.050  hold   0.019 ns,   11 below 0.050

against -4.45 ns at slow for ``rx-eco-2``. No pin is over its slew limit.

Sign-off
--------

A full ``signoff run`` on the RTL of ``0cd031a``, with the partition's run
of ``ctx-route-2`` on the same RTL (SIGNOFF OPEN, 28 checks pass) in
``build/signoff/topaz_ctx``, ends SIGNOFF OPEN: 27 checks pass, among them
drc with the main rules, lvs, grid, ir (0.14% VDD, 1.67 mV; 0.10% VSS), gatesim 24 of 24,
equiv, rtl, crossings, power (318.0 mW), goals (499.25 MS/s), mutants (28 of
30, 18 of 20) and record. Open, with their rows in ``signoff/pending``:

- slack: setup -3.230 ns at slow at 1,319 of 22,487 endpoints, all five
  reported paths from ``u_replica_sub.prepare_continue[0]`` to
  ``class_q_q``; setup met at typical (+0.994 ns) and fast (+2.218 ns);
  func hold -0.017 ns at fast at three scan data pins of ``replica_sub``'s
  rotated buffers (``prepare_term_i[75]`` to ``g_rotated[13].i_q[3]/SCD``);
  shift output hold of ``scan_out[2]`` -0.055 ns (typical) and -0.077 ns
  (fast);
- electrical: slew met at every corner; capacitance 23 pins at slow
  (``u_scheduler.ctl_excl_lag[30]``, 657 fF against 600) and 4 at typical
  (``output823``, 311.5 fF against 300; ``u_sample_buf.g_sram[1]``
  ``A_DOUT[6]``, 69.2 fF against 64);
- clocks: 44 clock pins at typical over 150 ps (197 ps at
  ``u_replica_sub.g_queue[1].total_i_q[32]``), shift port skew 3.18 ns at
  slow (structural);
- levels: the partition's run is open on its 0.027 ns setup miss.

The first run on these files ended SIGNOFF FAIL on ``record`` alone, since
``runs/signoff.csv`` still held ``rx-eco-2``'s setup slack; the run after the
record was brought up to date gives the verdict above.

Own checks on the same database: ``make clock-trees-rx`` core insertion over
both levels 4.949 ns and skew 1.000 ns at slow (skew fails against 0.8),
2.336 and 0.491 ns at fast, lanes at most 1.471 and 0.180 ns; ``make
gray-buses`` at most 0.697 ns and a spread of 0.315 ns at slow; ``make
scan-sim-rx SCAN_STAGE=6_final`` 16 chains in 4,892 shift cycles, PASS.

Flat timing over both levels (``make flat-timing`` on the sign-off netlists
and parasitics of this run and of the partition)::

    FAIL: func setup at slow: WNS -3.540 ns, TNS -1561.748 ns, worst across a partition boundary -0.267 ns
    PASS: func hold at slow: WNS 0.066 ns, TNS 0.000 ns, worst across a partition boundary 4.120 ns
    PASS: func setup at fast: WNS 2.221 ns, TNS 0.000 ns, worst across a partition boundary 4.276 ns
    FAIL: func hold at fast: WNS -0.056 ns, TNS -0.880 ns, worst across a partition boundary 1.432 ns
    PASS: shift setup at slow: WNS 6.069 ns, TNS 0.000 ns, worst across a partition boundary 6.069 ns
    PASS: shift hold at slow: WNS 0.058 ns, TNS 0.000 ns, worst across a partition boundary 0.190 ns
    PASS: shift setup at fast: WNS 7.027 ns, TNS 0.000 ns, worst across a partition boundary 11.778 ns
    FAIL: shift hold at fast: WNS -0.089 ns, TNS -0.964 ns, worst across a partition boundary 0.019 ns

The fast-corner hold misses lie inside the top (paths across a partition
boundary keep +1.432 and +0.019 ns). The level's own sign-off run reads
-0.017 ns there in func and -0.077 ns at ``scan_out[2]`` in shift.
