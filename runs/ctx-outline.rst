Partition outline from the first synthesis
==========================================

The first synthesis of ``topaz_ctx`` gave 41,645 cells (698,861 um2, the two
SRAMs included), of which 9,700 are ABC buffers that the floorplan removes.
We cut the first core to 1.151 mm2 at 1.6:1 from an estimate of 520,000 um2 of
logic, and placed it.

The floorplan check measured the cells over the rows, which the floorplan cuts
away under the SRAMs and their 10 um keep-outs::

    [WARNING FLW-0921] FAIL: utilization 56.0% of 1030439 um2 of rows (target 53% +-3)

The estimate left out the port buffers (240 inputs, 165 outputs) and the 2,900
buffers that repair_design adds for the fanout limit of 8, which brought the
placed cell area to 577,155 um2. We sized the rows from the placed area
instead: 577,000 um2 at 53% is 1.089 mm2 of rows, and the keep-outs add
121,000 um2. The core is now 869.28 x 1391.04 um (1811 sites by 368 rows), with
10.08 and 11.34 um margins for the pins and the grid.

The RTL changed between the two runs, and make synthesized it again (41,645
cells in the second synthesis against 42,044 in the first).

======================  ============  ============
figure                  first         second
======================  ============  ============
core (um)               848 x 1357    869 x 1391
rows (um2)              1,030,439     1,088,673
placed cells            39,985        39,486
cell area (um2)         577,155       573,857
utilization of rows     56.0%         52.7%
setup WNS, slow (ns)    -0.048        -1.215
======================  ============  ============

The partition RTL then shrank to 35,009 cells at synthesis (8,124 ABC
buffers, 4,527 flip-flops). ``make ci-place`` on a clean build caught it::

    [WARNING FLW-0921] FAIL: utilization 44.4% of 1088673 um2 of rows (target 53% +-3)

The placed cell area of 483,000 um2 at 53% needs 0.911 mm2 of rows, and the
keep-outs add 120,500 um2. The core is now 802.56 x 1285.20 um (1672 sites by
340 rows), the die 822.72 x 1307.88 um. The partition width in
``flow/topaz_ctx/budgets.tcl`` follows it, which leaves the port budgets as
they were (1.6 ns for the streams).

======================  ============
figure                  third
======================  ============
core (um)               803 x 1285
rows (um2)              910,920
placed cells            33,026
cell area (um2)         482,785
utilization of rows     53.0%
setup WNS, slow (ns)    +0.117
======================  ============

The slack of the second run is taken up in ctx-placed-repair.rst. Timing here is
with ideal clocks and placement parasitics; hold is left for the clock tree.
