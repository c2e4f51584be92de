Top clock tree and global route
===============================

The placement of ``rx-place-7`` went through the clock tree
(``make cts-rx NUM_CORES=8``, 12 minutes) and global route
(``make rx-do-5_1_grt NUM_CORES=10``, 14 minutes) with the settings of
``rx-grt-1``: Metal3 held back by a quarter, 15 rounds of rip-up, no
non-default rule on the clock nets and no partition-edge diodes.

Clock tree
----------

Hold repair at the 0.20 ns margin found 11,297 endpoints below the margin,
nearly all on the scan shift paths, and inserted 7,896 buffers. The cell area
rose from 1,036,358 to 1,362,741 um2 with the tree, its delay buffers and the
hold buffers. Timing after the tree, with the constraints read against the
built tree and placement parasitics::

    worst slack max -2.63
    worst slack min -0.43

The top's flip-flops are clocked about 5 ns after the root, since the tree
balances them against the partitions' own insertion (2.8 ns at slow), while
the top's clock gates stand near the root. The gates' enable paths from
those late flip-flops are among the worst setup paths, for example
``u_replica_sub.queue_head`` to the gate of ``u_scheduler.g_running_code[*]``
(-2.23 ns).

Global route
------------

The router ended with no overflow on any layer after 15 rounds::

    Metal2          221119        116310           52.60%             0 /  0 /  0
    Metal3          624870        344495           55.13%             0 /  0 /  0
    Metal4          547275        118694           21.69%             0 /  0 /  0
    Metal5          719931        267212           37.12%             0 /  0 /  0
    TopMetal1          97175           319            0.33%             0 /  0 /  0
    Total          2210370        847030           38.32%             0 /  0 /  0

The last overflow, at round 10, was one global cell at the east edge beside
the SRAM ``u_sample_buf.g_sram[3]``, where the report link's pins start
10 um above the core's lower edge, next to the SRAM, and their nets must climb
the 20 um margin before they can turn west. The pins should start above the
SRAM's keep-out.

================================  ============  ============
figure                            rx-grt-1      rx-grt-2
================================  ============  ============
overflow, global cells            2,366         0
total wirelength (um)             not read      7,583,875
hold buffers from the tree        9,066         7,896
setup WNS after tree repair (ns)  -5.474        -2.254
setup WNS at global route (ns)    not read      -2.77
setup TNS at global route (ns)    not read      -2,399.4
================================  ============  ============

The compact placement of ``rx-place-7`` removed the overflow under the middle
partitions that ``rx-grt-1`` had, with the same router settings.
