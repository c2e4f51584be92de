Top placement without timing-driven global placement
====================================================

In ``rx-place-6`` the worst path (-5.60 ns) ran through one multiplier of
``replica_sub`` whose cells stood up to 1.3 mm apart, although every register
of its cone (``source_i_q``, ``source_q_q``, ``cosine_q``, ``product_common``)
lay within 750 um. Each of its nets had two or three pins::

    _66814_ sg13g2_xnor2_1 at 65 264
      A net net24113 pins 2 x 65-1336 y 264-521
    _66815_ sg13g2_xnor2_1 at 1315 661
      A net net24004 pins 2 x 418-1315 y 226-661

We placed the same floorplan database (``3_2_place_iop.odb``) again with four
settings of global placement alone, at four threads each, and read where the
cells of that cone ended up:

=======================================  =============  ==========================
global placement                         time           cells of the cone, x (um)
=======================================  =============  ==========================
timing and routability driven (flow)     about 40 min   65 to 1410
wirelength only                          43 s           1035 to 1198
routability driven                       148 s          585 to 757
wirelength, cells held to the band       36 s           488 to 536
=======================================  =============  ==========================

The timing-driven mode, with the buffering of ``scan_en`` and the core reset
that it runs inside placement, scattered the cone; the other modes kept it
together. ``GPL_TIMING_DRIVEN`` is now 0 at the top, and the rebuffer strings
that the first round of placement repair leaves (14 cells, 1.4 ns on the old
worst path) are removed before a second round
(``flow/topaz_rx/repair_placed.tcl``).

Result
------

The top was built again from synthesis of ``1d820b6`` with the flow of ``2c8274a``,
``make place-rx VIEW_STAGE=6_final NUM_CORES=8``, on the partition's views
from its routed database. Global placement took 5 minutes in place of 40, and
the whole placement 41 minutes. The floorplan check passes (utilization
49.0% of rows).

==========================  ============  ============
figure                      rx-place-6    rx-place-7
==========================  ============  ============
setup WNS, slow (ns)        -5.60         -1.99
setup TNS, slow (ns)        -385.9        -1,442.3
placed cells                53,365        51,105
cell area (um2)             1,057,703     1,036,358
==========================  ============  ============

The worst path now comes from the sample buffer's FIFO select into the
subtractor's output register, and the rest are spread over many paths of 1.2
to 2.0 ns that cross the band::

    u_sample_buf.fifo_head_select -> u_replica_sub.sub_data   48 endpoints  -1.99  x 1049-2986 um
    u_reg_port.cfg_wdata -> u_scheduler.stream_a               4 endpoints  -1.84  x 2461-3314 um
    u_deskew.word_strobe -> u_replica_sub.generator_index     32 endpoints  -1.75  x 2656-3075 um
    u_replica_sub.engine_slot -> u_replica_sub.g_slot[*]      about 200     -1.72  x 447-2356 um

The subtractor now fills the western two thirds of the band
(``doc/images/topaz_rx_place.png``), while the control units and the sample
buffer's logic sit in the eastern third, so that the register
``engine_slot`` and the sample buffer's FIFO head drive loads up to 1.9 mm
away. The worst slack improved by 3.6 ns, but the total grew, since
placement no longer favours the critical nets. The placement goal of -0.38 ns
is still missed. Paths across the band need a register stage or a copy of
their source register near each group of loads, which is an RTL change.
