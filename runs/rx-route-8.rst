Top on the 1.8:1 outline: global route, the stalled detailed route and the hold buffers behind it (rx-grt-10, rx-route-8)
=========================================================================================================================

The tree of ``rx-place-13`` (RTL of ``fb77601``, 1.8:1 outline) had stopped at global route with an
overflow of 23 (``rx-grt-9``). We restarted from that tree at 8 threads, changing only the global
route settings, and then read why detailed routing did not converge.

Global route
------------

All of ``rx-grt-9``'s overflow sat in one column of global cells (x 194.4 to 201.6 um, y 122 to 245 um)
just north of the west SRAM pair, where a TopMetal1 supply strap drops a via stack to every VDD rail and
26 to 27 horizontal wires met a capacity of 25. A region adjustment can only lower capacity, so the
layer adjustments were changed for the whole core.

==========================================================  ==============  ============================
settings                                                    route overflow  after the antenna repair
==========================================================  ==============  ============================
Metal3 0.25, Metal5 0.09 (``rx-grt-9``)                     23              not reached
Metal3 0.2, Metal5 0                                        0               GRT-0232 after 100 diodes
Metal3 0.1, Metal5 0.09                                     0               GRT-0232 after 87 diodes
Metal3 0.1, Metal5 0.09, repair with ``-allow_congestion``  0               18 violations left
==========================================================  ==============  ============================

The stock antenna repair reroutes without ``-allow_congestion``, and the diodes' moves overflowed the
same west cells. It now runs in ``flow/topaz_rx/post_global_route.tcl``. Global route took 9 minutes.

Detailed route
--------------

================  ======  ======  ======  =====  =====  =====
iteration         0       1       2       3      4      5
================  ======  ======  ======  =====  =====  =====
violations        61,550  22,559  21,168  3,414  2,776  2,570
================  ======  ======  ======  =====  =====  =====

``rx-route-7`` (1.71:1) reached no violation at its fifth iteration. Here every one of the 2,570 left
after 55 minutes lay at x 0 to 400 um, y 100 to 400 um, so the run was stopped. That area, the band's
west end above the west SRAM pair, held 117,181 um2 of cells in 120,000 um2 of rows (98%):

* 975 scan flip-flops, most of them ``replica_sub``'s rotated taps of slot 1, fed from the SRAM pair;
* 1,304 hold delay cells (``sg13g2_dlygate4sd3_1``) and 890 buffers.

The whole top held 10,028 hold cells, and 7,564 of their loads were scan data pins. The tree step had
found 11,725 hold endpoints and inserted 8,783 buffers against the flow's 0.20 ns hold margin. The
chains were stitched by location alone, so 7,605 of the 10,930 shift pairs joined flip-flops of two
different clock nets, whose gated branches differ by up to a few tenths of a nanosecond.

Changes
-------

* Chains visit each clock net's flip-flops together (``flow/lib/scan_stitch.tcl``). On this placement
  380 of 10,930 shift pairs then cross clock nets.
* The top's flow repairs hold with a 0.05 ns margin, and the ECO round mends what sign-off's parasitics
  show. On the same placement the tree step then found 2,809 hold endpoints and inserted 1,777 buffers,
  with the gate drive below; its WNS after repair was -1.388 ns (TNS -502, 1,024 endpoints) against
  -1.862 ns (TNS -1,065, 1,349 endpoints).
* A clock gate whose loads lie over 100 um away drives them through an ``sg13g2_buf_16`` beside it, in
  the tree step (26 gates here) and in the top's ECO round. On ``rx-eco-4`` the prepare gate took
  0.69 ns into 121 fF with 0.77 ns of slew, and its registers launched 1.34 ns after the class registers
  they feed. With the buffer the class sum paths read -0.50 ns instead of -0.96 ns and TNS -134 ns
  instead of -267 ns at slow, timed on that database before any reroute. In the partition the same
  buffer took setup from +0.352 to +0.034 ns and fast hold from +0.028 to -0.048 ns after routing, so
  only the top asks for it (``ECO_GATE_REACH``).
* The ECO round twins a clock buffer that drives more than 8 loads or leaves a register's clock pin
  over 0.2 ns of slew at slow, and upsizes drivers over their capacitance limit. On ``rx-eco-4`` that
  is 7 root buffers at fanout 16, the leaf above ``fetch_slot`` and ``order_slot`` (0.338 ns at slow,
  0.276 ns at typical) and three drivers. The clock edits come ahead of the timing repairs.

Not done: no sign-off ran on this database, and the changes above were judged at the tree step and on
``rx-eco-4`` only.
