Top outline at 2:1 (first attempt)
==================================

The top is 3630.24 x 2120.58 um (1.71:1) against the plan's 2:1 within about 10%, with the die area
locked at 7,740,000 um2 at most. We derived a 2:1 outline at that area and placed the synthesized netlist
of ``rx-place-9`` on it in a scratch build. The outline and its flow are kept on the branch
``work-floorplan`` (commit ``03ea879``), not on main, because the tree and global route on it failed.

Outline
-------

* Die 3937.44 x 1965.60 um (2.003:1, 7,739,432 um2), core 3897.12 x 1927.80 um, the margins as before.
* The partition row stays along the north edge with 30.24 um channels. The band below it is 536.76 um
  (142 rows), 22% thinner than today's, and a column of 292.80 um east of the row holds the scheduler,
  the register port and the report link beside their east-edge pins.
* Rows total 2,128,465 um2, which puts ``rx-place-9``'s placed cell area (1.064 mm2) at 50%.
* Placement regions: the column, the stream broadcast under the middle of the row, and a strip above each
  SRAM for its port logic. ``replica_sub`` got none.

Results
-------

=======================================  =========  =========  ===========  ===========================
run                                      WNS (ns)   TNS (ns)   failing      global-placement wirelength
=======================================  =========  =========  ===========  ===========================
``rx-place-9`` (1.71:1)                  -0.35      -45.9      305          3.96e6 um
2:1, all regions                         -1.86      -431.0     843          5.72e6 um
2:1, column region only                  -2.38      -177.9     501          4.96e6 um
2:1, no regions, global placement only   \-         \-         \-           4.74e6 um
=======================================  =========  =========  ===========  ===========================

Placed WNS is at slow with ideal clocks. The tree step on the all-regions placement stopped on
``DPL-0036`` with 467 cells and no legal site, 181 of them in the column, since hold and tree buffers join
no region. With the column cut into bands of 6 rows and 3 free rows the tree legalized (WNS -5.34 ns,
TNS -2,659 ns), and global route stopped with ``GRT-0116`` at a total overflow of 271,526 (``rx-grt-6``:
0). Most of it lies on wires crossing the partitions (34.7k) and in the band (25.3k); the column has 7.0k.

Cause
-----

The partitions block Metal3 and Metal5 over most of the row, so the band carries nearly all of the top's
horizontal wiring, and at the locked area a 2:1 die makes it 22% thinner. Even without regions the
placer's congestion estimate marked 44 to 63% of the routing tiles, against 2.6% on the 1.71:1 outline.
The column reaches the partitions only through its foot. Two tool behaviours made it worse: OpenROAD
keeps every other cell out of a region whatever its type, so an INCLUSIVE region acts as a fence, and the
global placer judges routability on the mean overflow of all regions, so the small regions settled first
and the top's cells were inflated by 74%.

Next
----

An outline nearer 1.8:1 (the lower edge of the plan's 10%) at the same area leaves a column of about
100 um and a band about 640 um tall. It has not been tried. Until an outline within 10% of 2:1 routes,
the committed flow keeps 1.71:1, and ``make check-floorplan-rx`` fails on its aspect and on the pins
beside the SRAMs (listed in ``signoff/pending``). ``make check-floorplan-rx-fault`` shows the aspect check
rejecting a 1.71:1 outline.
