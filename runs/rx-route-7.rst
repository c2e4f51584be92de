Top routed on this session's RTL and tree (rx-route-7)
======================================================

The top was placed on the RTL of ``fb77601`` (``rx-place-12``, 1.71:1 outline), and its tree was built
again from that placement with the partition gates on the port net and a buffer every 200 um
(``runs/rx-clock-2.rst``). Global and detailed route, antenna repair, fill and the final report followed
at 8 threads with the flow of ``1b31720``. The 1.8:1 outline was merged after this placement, so this
database keeps the old outline. No ECO round has run on it.

=========================  =======
stage                      minutes
=========================  =======
synthesis and floorplan    3
placement                  34
tree                       9
global route               10
detailed route, antennas   43
fill, report, GDS          5
=========================  =======

Global route had no overflow (WNS -1.08 ns, TNS -323.3 ns in the flow's report) and detailed route
ended with no violation after antenna repair. The flow's final report read WNS -1.40 ns, TNS -267.9 ns,
22 slew and 4 capacitance misses.

A full ``signoff run`` (``--record``, 6 jobs) ended ``SIGNOFF OPEN topaz_rx: 27 passed; open: slack,
clocks, electrical``. Lock, size, bench, coverage, mutants (28 of 30, 18 of 20), gatesim 24 of 24,
equivalence, crossings, drc, lvs, antenna, grid, ir (0.089% VDD, 0.075% VSS), power (314.4 mW),
levels (the partition's own PASS) and goals (499.25 MS/s, die area 7,698,214 um2) passed.

.. code-block:: text

   setup/func/slow   -2.0283 ns, u_replica_sub.fetch_slot/Q to u_replica_sub.g_lane[0].source_sum_q[8]/D;
                     1102 of 23405 endpoints miss
   hold/func/slow    -0.14549 ns, u_sample_buf.first_word_due/Q to u_replica_sub.sub_index[5]/SCD;
                     10 of 23290 endpoints miss (fast -0.0635 ns, 14 endpoints)
   clocks slew/typ   282.41 ps (at most 150), u_replica_sub.fetch_slot/CLK; 2 of 10946 pins over
   electrical slew   44 pins over at slow; worst u_scheduler.g_slice[0].u_slice_gate.u_cell/SCE 4.68 ns
   electrical cap    22 pins over at slow; worst 375.4 fF (at most 300)
   electrical fanout 7 clock buffers at 16 (at most 8), clkbuf_0_u_rpt_link.output_clk first

===================================  ==========================  ==========================
figure                               ``rx-eco-3`` (ECO round)    ``rx-route-7`` (no ECO)
===================================  ==========================  ==========================
setup, slow                          -3.23 ns, 1,319 endpoints   -2.03 ns, 1,102 endpoints
hold, worst corner                   -0.077 ns (shift output)    -0.145 ns (func, scan data)
core insertion over both levels      4.949 ns                    4.528 ns
core skew over both levels           1.000 ns                    1.118 ns
shift port skew                      3.18 ns                     0.462 ns (limit 1.2)
clock slew at typical                44 pins over                2 pins over
slew / capacitance at slow           0 / 23 pins                 44 / 22 pins
IR drop                              0.14%                       0.089%
===================================  ==========================  ==========================

Insertion and skew over both levels are from ``make clock-trees-rx`` at slow on this database; the fast
corner was not judged, since the partition's clock table at fast had not been written. The slew misses
are on the scan enable's tree (``SCE`` pins), which the flow's design repair leaves alone because the
functional constraints hold ``scan_en`` constant; the ECO round frees ``test_mode`` for its repair, and
``scan_en`` needs the same. The setup misses are deep logic in ``replica_sub`` (35 to 44 stages on the
placed paths) and the sample buffer's SRAM read path; placement judged them at -0.683 ns against the
tree, and the routed figure is 1.3 ns worse. The fanout misses are root buffers of small gated trees.

ECO round (rx-eco-4)
--------------------

``make eco-rx`` (flow of ``e44c211``, with ``scan_en`` now freed for the design repair beside
``test_mode``) read sign-off's parasitics of this run, whose slack it matched exactly at its start
(-2.028 ns setup, -0.146 ns hold at slow). It buffered 186 nets for slew, capacitance and fanout, upsized
544 cells for setup and added 110 hold buffers; the detailed route after it was clean, and the round took
28 minutes at 8 threads. A sign-off run of slack, clocks and electrical alone read the result (13
minutes at 10 jobs); the other checks were not run on it.

.. code-block:: text

   setup/func/slow   -0.98934 ns, u_replica_sub.end_rewind/Q to u_replica_sub.generator_symbol[12]/D;
                     761 of 23405 endpoints miss
   hold              met at every corner (+0.038 ns at fast)
   clocks slew/typ   275.57 ps (at most 150), u_replica_sub.fetch_slot/CLK; 2 of 10946 pins over
   electrical cap    3 pins over at slow; worst output857/X 311.6 fF (at most 300)
   electrical fanout 7 clock buffers at 16 (at most 8), clkbuf_0_u_rpt_link.output_clk first

The slew misses of the scan enable are gone. The clock root buffers at fanout 16 are the tree's own
and the round does not touch clock nets; the output port buffers need a stronger cell.
