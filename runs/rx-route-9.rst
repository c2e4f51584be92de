Top on the 1.8:1 outline with the replica path RTL (rx-place-14 to rx-eco-5)
=============================================================================

The top was built from synthesis to GDS on a clean clone of ``bd36d8e`` (RTL of ``9fea753``; its top
flow is the same as that of ``109cbfd``), at 8 threads, with the partition's routed database and views
from the cache. The partition database is the one that ``ctx-route-5`` rebuilt and signed off from a
clean checkout, bit for bit. The ECO round ran with the flow of ``df050f5`` at 12 threads.

=====================  =======  ==========================================================
stage                  minutes  result
=====================  =======  ==========================================================
synthesis, floorplan   3
placement              31       judged against the tree -0.525 ns, TNS -35.2 ns
tree                   6        26 gate drive buffers; 1,956 hold endpoints, 171 hold
                                buffers; WNS -0.578 ns, TNS -74 ns at 573 endpoints
global route           5        no overflow, 37.5% of the resources used
detailed route         55       52,237, 17,517, 16,196, 558, 14, 2, 2 and 0 violations,
                                then three antenna rounds
fill, report, GDS      5        WNS -1.25 ns, TNS -196 ns; 29 slew, 7 capacitance misses
ECO round              20       see below
=====================  =======  ==========================================================

The band's west end, which stalled ``rx-route-8``, held 2,018 hold cells over the whole top against
10,028, with 85 of their loads on scan data pins against 7,564, and detailed routing converged in the
usual eight iterations.

After routing the worst group is still the class sums (-1.246 ns at 126 ``class_q_q`` and -0.79 ns at
134 ``class_i_q`` endpoints at slow, flow extraction), then ``generator_index`` (-0.83 ns), the totals
(-0.74 ns) and the terms (-0.65 ns). On the worst path the ``prepare`` registers launch at 4.45 ns and
the class register captures at 3.29 ns, so 1.17 ns of skew works against it. The gate drive took the
prepare gate's own delay from 0.69 to 0.21 ns, but the prepare tree is 0.84 ns deep below its root,
and the tree step's tuning had seen no early branch to delay (every branch between +0.013 and
+1.297 ns of its target).

ECO round (``rx-eco-5``)
------------------------

The first round stopped on EST-0104: the clock twins went in through the database and the next repair
found the estimator out of step. The round now reads the parasitics afresh after the twins. The second
round twinned 9 clock buffers (5 over fanout 8, 4 with clock pins over 0.2 ns of slew), upsized 7
drivers for 11 pins over their capacitance limit, added 241 cells and resized 227, and rerouted 1,141
nets clean. Its estimate after repair was setup -0.408 ns at 161 endpoints at slow and hold met at
every corner.

Sign-off
--------

The flow's extraction after the round read setup -0.603 ns at slow (442 endpoints below the 0.05 ns
margin) and hold +0.025 ns at fast. A full ``signoff run`` on the round's database, 12 jobs, 17 minutes:

.. code-block:: text

   setup/func/slow   -0.98349 ns, u_replica_sub.g_accumulate[1].carried[0]/Q to
                     g_class[1].class_q_q[7]/D; 927 of 23668 endpoints miss, by 253.5 ns in all
   hold              +0.015 ns, met at every corner
   clocks port_skew  func slow 0.8444 ns (at most 0.5), u_sample_buf.read_data_q[24]/CLK at 4.743,
                     mean 3.899; 4 of 82 port registers over (typical 0.548 ns, 2 over)
   clocks slew/typ   228.97 ps (at most 150), u_replica_sub.prepare_negate[0]/CLK; 5 of 11077 pins
   electrical cap    7 pins over at slow, worst fanout15114/X 343.1 fF (at most 300); at typical
                     u_sample_buf.g_sram[1] A_DOUT[15] 68.85 fF (at most 64)
   electrical slew   3 pins at 2.518 ns (at most 2.507) at slow
   power             317.13 mW; IR, grid, drc, lvs, antenna, gatesim 24 of 24, mutants pass

That first run wrote to a folder beside older sign-off runs, and its ``levels`` check took the
partition's report from ``so-ctx-7`` (RTL before ``9fea753``) and failed, while its ``record`` check
failed on the figures that moved since ``rx-route-7``. The run was repeated into ``build/signoff``,
where the partition's report of ``ctx-route-5`` stands, with ``--record``.

=================================  ==========================  ==========================
figure                             ``rx-eco-4`` (1.71:1)       ``rx-eco-5`` (1.8:1)
=================================  ==========================  ==========================
setup, slow                        -0.989 ns, 761 endpoints    -0.983 ns, 927 endpoints
hold, worst corner                 +0.038 ns                   +0.015 ns
clock root buffers at fanout 16    7                           0
clock pins over 150 ps, typical    2                           5
func port skew, slow               within 0.5 ns               0.844 ns
capacitance misses, slow           3                           7
core insertion / skew, slow        4.528 / 1.118 ns            5.019 / 1.548 ns
cell area                          1,495,540 um2 (rx-route-7)  1,404,600 um2
=================================  ==========================  ==========================

Core insertion and skew over both levels are from ``make clock-trees`` at slow and fast on this
database (flow extraction); ``rx-eco-4``'s are those of ``rx-route-7``. The Gray buses pass at both
corners (``doc/gray_buses.rst``). Flat timing, idle power, scan shift and the hand-off views were not
run on this database.

The setup miss stands where it was, with fewer hold cells and 6% less cell area. The class paths need
the prepare registers' tree shortened or the class branches delayed to meet it, which the tree step's
tuning does not do when it sees no early branch, and the port skew and the prepare tree's clock slew
are new on this database.
