Top clock tree: partitions from the port, a buffer every 200 um
================================================================

The tree of ``rx-grt-7`` (RTL of ``690c06a``) put the core registers of both levels 6.485 ns behind the
``core_clk`` pin at slow, against 5.1, with 0.992 ns of skew against 0.8. We traced the clock paths on
its database:

* The partitions' registers lie 2.19 to 2.75 ns (mean) below their pins, the latest of the tree. The
  tree builder reached the partition gates, which sit beside the pin, through five root levels that run
  500 um north-east to the centre of the root's sinks and back, and four to seven delay buffers. The
  partition pins came 3.1 ns after the port.
* The builder then balanced the top's registers to the partitions' registers, with a chain of 25 delay
  buffers below the datapath gate (2.5 ns).
* Every gated branch starts at its gate's row and runs to the centre of its registers with a buffer
  every 100 um: one register of ``replica_sub`` sat 30 ``sg13g2_buf_16`` deep.

Two changes followed. The tree tuning (``flow/topaz_rx/tune_clock.tcl``) now connects each partition
gate to the port's own net and removes the buffers left without a load, and tunes the top's branches to
the partitions' mean register arrival instead of the top's own mean, which takes the delay chains out.
The partition's mean late latency (2.703 ns) is read from its clock table, written with its views,
instead of a figure copied from an older partition. ``CTS_BUF_DISTANCE`` went from 100 to 200 um.

=====================================  =================  ==================  ==================
core_clk over both levels, slow        ``rx-grt-7``       ``rx-place-12``,    ``rx-place-12``,
(placement estimate after the tree)    old tuning         port, 100 um        port, 200 um
=====================================  =================  ==================  ==================
partition pins                         3.08 to 3.18 ns    1.20 to 1.47 ns     1.20 to 1.47 ns
insertion (limit 5.1)                  6.485 ns           5.708 ns            4.913 ns
skew (limit 0.8)                       0.992 ns           2.044 ns            1.287 ns
tuning: branches still late            14                 114 (up to 1.69)    116 (up to 0.91)
=====================================  =================  ==================  ==================

The insertion now meets its limit, and the skew does not. The earliest register is inside a partition
(3.39 ns) and the latest are ``replica_sub`` registers below deep gated trees (4.68 ns), which hold no
delay buffer that the tuning could take out. The skew needs shorter gated branches in ``replica_sub``
(the gate moved to the root of its tree, or one gate per cluster of registers), or the partition pins
delayed to the middle of the top's spread, which leaves about 0.93 ns with today's branches. Neither
was tried. The figures are from ``make clock-trees-rx`` on the tree step's database with the placement
estimate, not from a routed database.
