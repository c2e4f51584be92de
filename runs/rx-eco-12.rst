make signoff R9 from an empty build folder at 6c0025d (ctx-route-9, rx-eco-12), and runs beside it
=================================================================================================

R9 is the first ``make signoff`` of both levels from a clean clone of one commit (``6c0025d``, the
partition's ECO round on corner capacitance again) into an empty build folder, on a machine where no
earlier build was left. It ran at ``SIGNOFF_FLOW_CORES=8`` and ``SIGNOFF_JOBS=6``, with ``POWER_RUN`` and
``GRAY_RUN`` set to ``rx-eco-12`` and sign-off's ``--record``. Beside it ran run B (the top with the
scheduler change of the branch commit ``cd9adea``, ``rx-eco-13``), a partition probe of the ECO's hold
leftovers (``ctx-route-10``) and, after R9's top failed equivalence, A2 (R9's second top round again
with the chain-end fix, ``rx-eco-12b``).

Stage times (``build/signoff/times.log``)
-----------------------------------------

===========================  =========  ==============================================================
stage                        ends at    result
===========================  =========  ==============================================================
start                        21:23:24   ``6c0025d``
partition to GDS             21:49:30   26 minutes
partition ECO round          21:56:31   7 minutes; 4 cells added, 1 resized
partition views              21:57:31   one session per corner
partition sign-off           (beside)   **SIGNOFF PASS topaz_ctx**, 28 passed, 19 minutes at 6 jobs
top synthesis to GDS         00:07:06   130 minutes beside run B (placement 36, tree 6, global route 6,
                                        detailed route 72)
top ECO rounds               01:13:52   67 minutes, two rounds
top sign-off                 about      **SIGNOFF FAIL topaz_rx**, 25 minutes at 6 jobs
                             01:39
own checks, hand-off         after      see below
===========================  =========  ==============================================================

The whole run from an empty folder fits the five hours that the session allows, with about an hour
to spare, but only with its inputs ready at the start: the top's stages took 3 h 16 min after the
partition's views.

Synthesis is a new draw
-----------------------

The partition synthesized to 35,230 cells (sign-off ``synth_cells`` 35,228) where every earlier routed
partition had 35,135 (35,133). The same flow synthesized ``ececa32``, the commit before the simulation
checks were armed on the reset's falling edge (``dabfc00``, ``6aef31e``), to 35,135 cells in a scratch
build of this session: both netlists have the same 4,528 flip-flops and one clock gate, and the
combinational cells differ throughout (for example 6,162 against 6,119 ``sg13g2_buf_1``). The arming
leaves no cell in either netlist, but it changes what synthesis is given, and the mapping comes out
differently. The top synthesized to 102,529 cells against 102,806 in R8's record. ``rx-eco-11`` (R5)
had been built before the arming from earlier synthesis results, which the checkout kept by their file
dates; R9 is the first build of the armed RTL. Its results are therefore not those of ``rx-eco-11``, and
the statement in earlier records that the netlists are the same was wrong.

Partition (ctx-route-9)
-----------------------

**SIGNOFF PASS topaz_ctx** (28 passed): setup +0.130 ns at slow, hold +0.011 ns at fast (func and
shift), 39,114 placed cells, 56.94 mW on the workload at typical, static IR drop 0.113%, mutants 93.3%
and 80%, lines 99.37% and branches 97.97%. The round with corner capacitance estimated +0.060 ns at
fast after its repair, and its own figure after routing read +0.011 ns at two endpoints
(``u_derotator.read_i_q[0]``, ``read_sum_q[2]``).

Hold leftovers judged on an estimate (ctx-route-10, probe)
----------------------------------------------------------

A second round on ``ctx-route-9`` found the two endpoints at +0.011 ns, called ``repair_timing -hold``,
which reported ``final 0.053`` and changed no cell, and inserted no delay cell either: the repair
estimates the nets that it visits from placement, and the leftover step then read that estimate. With
the extracted parasitics read again after the repair (``38ff30c``, ``flow/lib/eco.tcl``), the first
round placed 5 delay cells in place of 3, and a sign-off run of the slack check alone on the result
(``signoff run --only slack``) reads hold **+0.053 ns** at fast and setup +0.130 ns at slow. The
commit also gives the partition a second round, which then finds nothing to do. Only the slack check
ran on that database; the rest of the partition's sign-off did not.

Top (rx-eco-12): SIGNOFF FAIL
-----------------------------

===============================  ============================================================
figure                           rx-eco-12 (R9)
===============================  ============================================================
routed, before the rounds        setup -1.881 ns at slow (1,238 below 0.05), hold -0.183 ns
                                 at fast (round's own figures, flow extraction on corner
                                 capacitance)
after round 1, routed            setup -1.292 ns (358 below 0.05), hold -0.042 ns at fast
after round 2, routed            setup -0.589 ns (171), hold -0.033 ns at fast (44 below 0.05)
sign-off setup, slow             -0.589 ns at 132 endpoints, worst
                                 ``u_sample_buf.replay_due_index[1]`` to ``[30]``
sign-off output hold, fast       -0.009 ns at 6 ``rpt_data`` ports
equiv, rtl                       **fail**: 406 (410) registers' next states differ from the
                                 synthesized netlist (the RTL)
gate-level runs                  12 of 24: every run on the routed netlist fails
electrical                       ``u_sample_buf.g_sram[1]`` ``A_DOUT[6]`` 64.76 fF (limit 64)
clocks                           6 clock pins at 179.3 ps at typical (limit 150)
power, ir                        not judged: the workload fails on the routed netlist
===============================  ============================================================

Verdict: ``SIGNOFF FAIL topaz_rx (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir,
clocks, electrical; open: slack``.

Cause of the equivalence failure. The second round's chain-end step (``flow/lib/scan_ends.tcl``) moved
the end of ``scan_out[5]`` from ``g_lane[0].u_lane_rx.entry[12]`` to
``u_replica_sub.g_slot[0].g_class_place[13].step_q[0]``. Walking back from the port it passed the
buffer of the port's own path (``wire8271``) and then a weak-driver buffer of round 1
(``weak_drive_30116178``) whose output had four loads, three of them functional, and moved that
buffer's input to the new end's output. The entry register's functional loads then read ``step_q[0]``:
in the routed netlist the read-pointer logic of lane 0 has ``step_q[0]`` in its input cone where the
synthesized netlist has ``entry[12]``, and the lane receivers' read side and ``deskew`` disagree from
there on. ``e28bf0c`` moves the attach point back past a buffer only while the buffer's output has no
other load, and joins a chain successor behind a shared buffer at its own pin; on the round's start
database the fixed walk stops at ``wire8271``. Sign-off caught it (equiv, rtl, gatesim); ``make
scan-sim-rx`` traces the chains and does not look at functional loads.

Own checks and hand-off steps of R9 (``make signoff`` ended at 02:07:59 with status 1, 4 h 45 min
after its start):

==================  ======================================================================
check               result
==================  ======================================================================
own-checks          fail: ``check-reset-4state`` and ``check-stage-count`` pass;
                    ``power-idle`` cannot judge (the workload fails on the routed netlist)
ir-current          fail: cannot judge, no workload activity from the power run
clock-trees         fail: core skew over both levels 1.514 ns at slow and 0.918 ns at fast
                    (limit 0.8); insertion 5.066 ns (within 5.1); within the partition
                    2.879 and 0.467 ns; lanes within their limits
gray-buses          pass
flat-timing         fail: func setup -0.589 ns at slow (TNS -19.839 ns, as the level);
                    hold -0.006 ns at fast in func and shift, not at a partition boundary
                    (boundary +0.125 ns)
scan-sim-ctx/rx     pass
check-floorplan     pass at both levels
handoff-views       written
handoff-readback    fail: 14 of 16 within 0.1 ns; func setup across the boundary at slow
                    0.350 ns on the views against 0.090 ns flat, shift 26.860 against
                    26.680 ns (the partition's Liberty carries no OCV derate)
==================  ======================================================================

The top's functional faults make these figures those of a broken netlist; they are recorded as the
run gave them, and none of them replaces a figure of ``rx-eco-11``.

Run B: the running code on an enable (rx-eco-13)
------------------------------------------------

``cd9adea`` (branch ``b-running``, not on main) loads the scheduler's running code registers through an
enable on the free clock instead of behind ``u_running_gate``, since the two worst paths of
``rx-eco-11`` ended on that gate's enable, checked at its clock pin 1.0 ns ahead of the launch. Run B
built the top at that commit on R9's partition (copied, bit for bit the same database) at 6 threads,
ran both rounds and the top's sign-off.

===============================  ==================================  ==========================
figure                           rx-eco-13 (run B)                   rx-eco-12 (R9)
===============================  ==================================  ==========================
global route (flow report)       -1.090 ns                           -1.439 ns
routed, before the rounds        -1.496 ns at 1,512                  -1.881 ns at 1,238
after round 1, routed            -0.952 ns at 600                    -1.292 ns at 358
after round 2, routed            -0.420 ns at 317; hold -0.010 fast  -0.589 ns at 171
sign-off setup, slow             -0.420 ns at 212                    -0.589 ns at 132
sign-off hold, fast              -0.006 ns at 1                      met (output hold -0.009)
equiv                            pass                                fail
===============================  ==================================  ==========================

Run B's worst path is still the strength compare: ``u_reg_port.strong_threshold[1]`` to
``u_scheduler.g_running_code[2].running_positive_q[23]`` (D pin, -0.420 ns). Without the gate the check
moved to the registers, and the path still misses: the logic from the threshold register through the
compare, the slot choice and the start decision to 62 enable inputs is too long for one cycle on this
draw. The change does not remove the class, so it stays off main. A retimed compare
(``peak_strong`` registered from ``sts_peak`` and the threshold's next value, the same value in every
cycle) is the next step. Run B's sign-off also failed ``electrical`` (one net at 308 fF, one clock
buffer at fanout 9) and read ``lvs`` as an error only because the copied partition had no sign-off
report in B's build folder.

A2: R9's second round again with the chain-end fix (rx-eco-12b)
----------------------------------------------------------------

A2 copied R9's build into a checkout of ``e28bf0c`` and ran R9's second top round again by hand from
the database it had started from (``eco/round2``), with the make settings of ``eco-rx`` as ``make -n``
printed them, then the flow's final report and GDS steps, the round's own reading of the result, and
``signoff run --only equiv,slack,electrical,clocks``. It is a repair of R9's database, not a ``make
signoff``; the other sign-off checks did not run on it.

- Chain ends: the step again moved ``scan_out[5]`` from ``entry[12]`` to ``step_q[0]``, now at the port
  path's own buffer. Sign-off ``equiv`` **passes** (6 of 6).
- Hold leftovers on extracted nets: 1 delay cell was placed after the re-read; the round's own figure
  after routing still reads -0.032 ns at fast at 44 endpoints, since the 1,322 rerouted nets change again.
  Sign-off's hold checks inside the top pass at every corner; output hold at fast misses by 0.008 ns at
  five ``rpt_data`` ports (as in R9).
- Setup at slow -0.590 ns at 109 endpoints (TNS -16.05 ns), worst ``u_sample_buf.replay_due_index[1]`` to
  ``[30]``; ``electrical`` fails only on ``u_sample_buf.g_sram[1]`` ``A_DOUT[6]`` (64.76 fF against 64);
  ``clocks`` fails on 6 clock pins at 179.3 ps at typical (limit 150; ``u_replica_sub.sub_index[21]``),
  as in R9. Verdict of this partial run: ``SIGNOFF FAIL topaz_rx (not signed off): 1 passed; failed:
  clocks, electrical; open: slack``.

Not run and open
----------------

- Top setup: ``rx-eco-11`` (-0.301 ns) remains the best routed result. This session's draws read
  -0.589 ns (R9), -0.590 ns (A2) and -0.420 ns (run B, with the running code on an enable, whose worst
  path is still the strength compare).
- The fixes of ``38ff30c`` and ``e28bf0c`` have not run through a whole ``make signoff``; that is the
  next run, and it will be a new synthesis draw again only if the RTL changes.
- The partition's sign-off after the hold re-read (``ctx-route-10``) ran the slack check alone.
- The top's round still loses hold after its own routing (-0.032 ns at fast by its figure in A2);
  sign-off reads the top's internal hold as met, and output hold misses by 0.008 to 0.009 ns at
  ``rpt_data`` ports.
- The read-back across the partition boundary at slow (views 0.26 ns above flat in R9) and the core
  skew over both levels stay open as listed in ``signoff/pending``.
