R16: the top's ECO rounds on partition views that carry the derates and the corner capacitance (ctx-route-16, rx-route-16)
==========================================================================================================================

R16 takes R15's build folder (``runs/rx-route-15.rst``) and runs the partition's views and the top's three
ECO rounds again with the flow of ``60921aa``, in a clean clone on a copy of that folder. The change is in
the partition's timing views, which the top's ECO rounds and its sign-off time the four copies on:

- ``flow/lib/derated_model.tcl``: each setup and hold arc of a view carries the 5% derates (late data and
  early clock for setup, the reverse for hold). ``write_timing_model`` sets the derates aside while it
  times the block, and the top's derates reach only a view's delay arcs. The script finds every input's
  margins again with and without the derates, and the search without them must give the model's own
  arcs: 965 arcs within 0.3 to 0.5 ps at slow, typical and fast.
- ``flow/lib/write_views.tcl``: each view reads the flow's SPEF with sign-off's capacitance factor of its
  corner (1.12 at slow, 0.88 at fast), as the ECO rounds already did.
- The top's ECO key holds the partition's Liberty views, so the new views started the top's rounds again
  from R14's routed top, as R15's did.

The partition's database, settings and thread counts are those of R15 (partition 8, top 12, partition
sign-off 3 jobs, top sign-off 12 jobs). Its ECO key holds the clone's path, so its rounds ran again and
gave R15's database byte for byte (the same SHA-256).

Probes on R15 ahead of the run
------------------------------

- ``write_timing_model`` on R15's partition at slow gave byte-identical Liberty with and without the
  derates in the session (OpenSTA ``MakeTimingModel::saveSdc`` moves them aside).
- Flat timing of R15 at slow: the 105 failing endpoints beyond the top's own 29 are all recovery checks
  of ``u_ctx0``'s bank and control registers (TNS -6.949 ns of the -9.296 ns).
- The top of R15 timed on the old slow view read ``u_ctx0/core_rst_n`` at +0.113 ns against -0.188 ns
  flat; over the 115 partition inputs with setup paths under 1.5 ns flat, the view read 0.165 ns more
  slack on average and up to 0.59 ns. With the derated view from the flow's nominal SPEF: -0.117 ns, on
  average 0.009 ns more and up to 0.33 ns; with the derated view on sign-off's slow SPEF (the scaled
  capacitance): -0.222 ns, on average 0.011 ns less and up to 0.27 ns more (the latter at pins with
  over 1 ns of flat slack).
- On R15's routed top with the new slow view, OpenROAD's ``repair_timing -setup`` with the ECO's options
  took ``u_ctx0/core_rst_n`` from -0.222 to +0.305 ns by sizing alone.

Steps
-----

Times are UTC from ``build/signoff/times16.log``:

===========================  =========  ==============================================================
step                         ends at    result
===========================  =========  ==============================================================
start                        18:40      the flow of ``60921aa``, from R15's build folder
partition ECO rounds         18:47      R15's database byte for byte
partition views              18:49      one session per corner, derates in the check arcs
partition sign-off           19:19      3 jobs: **SIGNOFF PASS topaz_ctx** (28 passed)
top ECO rounds               20:11      three rounds from R14's routed top (round 1 to 19:20)
top sign-off                 20:26      12 jobs, 15 minutes: **SIGNOFF OPEN topaz_rx** (28 passed;
                                        open: slack)
hand-off views               20:40      3 threads, from the routed databases and sign-off's SPEF
own checks                   20:50      4 and 6 threads
read-back                    20:51      15 of 16 figures within 0.1 ns
===========================  =========  ==============================================================

**SIGNOFF PASS topaz_ctx** (``ctx-route-16``, 28 passed) with every figure of ``ctx-route-15``: setup
+0.116 ns at slow, hold +0.080 ns at fast, 35,174 synthesized cells, 59.20 mW on the workload at typical.

Top (rx-route-16)
-----------------

The rounds, each judged by the round's own slack report against its 0.05 ns margins at the corners'
capacitance factors. The figures of a routed and extracted result are those of the next session's start,
which reads the constraints before the parasitics.

===============================  ===========================  ========================================
step                             setup at slow                hold
===============================  ===========================  ========================================
routed, before the rounds        -1.172 ns, 995 endpoints     -0.401 ns at slow, -0.250 ns at fast
round 1, after its repair        -1.197 ns, 767 endpoints     +0.050 ns at fast
round 1, routed and extracted    -0.543 ns, 212 endpoints     -0.274 ns at fast, 48 endpoints
round 2, after the clock step    -0.269 ns, 223 endpoints
round 2, after its repair        -0.428 ns, 161 endpoints     +0.050 ns
round 2, routed and extracted    -0.229 ns, 81 endpoints      -0.235 ns at fast, 65 endpoints
round 3, after the chain step    -0.229 ns, 80 endpoints      +0.099 ns at slow, -0.235 ns at fast (9)
round 3, after its repair        -0.230 ns, 77 endpoints      +0.051 ns at fast
===============================  ===========================  ========================================

Round 1 added 748 cells, resized 183 and rerouted 1,943 nets; round 2 added 291 and resized 50; round 3
added 25 and resized 21. Each routed with no violation.

Sign-off on the result gave **SIGNOFF OPEN topaz_rx** (28 passed; open: slack)::

    setup/func/slow: -0.23351 ns, u_replica_sub.g_queue[1].index_q[1] to u_replica_sub.reference_next_symbol[14];
                     26 of 23797 endpoints miss, by 2.199 ns in all
    hold/func/fast:  +0.050491 ns (slow +0.099, typical +0.100)
    hold/shift:      +0.18212 ns at slow, +0.050477 ns at fast
    port_skew/func/core_clk: 0.34591 ns at slow (at most 0.5), 0.21097 at typical, 0.13817 at fast
    slew/typ clock pins: 119.94 ps (at most 150)
    capacitance: 0 pins over; worst u_sample_buf.g_sram[1] A_DOUT[21] 58.65 fF at slow (at most 64)

The 26 setup misses: 25 in ``replica_sub`` (reference next symbol 10, reference symbol 7, generator
index 3, queue totals 2, generator symbol, generator next symbol, an accumulator term) and one in the
scheduler (``u_scheduler.pair_data``). Against R15 (-0.262 ns at 29, TNS -2.347 ns) the worst slack is
0.028 ns better with less TNS. The recovery of the core reset into ``u_ctx0``, which the top now reads on
the derated view, is met: flat timing reads +0.334 ns at that pin (below).

Equivalence, crossings, the gate-level runs, mutants (28 of 30 and 18 of 20), DRC, LVS, antennas, the
grid and IR (0.103%) pass. 328.3 mW on the workload at typical. The picture
``doc/images/topaz_rx_route16.png`` is drawn from this GDS (``scripts/gds_picture.py``, Metal2 to
Metal5).

Own checks
----------

``scripts/signoff.sh --checks`` on R16's databases (``CHECK_THREADS=4 PHYS_THREADS=6``), then ``make
power-idle`` again with ``POWER_RUN=rx-route-16`` to name the run in ``doc/power.rst``:

=====================  ======  ==================================================================
check                  result  figures
=====================  ======  ==================================================================
flat-timing            fail    func setup -0.234 ns at slow, TNS -2.199 ns, the top's own misses;
                               across the partition boundary +0.304 ns (func slow), +2.504 ns (func
                               fast), +7.106 ns (shift slow), +11.979 ns (shift fast); hold met in
                               func and shift at both corners (func +0.039 ns at fast, inside the
                               partitions), across the boundary at least +0.150 ns
own-checks             pass    four-state reset 0 unknown; 6 cycles from aligned word to every
                               correlator; idle 30.676 mW, 9.2% of 334.210 mW (``doc/power.rst``)
ir-current             pass    top 0.18% VDD and 0.67% VSS, over both levels 0.08% and 0.11%,
                               Metal1 rails at most 0.282 mA/um (VDD)
clock-trees            fail    core insertion over both levels 4.877 ns at slow (limit 5.1), core
                               skew over both levels 1.373 ns at slow and 0.924 ns at fast (limit
                               0.8); within the partition 0.245 ns; the lane trees at most 1.167 and
                               0.191 ns at slow
gray-buses             pass    longest bit 0.526 ns (``lane2_read``) at slow
scan-sim-rx            pass    16 chains, 5,194 shift cycles on the routed netlist
scan-sim-ctx           pass
check-floorplan-rx     pass
check-floorplan-ctx    pass
=====================  ======  ==================================================================

Core skew over both levels is set by the same registers as in R15: the earliest is
``u_replica_sub.tag_symbol[32]`` (3.272 ns at slow, R15 3.270) and the latest
``u_replica_sub.g_accumulate[1].g_part[0].term[31]`` behind two of the ECO's skew delay cells (4.645 ns
mean at slow, R15 4.636), so the skew is 0.007 ns over R15's 1.366 ns. At fast the latest is
``u_scheduler.g_slice[0].epoch_q[1]`` (2.442 ns, R15 2.387), whose clock path holds no ECO delay cell.

Views against flat timing, pin by pin
-------------------------------------

A probe timed the top on the derated views (func, slow and fast) and compared the worst slack at each
partition pin with the worst flat path through it (``u_ctxN/core_clk`` aside, whose pin slack mixes
clock and data paths):

- setup at slow, inputs (16 pins with flat paths under 1.5 ns of slack): the views read at most
  0.081 ns more than flat (``u_ctx0/cfg_write``, 0.941 ns flat), and more than 0.05 ns more at 6 pins;
  the tightest, ``u_ctx3/scan_in[1]``, reads +0.373 ns against +0.304 ns flat, and ``u_ctx0/core_rst_n``
  +0.298 against +0.334 ns.
- setup at slow, outputs: at most 0.133 ns more (``u_ctx0/sts_peak[1]``, 1.384 ns flat).
- hold: at most 0.145 ns more at slow (``u_ctx1/scan_in[0]``, 1.143 ns flat) and 0.121 ns more at fast
  (``u_ctx0/rpt_valid``, 0.908 ns flat); the tightest hold pins read less on the views than flat.

What remains is what a scalar arc cannot hold: each arc is taken at ideal input and clock slews.

Hand-off views and read-back
----------------------------

``make handoff-views`` wrote both levels' views with the derated models and sign-off's SPEF, and ``make
handoff-readback`` gave 15 of 16 figures within 0.1 ns (R15: 13). Func at slow reads +0.300 ns across
the boundary on the views and flat alike. The miss is the shift setup across the boundary at slow,
26.53 ns on the views against 26.29 ns flat, on the path from ``scan_in[15]`` into ``u_ctx3``. Its input
delay counts from the test clock's mean arrival, which the shift constraints take over every register
they see: flat timing sees the partitions' registers (its reference register is clocked at 3.78 ns),
the top on the views sees only its own (mean 3.58 ns at sign-off), so the input arrives 0.2 ns earlier
on the views.

Not run
-------

- A top that meets setup at slow: the 26 misses need shorter logic (plan, RTL FREEZE for the route an
  RTL change must take).
- A step that brings core skew over both levels back under R15's figure: taking one of the two skew
  cells off ``term[31]``'s clock leaves it +0.12 ns of capture slack and gives 1.324 ns at slow. The
  skew trim of R17 (``runs/rx-route-17.rst``) does so; the fast corner's latest register has no ECO
  cell to take off.
