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
