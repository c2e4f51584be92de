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
