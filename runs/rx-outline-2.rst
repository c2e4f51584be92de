Top outline at 1.8:1
====================

The 2:1 outline of ``rx-outline-1`` overflowed global routing, so we tried the lower edge of 2:1 within
10% at the locked die area. The runs used the RTL of ``3e025fe``, synthesized once (49,691 cells at the
floorplan, 10,874 of them scan flip-flops), and the views of the routed partition, on scratch builds
with the flow of this change. Placement judged WNS is at slow against the tree's latencies
(``flow/topaz_rx/repair_placed.tcl``), after legalization.

Outline
-------

* Die 3733.44 x 2071.44 um (1.80:1, 7,733,597 um2), the tallest die on the row grid that keeps
  1.8:1 at 7,740,000 um2.
* Core inset 7.68 um east and west, 7.56 um south and 3.78 um north, since the north edge has no pins.
  The band below the partition row is 669.06 um (177 rows), and the column east of it 129.12 um.
* The SRAM pairs are mirror images about the middle of the row, where the lanes and ``core_clk``
  enter. The report and register pins start 10.08 um above the row's lower edge, and the test pins are
  centred on the band's height.
* No placement region. A soft blockage keeps global placement out of the column above its lowest
  500 um.

Runs
----

================================  ===================  ===================  ====================
                                  ``rx-outline-2b``    ``rx-outline-2a``    ``rx-outline-2``
================================  ===================  ===================  ====================
outline                           1.71:1               1.80:1               1.80:1
core margins (um)                 20.16 / 18.90        20.16 / 18.90        7.68 / 7.56 / 3.78
column blockage                   \-                   none                 above 500 um
rows (um2)                        2,114,837            2,126,074            2,275,214
placed cell area (um2)            1,151,028            1,156,589            1,156,435
utilization, placed               54.4%                54.4%                50.8%
placer's weighted congestion      1.181                1.254                1.264
placed WNS / TNS, judged (ns)     -1.932 / -183.8      -1.637 / -63.6       -1.677 / -85.2
placed WNS / TNS, ideal (ns)      -1.527 / -18.2       -1.235 / -9.1        -1.260 / -14.8
hold buffers in the tree step     7,616                \-                   4,928
WNS after the tree step (ns)      -2.047               \-                   -1.823
global route overflow             0                    \-                   0
WNS / TNS at global route (ns)    -2.397 / -386.7      \-                   -2.037 / -363.7
``make check-floorplan-rx``       4 misses             utilization          pass
================================  ===================  ===================  ====================

``rx-outline-2b`` is the committed 1.71:1 outline and flow on the same netlist and views, run for
comparison through global route. ``rx-outline-2a`` stopped in the tree step. Hold at global route is
-0.454 ns on ``rx-outline-2``, at the SRAM data inputs of ``u_sample_buf``, and -0.477 ns on
``rx-outline-2b``, at the scheduler's ``peak_q``.

Causes and fixes
----------------

Utilization. The placed cell area on this RTL is 1.157 mm2, about 0.09 mm2 more than ``rx-place-9``,
and the committed 1.71:1 outline reads 54.4% on it as well. At the locked area the rows can only grow
by giving up margin, so the core now keeps one row at the north edge, which has no pins, and about two
at the others. That adds 26.46 um of band and 24.96 um of column rows::

    [INFO FLW-0920] pass: utilization 50.8% of 2275214 um2 of rows (target 50% +-3)

The column's top. Without the blockage, global placement spread the register port and scheduler up
the whole column, 833 cells above the band and up to 1.38 mm from it. The placer's estimate then marked
62% of all routing tiles over capacity, against 1.2% on 1.71:1. That is about the partitions' share of
the die, where the high-fanout nets that now spanned the die found almost no tracks. The tree step stopped on the first legalization::

    [INFO DPL-0035]  clkbuf_4_13_1_u_reg_port.slice_clk
    [ERROR DPL-0036] Detailed placement failed.

The tree builder had set that buffer at (2734.56, 2077.28), north of the core above ``u_ctx3``, for
registers at the column's top. With the soft blockage 659 cells lie in the column above the band, the
highest 450 um up, and the tree step ran through. ``u_rpt_link`` lies entirely east of the row, and
``u_reg_port`` and ``u_scheduler`` have 166 and 349 cells there.

The column's foot. The first global route left 13 overflows in 13 global cells at the column's foot
(3585 to 3708 um by 669 to 713 um), where every wire between the column and the band turns::

    Metal2          222100        125372           56.45%             0 /  1 /  6
    Metal4          544911        153422           28.16%             0 /  1 /  5
    TopMetal1        94947          1701            1.79%             0 /  1 /  2
    Total          2217450        983609           44.36%             0 /  3 / 13

A region adjustment on Metal2 and Metal4 over the foot made the router report negative derating
(Metal2 -382%), so it was dropped. Global route now holds back half of Metal2 (0.5 in place of 0.65,
``flow/topaz_rx/pre_global_route.tcl``), and the second global route on the same tree ended clean::

    Metal2          325650        170330           52.30%             0 /  0 /  0
    Metal3          630260        384628           61.03%             0 /  0 /  0
    Metal4          544911        109513           20.10%             0 /  0 /  0
    Metal5          725232        313868           43.28%             0 /  0 /  0
    TopMetal1        94947          1296            1.36%             0 /  0 /  0
    Total          2321000        979635           42.21%             0 /  0 /  0

Result
------

``rx-outline-2`` at global route, slow corner, global-route parasitics: setup -2.037 ns, TNS -363.7 ns
(823 endpoints in the flow report), hold -0.454 ns at the SRAM data inputs of ``u_sample_buf``. The
worst setup paths are the scheduler's ``rewind_before_q`` compares (-2.04 ns) and ``replica_sub``'s
``generator_index`` (-1.72 ns), as on 1.71:1. Cell area grew to 1.536 mm2 in the tree step (4,928 hold
buffers, the reset trees and the clock tree), 67.5% of the rows. On 1.71:1 it grew to 1.510 mm2, 71.4%
of its rows.

Stage times at ``NUM_CORES=6`` (5 for the tree and global route): synthesis 1 min, floorplan 1 min,
placement 31 min (global placement 3, resize and repair 26, detailed placement 2), tree 9 min, global
route 10 min, of which pin access 6.

Not checked
-----------

* Detailed route, the final report and sign-off did not run on this outline.
* The tree step's tuning aims the core branches at 6.28 ns on 1.80:1 and 5.95 ns on 1.71:1 (the
  mean late arrival at the top's own registers less 0.08 ns), where ``rx-grt-6`` had a mean of
  4.87 ns, and the latest scheduler register reads 6.44 ns at global route against the limit of
  5.1 ns. The deeper tree appears on both outlines, and its cause was not looked into.
* The soft blockage's 500 um and the Metal2 adjustment were each tried once. A lower blockage, which
  would take logic out of the column's foot, was not tried.
* The placements of ``rx-outline-2a`` and ``rx-outline-2b`` read views written from the routed
  partition before its ECO round, whose timing arcs differ from the final views by about 3 ps, with
  the same abstract. ``rx-outline-2`` read the final views from the floorplan on, and a synthesis
  against them gave the same netlist byte for byte.
