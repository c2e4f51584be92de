First placement of the top
==========================

The first synthesis of ``topaz_rx`` (the partition read from its placed
views) gave 109,610 cells, 58,525 of them ABC buffers that the floorplan
removes, 8,573 flip-flops and 51,077 other cells. The plan counted about
14,000 cells of the top's own. ``replica_sub`` alone comes to about 34,500
generic cells before mapping, against about 900 for ``deskew`` and 3,100 for
``scheduler``.

Band height
-----------

The partitions (889.44 x 1413.72 um) and three 30.24 um channels fix the core
width at 3648.48 um. We sized the band from the top's own cells at 50%: the
estimate of 1.013 mm2 of placed cells needs 2.026 mm2 of rows, the four SRAMs
with their keep-outs take 0.323 mm2, and the 10 um keep-out under the
partitions 0.036 mm2. That gives 653.94 um (173 rows), where the plan had
about 300 um. The die is 3688.80 x 2105.46 um, 1.75:1, outside the 2:1 +-10%
that the plan asks for; the aspect only returns once the top's logic is near
its estimate. The floorplan check on the placed database::

    [INFO FLW-0920] pass: utilization 49.8% of 2016769 um2 of rows (target 50% +-3)

Setup repair
------------

After global placement and repair_design, 4,834 endpoints missed setup, the
worst by 8.7 ns. Repair of all of them ran 460 iterations in 12 minutes and
had reached -4.14 ns when we stopped it::

    460* | 18 | 221 | 119 | 0 | 107 | +0.0% | -4.137 | -1602.2 | -9760.3 | 4834 | u_replica_sub.sub_data\[31\]$_DFFE_PN0P_/D

The top now repairs the worst 5% of endpoints at placement (TNS_END_PERCENT =
5 in its config.mk), which took 9 minutes and ended at -4.06 ns.

Worst paths
-----------

The misses are logic depth in the RTL, not distance. The worst path of each
unit after placement:

==============  ========  ==================================================  ====
unit            slack ns  path                                                pins
==============  ========  ==================================================  ====
scheduler       -4.06     u_reg_port.command_context -> slot_a                60
replica_sub     -3.86     u_sample_buf.replay_running -> sub_data             114
g_lane          -2.71     read_pointer -> read_pointer (deskew pop decision)  40
reg_port        -2.32     access_addr -> partition_read_data                  24
sample_buf      -1.66     replay_running -> due_gap                           60
rpt_link        -1.41     u_scheduler.slice_valid -> rpt_data                 62
deskew          -1.34     lane 0 FIFO entry -> word_data (6.0 ns bound)       44
stream_bcast    -1.24     u_sample_buf.replay_running -> sub_strobe           48
==============  ========  ==================================================  ====

Violating endpoints by unit: replica_sub 3,560, scheduler 583, deskew 308,
sample_buf 146, rpt_link 58, reg_port 25, the four lane receivers 75,
stream_bcast 11. The replica path runs from the replay state through the source
select, the replica and the subtraction in one cycle, about 13 ns of gates at
the slow corner. The partition read data of ``reg_port`` is a 4:1 select of the
four partitions' ``cfg_rdata`` across 3 mm in one cycle.

================  ===========  ===========
figure            global place placed
================  ===========  ===========
setup WNS (ns)    -14.78       -4.06
setup TNS (ns)    -13,630      -8,402
hold WNS (ns)     -0.62        -0.60
cells             68,217       68,875
cell area (um2)   991,063      1,004,170
================  ===========  ===========

Second run
----------

The committed ``rtl/files_rx.f`` and newer top RTL (104,089 cells at
synthesis, 54,941 of them ABC buffers) placed at -3.07 ns with the same
scripts. The worst paths per unit are now ``replica_sub`` -3.07 (108 pins,
``gen_position`` to ``prepare_term_i``), ``scheduler`` -2.78 (90 pins, from
``u_reg_port.index_value``), ``rpt_link`` -2.47 (50 pins, from
``u_scheduler.slice_valid``), ``deskew`` -0.37 and ``sample_buf`` -0.36.
Violating endpoints: replica_sub 1,580, scheduler 343, rpt_link 127, deskew
72, sample_buf 10, reg_port 2, stream_bcast 1.

The flat placer does not follow the band arrangement of the plan. The medians
of the units' cells lie at x = 692 um for the lane 0 receiver (its pins are at
x = 1720 um), 3105 um for ``deskew`` and 2592 um for ``stream_bcast`` (the
middle of the die is 1844 um), while ``scheduler``, ``reg_port`` and
``rpt_link`` do sit at the east end.

================  ===========  ===========  ===========
figure            run 1 gp     run 1 placed run 2 placed
================  ===========  ===========  ===========
setup WNS (ns)    -14.78       -4.06        -3.07
setup TNS (ns)    -13,630      -8,402       -3,311
hold WNS (ns)     -0.62        -0.60        -0.74
cells             68,217       68,875       65,563
cell area (um2)   991,063      1,004,170    982,684
utilization       49.1%        49.8%        48.7%
================  ===========  ===========  ===========

Smaller partitions and top
--------------------------

Both levels then shrank in the RTL. With the partition at 822.72 x 1307.88 um
the core width is 3381.60 um. A run with a 687.96 um band (from the 0.983 mm2
of the second run) filled the rows to 47.0%, at the edge of the target, since
the top had dropped to 92,454 cells at synthesis (48,052 ABC buffers, 8,976
flip-flops). We sized the band again from that run's 0.922 mm2: 1.844 mm2 of
rows, 650.16 um (172 rows). The die is 3421.92 x 1995.84 um, 1.71:1.

The lane receivers now sit beside their pins (medians at x = 1354, 1646, 1950
and 2563 um for lanes 0 to 3), but ``deskew`` (2788 um) and ``stream_bcast``
(2168 um) still lie east of the middle (1711 um). The worst paths of the last
run:

==============  ========  ==================================================  ====
unit            slack ns  path                                                pins
==============  ========  ==================================================  ====
replica_sub     -3.09     u_sample_buf.due_gap -> total_high_q                96
scheduler       -2.59     slice_valid -> slice_valid                          90
rpt_link        -2.36     u_scheduler.slice_valid -> rpt_data                 104
deskew          -1.95     lane 1 FIFO entry -> word_data (6.0 ns bound)       38
reg_port        -1.52     access_addr -> partition_read_data                  22
sample_buf      -1.17     u_deskew.word_strobe -> last_index                  42
==============  ========  ==================================================  ====

Violating endpoints: replica_sub 2,234, scheduler 277, sample_buf 252,
deskew 137, rpt_link 128, stream_bcast 46, reg_port 23.

================  ===========  ===========  ===========
figure            run 3        run 4 gp     run 4 placed
================  ===========  ===========  ===========
band (um)         687.96       650.16       650.16
setup WNS (ns)    -3.56        -15.24       -3.09
setup TNS (ns)    -2,777       -18,011      -3,245
hold WNS (ns)     -0.61        -0.45        -0.47
cells             59,041       58,991       59,675
cell area (um2)   922,113      921,982      936,762
utilization       47.0%        50.3%        51.1%
================  ===========  ===========  ===========

Timing is with ideal clocks, placement parasitics and the partition's placed
views. The first run used a file list written for it, since
``rtl/files_rx.f`` did not exist yet. Nothing past placement was run.
