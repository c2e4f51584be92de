Setup repair at placement
=========================

With the re-derived outline and the new RTL, the placed partition missed setup
by 1.2 ns on four bits of the correlator line register::

    u_bank.line_q[3]$_DFFE_PN0P_/D (sg13g2_dfrbpq_1)    7.04    8.25   -1.22 (VIOLATED)
    u_bank.line_q[7]$_DFFE_PN0P_/D (sg13g2_dfrbpq_1)    7.05    8.26   -1.21 (VIOLATED)

The path starts at ``u_input.symbol_start`` and runs through about 25 gates of
the window arithmetic, which takes 5.5 ns. The rest is two minimum-size gates
on long nets toward the bank::

    2    0.087    1.186    0.995    6.545 v _65514_/Y (sg13g2_nand3_1)
    1    0.065    0.989    0.963    7.509 ^ _65516_/Y (sg13g2_o21ai_1)

Their slews stay within Liberty's limit, so repair_design left them, and the
stock flow does not repair setup before the clock tree. We added
``flow/lib/repair_placed.tcl`` as POST_RESIZE_TCL at both levels: it runs
``repair_timing -setup`` on the globally placed design, ahead of
legalization. It resized four gates and inserted five buffers::

    final |       0 |       4 |        5 |      0 |     4 |    +0.0% |    0.040 |        0.0 |        0.0 |      0 |

====================  ==========  ==========
figure                before      after
====================  ==========  ==========
setup WNS, slow (ns)  -1.215      +0.151
setup TNS, slow (ns)  -5.907      0.000
placed cells          39,486      39,491
cell area (um2)       573,857     573,935
utilization of rows   52.7%       52.7%
====================  ==========  ==========

The hold figure (-0.598 ns, SRAM data and address pins with ideal clocks) is
for the clock tree step. The 25-gate path keeps 1.5 ns of margin at placement
and is the first to watch once the tree and extracted parasitics are in.
