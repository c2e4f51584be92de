Top with the narrower rebuffer rule
===================================

The same placement as ``rx-route-4`` (that of ``rx-route-3``, RTL of
``dc87c5f``) went through the tree step, routing, the final report and the
GDS with the flow of ``9167f5a`` in a build of its own
(``make rx-do-cts rx-do-grt NUM_CORES=4``, then ``rx-do-route rx-do-finish
rx-do-gds NUM_CORES=6`` at a lower priority beside other runs). The one
change against ``rx-route-4``: rebuffer cells are taken out only in runs of
three or more, each driving the next alone.

Tree step and global route
--------------------------

The tuning and the reset trees came out as in ``rx-route-4``. The removal
before the setup repair took 66 cells, the repair again ended at -2.090 ns on
the scheduler's ``g_running_code[3]`` gate enable, and the removal after it
took 145 cells. Global route: no overflow (39.82% of the resources), 21
minutes on 4 threads, WNS -2.65 ns and TNS -1,266.9 ns at slow against -3.83
and -1,557 ns on ``rx-route-4`` (``rx-grt-5`` in the table), on
``u_replica_sub.g_accumulate[0].carry_q[0]`` to ``g_class[15].class_q_q[12]``.

Detailed route and result
-------------------------

The router went from 29,119 violations to none; antenna repair found 55
nets and inserted 93 diodes, then 5 nets (13 diodes) and 1 net (4 diodes)
were repaired in two more rounds, and the last route ended with no
violation and no antenna violation. The stage took 2 h 40 min on 6 threads at
a lower priority; total wire length is 6.42 m. The flow's final report gives
WNS -3.14 ns and TNS -1,485.3 ns at slow, against -4.75 and -1,827.7 ns on
``rx-route-4`` before its ECO round. No ECO round and no sign-off run has
read this database yet; it is the next candidate for both.
