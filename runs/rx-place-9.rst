Top placement with weak-driver buffers
======================================

``rx-place-9`` is a whole placement of the committed RTL (``dc87c5f``, the
synthesis of ``rx-route-3``) with the flow of ``8581bbc``: floorplan, global
placement, the resize stage with its four setup rounds, and detailed
placement, on the partition views of ``ctx-route-2`` with ``NUM_CORES=8``.

Steps
-----

The first start, with the flow of ``d52736e``, stopped in the resize stage's
third round (``can't read "::env(SETUP_SLACK_MARGIN)"``): the stage erases
the variables of other stages, so the third round, added after a trial on
``rx-place-8``'s saved database (``runs/rx-place-8.rst``), had never run in a
whole placement. The round now names its 0.10 ns margin itself, and the run was
started again from the saved global placement (``3_3_place_gp.odb``).

The resize stage's rounds, as its log gives them (placement parasitics,
slow corner, before legalization)::

    repair_design                      9,205 buffers in 1,903 nets
    round 1 (repair_tns 5)             -0.658 ns, TNS -57.8 ns; 82 chained rebuffer cells removed
    round 2 (repair_tns 5)             -0.421 ns; 57 chained rebuffer cells removed
    round 3 (repair_tns 20, 300 it.)   -0.415 ns; 62 chained rebuffer cells removed
    weak drivers                       84 sg13g2_buf_8 beside gates on nets over 150 um: -0.304 ns
    round 4 (repair_tns 20, 100 it.)   -0.252 ns; 20 chained rebuffer cells removed

The weak-driver step (``flow/lib/weak_drivers.tcl``) came from reading the
worst paths of ``rx-place-8``'s database after the third round and
legalization (-0.421 ns): the path into ``u_scheduler.slot_a[0]`` ran
through an ``sg13g2_nand4_1`` driving 72 fF of wire (1.11 ns) and an
``sg13g2_nor2_2`` driving 156 fF (0.80 ns), each with the design repair's
wire buffer at the far end, and neither family has a stronger cell. On that
database the step and a short round took the worst slack to -0.269 ns after
legalization (76 buffers).

Result
------

``3_place.odb``, timed with placement parasitics at the slow corner
(``report_checks`` after ``estimate_parasitics -placement``; scan
flip-flops, clock gates, 5% OCV and 0.23 ns of uncertainty in)::

    setup WNS       -0.346 ns   (goal: no worse than -0.38 ns)
    setup TNS       -45.9 ns at 305 endpoints
    cells           52,466 placed instances
    utilization     50.3% of 2,114,837 um2 of rows (make check-floorplan-rx: pass)
    placement checks  make check-place-rx: pass

=====================  ===========  ===========
slow corner, placed    rx-place-8   rx-place-9
=====================  ===========  ===========
flow                   ``20aefd1``  ``8581bbc``
setup WNS (ns)         -0.53        -0.346
setup TNS (ns)         -106.8       -45.9
failing endpoints      527          305
=====================  ===========  ===========

The worst paths left are the class accumulators' continue control in
``replica_sub`` (``prepare_continue[0]`` to ``g_class[*].class_i_q[11]``,
about 40 gates of carry logic, -0.35 to -0.29 ns), then the scheduler's
epoch registers. The placement picture is ``doc/images/topaz_rx_place9.png``.

The tree step onward ran in the same build as ``rx-route-6``
(``runs/rx-route-6.rst``).
