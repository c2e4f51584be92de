make signoff R4 at b9349e1: flat timing on the flow's Liberty, leaf skew, chain ends (ctx-route-7, rx-eco-10)
==========================================================================================================

``make signoff SIGNOFF_FLOW_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1`` in the checkout and build folder
of ``runs/rx-route-10.rst``, moved to ``b9349e1``. The partition's round and views repeated with the
same result; the top's second ECO round stopped on unrouted nets, so the top was not signed off in
this run. Figures below name the database they come from.

Flat timing and the level's figure
----------------------------------

``scripts/flat_timing.tcl`` and ``scripts/handoff_readback.tcl`` read the kit's standard-cell Liberty
(revision 0.1.4), while the flow, its timing views and sign-off read the platform's copy (revision
0.1.3). On the sign-off netlists and SPEF of ``rx-eco-9``:

=================  ==========================  ==========================
figure             kit's Liberty (R3)          flow's Liberty (R4, b9349e1)
=================  ==========================  ==========================
func setup, slow   -0.681 ns                   -0.479 ns, TNS -26.990 ns (sign-off: -0.47898, 26.99)
func hold, slow    +0.054 ns                   +0.078 ns
func hold, fast    -0.048 ns, TNS -0.979 ns    -0.003 ns, TNS -0.004 ns
shift hold, fast   -0.048 ns                   -0.003 ns
=================  ==========================  ==========================

The hold left at fast is inside each partition copy (``u_ctxN/u_derotator.read_sum_q[11]``, ``[3]``),
where the partition's own sign-off reads +0.018 ns. Launch (bank gate branch) and capture (register
tree behind its delay chain) part at the partition's clock pin, and the top drives that pin through a
partition gate and a wire buffer (sg13g2_buf_16) where the level assumes sg13g2_buf_4: the first
partition buffer reads 0.27 ns on the launch side and 0.25 ns on the capture side, 21 ps apart from the
level. A test of the partition's round with the corner capacitance (``ECO_CORNER_CAP = slow:1.12
fast:0.88``, as the top's round reads) saw fast hold -0.007 ns at 9 endpoints and mended it to +0.054 ns
with 13 cells, but its Liberty views changed (area +0.375 um2, arcs by up to 0.2 ps), which makes the
top's synthesis run again; it is left for a run from synthesis.

Clock balance and useful skew (probes on rx-eco-9)
--------------------------------------------------

``scripts/probes/skew_balance.tcl`` (``PROBE_TARGET=3.863``, the tree step's target): if every core
branch more than 0.12 ns late were balanced to the target, 189 endpoints would miss setup at slow
(WNS -1.188 ns, TNS -46.9 ns) against 153 (-0.479 ns) now. The worst path launches on a queue entry
register 1.43 ns after its capture (two gate levels: datapath gate, entry gate), and many paths into
such late registers rest on that lateness (``word_data`` from ``replay_due_index``: +1.14 ns). Balancing
the tree alone does not close setup; the core skew limit (0.8 ns) and setup have to be met together with
shorter logic.

``scripts/probes/skew_room.tcl``: of the 153 endpoints that miss, 149 are register captures, and 143
of them launch with enough room that half the difference exceeds their miss. No gated branch moves
them (they sit on replica_sub's ungated register tree or in queue entries), so the round now gives such
a register delay cells at its own clock pin in the second round (``ECO_SKEW_LEAVES``).

Other ECO changes (b9349e1)
---------------------------

- Clock slew: deskew's ``next_symbol`` leaf nets ran 640 to 950 um from their buffers (0.216 ns at
  slow); the twin split left the share farthest from the buffer on it. The buffer now keeps its nearest
  share, and the top's bound is 0.17 ns at slow (17 twins in round 1).
- Insertion bound ``ECO_SKEW_MAX_INSERTION`` 5.05 ns for a moved branch's latest register.
- Chain ends (``flow/lib/scan_ends.tcl``): an end further than 0.3 ns from its clock's mean at slow is
  replaced by a register of its segment within 0.15 ns, nearest the port, whose launches have 1 ns to
  spare. On ``rx-eco-9`` it moved 5 ends (scan_in[5], scan_in[7], scan_out[4], scan_out[6],
  scan_out[7]) with every chain's length unchanged (2518/2519 and 251 flip-flops).

R4 stages
---------

==========================  ======================================================================
stage                       result
==========================  ======================================================================
partition ECO round         6 min, same database; views unchanged
partition sign-off          **SIGNOFF PASS topaz_ctx**, 28 passed, 17 min (``ctx-route-7``)
top round 1                 34 min: 17 clock twins, 79 delay cells at 39 branches, 5 chain ends
                            moved, 908 cells added; estimate -0.395 ns at 151; after routing
                            -0.748 ns at 373 below 0.05 (R3: -0.690 at 312), hold -0.079 ns at fast
top round 2                 290 leaf registers read, 225 delay cells at 159 branches, 1 chain end
                            moved; estimate after repair -0.075 ns at 43 below 0.05; routed with
                            0 violations but 27 nets left open: FLW-0959, round stopped
==========================  ======================================================================

The 27 open nets join a leaf delay cell to its register's clock pin inside one routing cell; the
incremental global route gave them no guide. The round now gives such nets guides of their own over
their pins (``eco.tcl``, LOCAL NETS): on the stopped round's database (``eco_failed.odb``) that gave
guides to the 27 nets, and ``detailed_route`` then ended with 0 violations and every net routed. The
round with this fix has not run yet.

``make signoff`` went on to the own checks on round 1's database and on ``rx-eco-9``'s sign-off
netlists (the top's sign-off had not run): ``clock-trees`` core insertion 5.106 ns and skew 1.620 ns
at slow, 0.946 ns at fast (fail); ``flat-timing`` as in the table above (fail on setup and on
-0.003 ns of hold); the other own checks passed. Its hand-off read-back compared round 1's views with
``rx-eco-9``'s flat timing and failed; neither figure belongs to one database.
