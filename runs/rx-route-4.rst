Top on the committed RTL with strong reset trees
================================================

The placement of ``rx-route-3`` (RTL of ``dc87c5f``, flow of ``20aefd1``,
``runs/rx-place-8.rst``: WNS -0.53 ns, TNS -106.8 ns at slow) was copied into
a build of its own, and the tree step, global and detailed route, the final
report and the GDS ran again with the flow of ``238babb``
(``make rx-do-cts rx-do-route rx-do-finish rx-do-gds NUM_CORES=8``). What the
tree step does differently from ``rx-route-3``:

- The 35 root drive buffers lose the dont_touch mark that the older floorplan
  gave them, so that global_connect joins their supply pins
  (``flow/topaz_rx/pre_cts.tcl``; 35 released).
- After the tree, the buffers of the reset trees below each reset
  synchronizer become ``sg13g2_buf_4`` (``flow/lib/reset_tree.tcl``):
  1,857 buffers, 1,855 of them from ``sg13g2_buf_1`` and ``_2``. On
  ``rx-route-2`` the core reset's tree of ``sg13g2_buf_1`` missed recovery by
  1.05 ns at slow; a trial with ``sg13g2_buf_8`` on ``rx-route-3``'s tree took
  the placed recovery slack from +0.62 to +3.43 ns.
- Strings of rebuffer cells are taken out before the setup repair (97 cells)
  and after it (192 cells), with the rule of that commit: every rebuffer that
  drives another one alone or is driven by one.

Clock tree and repair
---------------------

The tuning found the same 272 branches as in ``rx-route-3`` (target 4.625 ns,
from -0.128 to +0.524 ns) and left them between -0.107 and +0.214 ns, with 33
branches still late. Hold repair at the 0.20 ns margin inserted 3,868
buffers for 11,675 endpoints; the setup repair after it ended at -2.090 ns on
the enable of the scheduler's ``g_running_code[3]`` gate (1,331 failing
endpoints). The recovery path of the core reset now has +0.53 ns at slow
with placement parasitics.

The removal of 192 rebuffer cells after that last repair cost 1.85 ns: the
worst slack read -3.94 ns on the saved database (``report_checks`` on
``4_cts.odb`` with placement parasitics), on the class accumulators'
continue control::

    -3.942  268  u_replica_sub.prepare_continue[] -> g_accumulate[].g_class[].class_i_q[]
    -3.669   13  u_replica_sub.prepare_continue[] -> g_accumulate[].carry_i[]
    -2.880    4  u_scheduler.command_seen_context[] -> g_running_code[].u_running_gate (GATE)
    -2.300  288  u_replica_sub.prepare_continue[] -> g_accumulate[].g_class[].class_q_q[]
    -1.632   32  u_scheduler.command_seen_context[] -> u_scheduler.run_epoch[]

On one such path the data delay grew from 7.4 ns after placement to 10.5 ns:
an ``sg13g2_xor2_1`` that had driven a rebuffer now drives the long net
itself (1.11 ns), and the clock arrives 0.5 ns later at the launching
register than at the capturing one. Among the removed cells were buffers that
split a net's loads, not only strings. The rule now takes out only runs of
three or more rebuffers each of which drives the next alone (``9167f5a``,
``runs/rx-route-5.rst``).

Global route
------------

No overflow on any layer (39.76% of the resources), 12 min 39 s on 8
threads. WNS -3.83 ns, TNS -1,557 ns at slow with global-route parasitics,
on the path above (``u_replica_sub.g_accumulate[0].carry_i[0]`` to
``g_class[15].class_i_q[12]``).

Detailed route
--------------

The router went from 29,552 violations through 6,137, 5,126, 43 and 2 to none
in 41 minutes on 8 threads. Antenna repair then found 52 nets and inserted
118 diodes; the route after them ended clean with 2 nets still over the
ratio, which took 2 more diodes and one more route to none. The stage took
1 h 23 min in all; total wire length is 6.41 m.

Final report and GDS
--------------------

The flow's final report gives WNS -4.75 ns and TNS -1,828 ns at slow on the
routed database; the GDS was written at 19:27, 1 h 54 min after the tree step
started.

Sign-off
--------

A full ``signoff run signoff/topaz_rx.toml --record -j 6`` read this database
(``build/topaz_rx`` pointing at this build, the partition's own sign-off
folder beside it) and ended SIGNOFF FAIL in 44 min: 24 checks passed, grid,
ir and levels failed, slack, clocks and electrical were open. The report is
kept beside the build (``so-rx-route-4``); the figures it wrote to
``runs/signoff.csv`` were replaced by the run on the ECO round's database
where that run ended (see below).

- ``drc`` passed with the main rules: no marker. The kit's extra rules are
  left out at the top, as a release leaves them out (``[decks]`` in
  ``signoff/topaz_rx.toml``). The partition is a black box there, since its
  own run passed drc and lvs on the same GDS. A run of the same check on
  ``rx-route-3``'s GDS from a folder without the partition's run read the
  partition flat and failed only on ``metal1_pin_Offgrid``: 4,096 markers,
  each on a corner of a metal1_pin shape that the kit's own
  ``RM_IHPSG13_1P_256x32_c2_bm_bist`` draws off the 5 nm grid
  (``make drc-kit-markers`` traces them).
- ``lvs``, ``gatesim`` (24 of 24), ``equiv``, ``rtl``, ``crossings``,
  ``structure``, ``placement``, ``antenna``, ``routing``, ``parasitics``,
  ``corners``, ``macros``, ``sdc``, ``constrained``, ``exceptions``,
  ``bench``, ``coverage``, ``mutants``, ``size`` and ``goals`` (499.25 MS/s)
  passed.
- ``grid`` and ``ir`` passed on every item (VDD 0.144%, VSS 0.114% static
  drop), and failed only on their pending rows, which the drive buffers'
  supplies had needed on ``rx-route-2``; the rows are gone.
- ``power``: 317.9 mW on the workload at typical, 234.4 mW of it in the four
  partitions at 56.9 mW each and the SRAMs. The 86.9 mW of ``rx-route-2`` came
  from a run without the partition's sign-off folder, where each partition
  counted with nothing.
- ``levels`` failed: the partition's run (08:25) says OPEN, and three top RTL
  files that its bench reads changed after it (``dc87c5f``).
- ``slack`` (open): setup -5.472 ns at slow at 1,781 of 22,487 endpoints
  (``prepare_continue[0]`` to ``g_accumulate[0].g_class[15].class_i_q[12]``),
  -0.293 ns at typical, +1.980 ns at fast; func hold -0.133 ns (slow),
  -0.109 ns (typical) and -0.117 ns (fast) at up to 11 SRAM data inputs of
  ``u_sample_buf``; shift output hold of ``scan_out[0..3]`` -1.515 ns (no
  delay cells yet), shift hold -0.003 ns (slow) and -0.035 ns (fast) at 2 and
  8 endpoints.
- ``electrical`` (open): 277 pins over the slew limit at slow, the worst on
  ``test_mode`` (5.18 ns, 141 loads and their antenna diodes with no buffer,
  since the flow's port buffering skips inputs under case analysis), 48 over
  the capacitance limit (``u_scheduler.ctl_excl_lag[20]`` 676 fF against
  600); ``port_buffers`` failed on six scan_in ports, which stitching joins to
  their flip-flops after port buffering.
- ``clocks`` (open): func port skew within limits; core clock mean arrival
  4.399 ns at slow; 47 clock pins at typical reach 201 ps of slew against 150
  (``u_replica_sub.g_queue[0]`` registers behind an ``sg13g2_buf_16`` leaf
  buffer whose eight sinks lie far apart); shift port skew 3.17 ns against
  1.2 (one test clock on the lane and core trees).
