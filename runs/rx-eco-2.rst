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
