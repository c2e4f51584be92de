Partition bank path shortened in RTL
====================================

The routed partition ``ctx-route-2`` missed setup by 0.027 ns at five ``u_bank.line_q`` endpoints after
three ECO rounds of sizing. The path runs from ``u_input.word_present`` through the window schedule's
12-bit signed distance arithmetic (38 cells, 6.98 ns from clock to D at global route) into the bank,
whose gated branch captures 0.44 ns before the launch (``sg13g2_slgcp_1`` driving 117 fF with a
0.74 ns slew at sign-off).

::

     1   52.7617    0.7157    0.6019    8.3165 ^ _49008_/Y (sg13g2_a22oi_1)
     ...
                    0.0768    0.0001    9.2821 v u_bank.line_q[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                       -0.0265   slack (VIOLATED)

Fix
---

The window schedule now tests chip positions on bit fields of the window base. A word at position
``4r + s`` holds a chip only when ``s`` equals ``B[3:2]``, in lane ``B[1:0]``, and the chip is
``r - B[8:4]``, which leaves a 5-bit subtract and a few compares. With that path shortened the input's
newer-index test came next (-0.157 ns at global route): its 33-bit subtract was fed by the stream select,
which comes late from the start request, so each stream is now compared with the last index taken and the
select picks the result. A Yosys equivalence check of each old and new module proves the outputs equal at
all 318 and 1,287 compared points, and fails on a deliberately wrong copy.

Results
-------

Each column is a run of the flow from synthesis to global route at 2 to 3 threads in a scratch build.
WNS and TNS are the flow's own figures at slow. Overflow was 0 in every run.

=============================  ================  ================  ================  ==========
run                            placement         tree              global route      line_q
=============================  ================  ================  ================  ==========
``ctx-route-2`` (record)       -0.020 / -0.04    -0.163            -0.355 (repair)   -0.027 (sign-off)
committed RTL, rerun           -0.023 / -0.039   -0.297 / -2.04    -0.429 / -3.38    -0.366
window change only             +0.206 / 0        +0.189 / 0        -0.188 / -4.83    +1.074
both changes                   +0.198 / 0        +0.019 / 0        -0.131 / -1.18    +0.997
=============================  ================  ================  ================  ==========

At synthesis (slow, ideal clocks) the ``line_q`` group's logic went from 5.718 ns over 45 gates to
4.071 ns over 26. The worst path at global route is now ``u_cir.stage2_lag_q[0]`` to
``writeback_data_q[0][61]`` through an ``sg13g2_o21ai_1`` that drives 100 fF. The partition bench passes
15 of 15, mutants 28 of 30 and 17 of 20, and the stage count stays at 6 cycles.

A strong buffer behind the bank's gate was tried as well (``buffer_root_gates`` on ``sg13g2_slgcp_1``):
it took the gate's output slew from 0.955 to 0.141 ns and global-route WNS to +0.044 ns, but cut the
partition's insertion by about 0.6 ns, which the top's tree tuning (``tune_partition_ns``) would have to
follow. ``line_q`` does not need it, so it was not kept.

Not run: detailed route, the ECO round and sign-off on this RTL.
