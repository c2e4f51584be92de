Partition signed off (ctx-route-4)
==================================

The partition was built from an empty build folder at commit ``b2f7aad`` with ``make finish-ctx``,
``make eco-ctx`` and ``make views-ctx`` at 6 threads, the same steps that ``make signoff`` runs. The
partition's RTL and flow are those of ``ctx-route-3``.

=========================  =======
stage                      minutes
=========================  =======
synthesis to GDS           25
ECO round and its GDS      8
timing views, 3 corners    1
=========================  =======

The ECO round read the flow's own SPEF and found no setup endpoint below its 0.05 ns margin, six hold
endpoints below it at fast and one slew miss:

.. code-block:: text

   ECO start          fast   setup   3.853 ns,    0 below 0.050  hold   0.028 ns,    6 below 0.050
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO FLW-0948] 1 drivers upsized for 1 pins over their slew limit
   ECO repaired       fast   setup   3.853 ns,    0 below 0.050  hold   0.057 ns,    0 below 0.050
   [INFO FLW-0958] 0 routing violations after the ECO's detailed route

Two full ``signoff`` runs read the result. The first (``--record``) failed only on the two pending rows,
``topaz_ctx:slack`` and ``topaz_ctx:electrical``, which no longer had a miss under them. With the rows
removed the second ended ``SIGNOFF PASS topaz_ctx: 30 passed`` (27 minutes at 3 jobs).

======================================  ==========================  ==========================
figure                                  ``ctx-route-3`` (no ECO)    ``ctx-route-4`` (ECO 1)
======================================  ==========================  ==========================
sign-off setup, slow                    +0.142 ns                   +0.136 ns
sign-off hold, fast                     -0.007 ns (2 endpoints)     +0.018 ns
sign-off slew, worst pin                ``A_WEN`` 0.681 ns (over)   ``A_WEN`` 0.545 ns (limit 0.595)
IR drop                                 pass                        0.105%
power (workload, typical)               \-                          56.9 mW
core clock insertion and skew           \-                          2.63 ns mean, 0.448 ns
placed cells, utilization               \-                          38,997, 64.9%
mutants                                 28/30, 16/20                28/30, 16/20
======================================  ==========================  ==========================

The sign-off run read the top's RTL as it stood after the scheduler changes, and its bench item ran
before the next RTL change landed, so a third run reads the landed commit (``make signoff`` repeats all
of it).
