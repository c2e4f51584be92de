Top routed from rx-place-9
==========================

``rx-route-6`` takes the placement of ``rx-place-9`` through the tree step,
global route, detailed route, fill and GDS in the same build, with the flow
of ``cbd5542`` and ``NUM_CORES=8``.

The first tree step stopped in its design repair on ``EST-0104``
(inconsistent parasitics): the reset trees' buffers are swapped through the
database after the parasitics were estimated, and on this placement no
rebuffer chain was removed in between, which had left the estimator
consistent on ``rx-route-4`` and ``rx-route-5``. The step now estimates the
parasitics again after the swaps, and the second start ran through.

======================  ============  ============
slow corner             rx-route-5    rx-route-6
======================  ============  ============
placement               rx-route-3    rx-place-9
placed WNS (ns)         -0.53         -0.346
global route WNS (ns)   -2.65         -2.36
global route overflow   0             0
final report WNS (ns)   -3.14         -2.46
final report TNS (ns)   -1,485.3      -1,066.0
router violations       0             0
======================  ============  ============

The tree step's own tuning left 29 of 272 branches late (33 on
``rx-route-5``). The detailed route reached no violation after its first
passes and again after the antenna round. The flow's final report, before any
ECO round, lists 1,349 setup and 42 hold endpoints at slow (worst hold
-0.38 ns at a sample buffer SRAM's data input), 141 slew, 13 capacitance and
6 fanout misses.

No ECO round and no sign-off run has read this build yet. Its ECO round and
sign-off are the next step for the top, since it starts 0.68 ns better than
``rx-route-5`` did before ``rx-eco-3``.
