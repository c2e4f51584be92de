Top setup lost between placement and global route
=================================================

``rx-place-9`` placed the top at -0.346 ns (TNS -45.9 ns, 305 endpoints) with
ideal clocks and placement parasitics at slow. The same placement read
-2.365 ns (TNS -1,105.8 ns, 1,371 endpoints) after the tree step and global
route of ``rx-grt-6``, in the build of ``rx-route-6``. We timed the 1,371
endpoints that fail at global route in three states of that build:
``3_place.odb`` as placement saw it, ``5_1_grt.odb`` with placement parasitics
and propagated clocks, and ``5_1_grt.odb`` with global-route parasitics. The
differences for each endpoint split its loss into five parts:

- launch clock: the launching register's latency, with the clock-to-output
  change that the real clock slew brings
- capture clock: the capturing pin's early latency, reconvergence credit and
  setup time
- netlist: the cells that the tree step added, resized or moved, hold buffers
  apart
- hold buffers on the setup path
- wire: global route against the placement estimate

Loss by path group
------------------

Mean change per endpoint in ns, negative where slack is lost. The clock
column is launch plus capture.

======================  =====  ==========  =======  ======  =======  ======  =======  ======  ======
group                   count  placed WNS  grt WNS  launch  capture  clock   netlist  hold    wire
======================  =====  ==========  =======  ======  =======  ======  =======  ======  ======
register to register    1,316  -0.346      -2.257   -4.915  +4.615   -0.300  -0.243   -0.230  -0.342
SRAM to register        28     -0.165      -0.719   -5.057  +4.462   -0.595  -0.006   0.000   +0.129
register to root gate   6      -0.271      -2.365   -5.002  +3.257   -1.745  +0.010   0.000   -0.141
register to other gate  21     +1.225      -1.723   -4.904  +3.550   -1.354  -0.468   -0.667  +0.408
all                     1,371  -0.346      -2.365   -4.919  +4.590   -0.329  -0.241   -0.231  -0.320
worst 100               100                                          -0.451  -0.948   0.000   -0.395
======================  =====  ==========  =======  ======  =======  ======  =======  ======  ======

No path into or out of a partition fails at global route. The partitions'
``core_clk`` pins arrive at 1.84 to 2.16 ns, which with the model's own tree
(2.21 ns late) lands close to the top's registers.

Clock tree
----------

The top's 9,493 ``core_clk`` registers arrive at 4.87 ns on average (4.13 to
5.17 ns). The branches part right below the root gate ``u_datapath_gate``, and
each carries its own chain of delay buffers, so a register path has about
3.8 ns of tree on each side with no reconvergence credit. The worst register
path shows it (launch, then capture)::

     0.184    0.877 ^ u_datapath_gate.u_cell_drive/X (sg13g2_buf_16)
     0.190    1.067 ^ clkbuf_0_datapath_clk/X (sg13g2_buf_16)
     ...      17 delaybuf_* cells
     0.002    4.911 ^ u_replica_sub.g_accumulate[0].carry_q[0]$_DFF_PN0_/CLK
     ...
     0.003   11.853 ^ u_replica_sub.g_accumulate[0].g_class[14].class_q_q[12]$_DFF_PN0_/CLK
     0.102   11.725   clock reconvergence pessimism

Late launch less early capture and reconvergence cost the register paths
0.30 ns on average (0.26 ns median, 0.60 ns at the 90th percentile).

The clock gates stand where their trees start: the root gate at 0.47 ns, the
gates fixed beside the root for the scheduler, register port, report link,
deskew and lane outputs at 2.87 to 4.44 ns, and the gates below the root gate at 2.47 to
4.62 ns. An enable path from a register at 4.9 ns to a gate at 3.39 ns loses
about 1.7 ns that ideal clocks never show, so the worst endpoint at global
route is ``u_scheduler.g_running_code[2].u_running_gate`` (-0.233 ns placed,
-2.365 ns routed).

Netlist and hold buffers
------------------------

The tree step added 3,500 ``sg13g2_buf_16`` tree buffers, 506 delay buffers
and 9,713 ``sg13g2_dlygate4sd3_1`` hold cells (its log reports 6,547 hold
buffers from its hold round), about 92 mm of cell width in 2.1 mm2 of rows.
Legalization then moved 22% of the placed cells by more than 5 um (99th
percentile 90 um). On the worst 100 endpoints this costs 0.95 ns: the carry
path of the class accumulators keeps its cells, but each drives about twice
the load that it did at placement (``_46525_`` 0.007 pF placed, 0.016 pF
after the tree, placement parasitics both times).

A fifth of the failing endpoints carry hold buffers, 1.1 ns on average among
them. The worst case is 1.43 ns of hold buffers on the output of
``u_replica_sub.generator_index[1]``, which sets 86 endpoints failing by up
to 1.72 ns, all of which passed at placement.

Wire estimate
-------------

With the tree's netlist and propagated clocks, global route took 0.31 ns from
the failing endpoints on average against the placement estimate. Scaling the
estimate's signal resistance and capacitance together gives:

=====================  ===========  ============  ===========
scale                  mean error   worst slack   TNS (ns)
=====================  ===========  ============  ===========
1.00 (kit's values)    +0.308       -2.042        -743.7
1.15                   -0.086       -2.628        -1,302.5
global route                        -2.365        -1,105.8
=====================  ===========  ============  ===========

The mean error is placement's slack less global route's over the 1,371
endpoints, so a scale of 1.12 removes it.

Fix
---

The resize stage (``flow/topaz_rx/repair_placed.tcl``) now times the tree
that the tree step will build before its setup rounds:

- every register clock pin gets the mean late arrival of its clock (core
  4.87 ns, lanes 1.05 to 1.44 ns)
- each clock gate gets the latency of its place in the tree: 0.35 ns plus
  1.82 ns per mm of its registers' mean distance from their centre, plus
  0.38 ns per mm from a gate fixed at the root to that centre, below the
  registers' latency (fit over the 329 gates that drive registers, 0.11 ns
  rms), with 0.47 ns for the root gate and 1.36 ns for the partition gates
- partition clock pins get 4.11 ns (2.00 ns at the pin and the model's tree,
  which counts only with propagated clocks) and the SRAMs 4.99 ns
- the setup uncertainty grows from 0.23 to 0.53 ns for the skew and derate
  between registers
- the wire estimate is scaled by 1.12

Read this way, ``rx-place-9``'s placement comes to -2.388 ns against -2.365 ns
at global route. The placed judgement still misses the tree step's own
netlist changes (0.24 ns on average, 0.95 ns on the worst 100) and its hold
buffers, and it is 0.9 ns pessimistic on the 30 paths into the partitions,
which pass at global route by 0.6 ns. The table in the next section gives the
figures.

Placement repaired against the tree
-----------------------------------

The resize stage, detailed placement, the tree step and global route were run
again from ``rx-place-9``'s global placement (``3_3_place_gp.odb``, same
partition views) with the judgement above and ``NUM_CORES=3``. The setup
rounds, as the resize stage's log gives them (judged, before legalization)::

    round 1 (repair_tns 5)             -8.482 to -2.877 ns; 78 chained rebuffer cells removed
    round 2 (repair_tns 5)             -2.781 ns; 91 chained rebuffer cells removed
    round 3 (repair_tns 20, 300 it.)   -2.737 ns; 68 chained rebuffer cells removed
    weak drivers                       231 sg13g2_buf_8 beside gates on nets over 150 um
    round 4 (repair_tns 20, 100 it.)   -2.363 ns, 973 endpoints; 59 chained rebuffer cells removed

The placement fills 50.5% of the rows, and ``make check-floorplan-rx
check-place-rx`` passes on it. The tree step inserted 4,355 hold buffers
(6,547 before), and global route ended with no overflow (7,902,489 um of
wire).

======================  ============  ============  ============
slow corner             placed,       placed,       global route
                        ideal clocks  judged
======================  ============  ============  ============
setup WNS, rx-grt-6     -0.346        -2.388        -2.365
setup WNS, rerun        -0.782        -2.270        -2.318
setup TNS, rx-grt-6     -45.9         -492.4        -1,105.8
setup TNS, rerun        -128.5        -488.5        -1,001.9
failing, rx-grt-6       305           1,201         1,371
failing, rerun          457           901           1,223
======================  ============  ============  ============

Judged placement and global route now agree within 0.05 ns on the worst
slack, and the worst endpoint is the same. It is the enable of
``u_scheduler.g_running_code[*].u_running_gate``, 38 cells deep from
``u_scheduler.command_seen_context[1]``, which no setup round can mend
because the gate sits at the root (3.40 ns) and its enable starts at a leaf
(4.87 ns). That path needs a change in the scheduler or its gate, not in
placement. Global route improved by 0.05 ns and 104 ns of TNS.

The calibration held on the rebuilt tree: the registers' mean late arrival
was 4.86 ns, and the gate model's error over the 329 gates was 0.02 ns on
average (0.13 ns rms).

The worst 100 endpoints at global route still lose 1.08 ns from their judged
placed slack, nearly all of it in the tree step's netlist (0.93 ns): the
tree, delay and hold buffers push the placed cells aside and lengthen their
nets. TNS therefore doubles between placement and global route. Placement
does not see this, and reserving room for the tree's buffers (or fewer delay
buffers in the gated branches) is the next step.

Not done or not checked
-----------------------

- The judged figures come from our own timing session (``3_place.odb`` with
  the judgement sourced, placement parasitics); the flow's own measurement
  still times ideal clocks, so its placed WNS (-0.782 ns) is no longer the
  figure that predicts global route.
- The 30 paths into the partitions are judged 0.8 to 0.9 ns pessimistic,
  mostly the core reset, whose tree the tree step strengthens.
- Hold buffers that the tree step puts at drivers shared with setup paths
  are not judged at placement.
- No detailed route, ECO round or sign-off run read the rerun.
