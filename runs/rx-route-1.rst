First routed top
================

The global route of ``rx-grt-2`` went on through detailed routing and the
final stage at nine threads (``make route-rx finish-rx NUM_CORES=9``), on the
partition's GDS and views from ``ctx-route-2``. This is the top's first
routed database and GDS.

Detailed routing
----------------

The router's first pass took 45 minutes and converged in four rounds. The
flow's antenna repair then found 45 nets over the ratio, placed 76 diodes and
routed again, which again ended clean. The whole stage took 66 minutes::

    [INFO DRT-0199]   Number of violations = 29715.
    [INFO DRT-0199]   Number of violations = 5834.
    [INFO DRT-0199]   Number of violations = 4965.
    [INFO DRT-0199]   Number of violations = 110.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 45 antenna violations.
    [INFO GRT-0015] Inserted 76 diodes.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Total wire length is 6,185,645 um with 505,198 vias. The final stage (fill,
report with extraction, GDS merge with the partitions and SRAMs) took
9 minutes. The flow's own drop analysis reads 0.74% on VDD and 0.29% on VSS.
The partition-edge diodes of the plan are still left out (``rx-grt-1``), so
the nets that cross the partitions' edges are checked only on the top's side.

Timing in the flow
------------------

With the flow's extraction and propagated clocks the final report gives::

    finish report_wns
    wns max -3.19
    finish report_tns
    tns max -2817.81

The core clock reaches some of the top's flip-flops 5.07 ns after the root,
while the top's root clock gates see it at 0.44 ns, since the tree balances
the top's registers against the partitions' own insertion. The gates'
enable paths and the long paths of ``rx-place-7`` are the worst setup
endpoints.

Picture
-------

``doc/images/topaz_rx_route.png`` shows Metal2 to Metal5 of the top's GDS,
with the four partitions in a row and the band below them, drawn by
``scripts/gds_picture.py``.

Sign-off
--------

``signoff run signoff/topaz_rx.toml -j 8`` with every check but ``drc``
(``--out build/signoff/topaz_rx``, 31 minutes) ended::

    SIGNOFF FAIL topaz_rx (not signed off): 24 passed; failed: clocks, electrical, sdc, record;
    open: slack, levels; not applicable: frozen, rebuilt, faults; not run: drc

Equivalence, the RTL match, LVS, routing, antennas, placement, grid,
crossings, the gate-level runs (24 of 24) and the bench, coverage and mutants
pass. Power on the workload is 312.7 mW, 234.4 mW of it in the partitions and
SRAMs, and the static drop is 0.125% (1.5 mV). The misses:

==========================  ===========================================================
check                       worst item
==========================  ===========================================================
slack, setup func slow      -3.871 ns, 3,136 of 22,265 endpoints
slack, hold func            -0.460 ns (slow), -0.282 ns (typical), -0.203 ns (fast),
                            about 63 endpoints at each corner
slack, hold shift           -4.141 ns (slow) to -1.869 ns (fast), lane buffer entry to
                            its core register; scan_out[3] output hold -2.126 ns
electrical                  524 pins over the slew limit and 224 over the capacitance
                            limit at slow; u_stream_bcast.str_live_data[30] drives 946 fF
clocks                      port registers 0.795 ns from their mean on core_clk (func),
                            3.593 ns on test_clk (shift); 7 clock pins at 240 ps (typical)
sdc                         scan_in[0..3] and scan_out[0..3] budgets in func, set
                            against the lane clock edge
record                      runs/signoff.csv holds no figures of the top
levels                      the partition's own run is OPEN
==========================  ===========================================================

The hold misses in shift are on functional D pins between a lane's
registers and the core's. In shift both run on the test clock, and the core
tree arrives about 4 ns after the lane trees. The stream broadcast registers
drive the four partitions' inputs across the band, and their routed loads
exceed the limit, since the flow repairs nothing after global route. The DRC run (``--only drc``,
``--out build/signoff/topaz_rx-drc``) was started beside it.

The func budgets of the lane scan ports now count from the mean arrival of
their lane's tree, as the core chains' do from the core tree. On the same
database ``signoff run --only sdc,constrained,exceptions``
(``build/signoff/topaz_rx-sdc``) then passes constrained and exceptions, and
sdc fails only on the pending row of this item, which is now removed. The layout itself was
built with the earlier budgets of these eight ports.

The own checks on the routed top:

==========================  ===============================================================
check                       result
==========================  ===============================================================
clock-trees-rx              core_clk over both levels 5.836 ns insertion and 1.328 ns skew
                            at slow (limits 5.1 and 0.8, fail), 2.643 and 0.650 ns at fast;
                            lane trees at most 1.154 and 0.193 ns (pass)
gray-buses                  longest bit 0.519 ns, spread 0.160 ns at slow (pass)
flat-timing                 func setup -3.357 ns at slow, hold -0.501 ns (slow) and
                            -0.242 ns (fast); shift hold -4.118 ns at slow; not judged,
                            since 13 loaded drivers have no parasitics in the flat netlist
ir-current-rx               top alone 0.92% VDD and 0.36% VSS at typical, every layer and
                            cut within the LEF's DC limits; over both levels VDD 3.39%
                            against 3.0% (fail, the partition's own 3.29%)
scan-sim-rx                 16 chains flush on the routed netlists, 4,836 shift cycles
==========================  ===============================================================
