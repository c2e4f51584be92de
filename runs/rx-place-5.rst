Top placement after retiming the datapath
=========================================

The first placements of ``topaz_rx`` (``rx-first-placement.rst``) missed setup by
3.1 ns, almost all in ``replica_sub``, whose replica, source select and
subtraction ran in one cycle through about 13 ns of gates at the slow corner,
and in the scheduler's slot and report paths. The top RTL was reworked
there: ``replica_sub`` now keeps the taps sorted by lag class and rotates them
one job per symbol ahead of use, the report grant is registered a cycle before
the words move, each partition's read data is registered before the register
port's select, and the lane buffer's head entry moves into a core register as
soon as it is seen. The testbench's twelve runs pass on the new RTL.

We built both levels from a clean clone of commit ``89e6a26`` with
``make place-ctx views-ctx place-rx NUM_CORES=8`` (27 min 28 s). Setup repair
at placement ended at::

    final |       1 |     270 |       37 |      0 |    50 |    +0.0% |   -2.111 |     -213.3 |    -1248.4 |   1669 | u_replica_sub.g_queue\[0\].total_q_q\[8\]$_DFF_PN0_/D

==========================  ============  ============
figure                      rx-place-4    rx-place-5
==========================  ============  ============
setup WNS, slow (ns)        -3.090        -2.120
setup TNS, slow (ns)        -3,245        -1,176
placed cells                59,675        58,027
cell area (um2)             936,762       944,413
utilization of rows         51.1%         51.5%
==========================  ============  ============

The floorplan check passes on the placed top (partitions in a row in R0 with
30.24 um channels, SRAMs in MX on the south edge, pin order on the south
edge, routing layers). The partition from the same build places at +0.12 ns.

Still failing: the top misses the placement goal of -0.38 ns by 1.7 ns. The
worst endpoints are the partial totals of ``replica_sub``'s first queue stage,
so the sum of a slot's 16 rotated taps needs one more register stage. The top's
own logic (about 46,000 cells without buffers and ties) is still far above the
14,000-cell estimate, which keeps the band about 650 um high.
