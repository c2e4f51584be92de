make signoff R11 from an empty build folder (ctx-route-11, rx-eco-14), and the probes beside it
================================================================================================

R11 is the second ``make signoff`` of both levels from a clean clone into an empty build folder. It
started at ``aa99011`` with the retimed top RTL (``37cdb98``, ``f21afef``) and the ECO's clock buffer
move (``aa99011``), at ``SIGNOFF_FLOW_CORES=8`` and ``SIGNOFF_JOBS=6``, with ``POWER_RUN`` and
``GRAY_RUN`` set to ``rx-eco-14`` and sign-off's ``--record``. An ECO round on A2's database (a test
beside R11, ``t-eco`` below) showed that the moved buffers stopped the round's legalization, so at
04:31, before the top's ECO rounds began, the checkout was moved to ``df73594``. That commit differs
from ``aa99011`` only in ``flow/lib/eco.tcl`` (``7ad0bc1``: output ports among the hold leftovers;
``df73594``: moved cells are legalized). The partition's round had already run at ``aa99011``; its log
shows no cell moved and no endpoint below the hold margin after its leftover step, so neither change
acts there and the partition's round at ``df73594`` takes the same steps. R11 is therefore a build of
``df73594`` in every stage's content, but not a run that started at that commit.

Stage times (``build/signoff/times.log``)
-----------------------------------------

===========================  =========  ==============================================================
stage                        ends at    result
===========================  =========  ==============================================================
start                        03:29:41   ``aa99011`` (``df73594`` from 04:31, before the top's ECO)
partition to GDS             03:52:26   23 minutes
partition ECO rounds         03:59:37   7 minutes; round 1 added 6 cells and resized 1, round 2
                                        found nothing below the margins
partition views              04:00:33   one session per corner
partition sign-off           (beside)   **SIGNOFF PASS topaz_ctx**, 28 passed, 21 minutes at 6 jobs
top synthesis to GDS         05:43:40   103 minutes (placement 28, tree 10, global route 5,
                                        detailed route about 55)
top ECO rounds               07:05:20   82 minutes, two rounds
top sign-off                 about      **SIGNOFF FAIL topaz_rx**, 22 minutes at 6 jobs
                             07:27
own checks, hand-off         after      see below
===========================  =========  ==============================================================

Partition (ctx-route-11)
------------------------

**SIGNOFF PASS topaz_ctx** (28 passed): setup +0.130 ns at slow, hold +0.053 ns at fast, 39,116
placed cells, 35,228 synthesized, 56.94 mW on the workload at typical, static IR drop 0.113%, mutants
93.3%. This is the figure that the probe ``ctx-route-10`` predicted for the hold leftovers judged on
the extracted nets (``38ff30c``).

Top (rx-eco-14): SIGNOFF FAIL
-----------------------------

===============================  ============================================================
figure                           rx-eco-14 (R11)
===============================  ============================================================
global route (flow report)       -1.427 ns, TNS -418.0 ns; worst ``u_sample_buf.replay_due_index``
routed, before the rounds        setup -1.621 ns at slow (1,331 below 0.05), hold -0.316 ns
                                 (round's own figures, flow extraction on corner capacitance)
after round 1, routed            setup -1.098 ns (249 below 0.05), hold -0.187 ns at fast
after round 2, routed            setup -0.342 ns (115), hold -0.025 ns at fast (14 below 0.05)
sign-off setup, slow             -0.342 ns at 61 of 23,540 endpoints (TNS -4.925 ns), worst
                                 ``u_sample_buf.replay_due_index[0]`` to ``[30]``
sign-off hold                    -0.025 ns at fast and -0.003 ns at typical, one endpoint in func
                                 and shift: ``u_replica_sub.g_queue[0].total_q_q[27]`` to the
                                 scan input of ``total_q_q[29]``; output hold met
electrical                       ``u_sample_buf.g_sram[1]`` ``A_DOUT[29]`` 64.83 fF (limit 64)
clocks                           pass: clock pins at most 128.4 ps at typical, core port skew
                                 0.350 ns
equiv, rtl, gate-level runs      pass
power, IR                        318.3 mW at typical on the workload, IR drop 0.110%
size                             50,202 logic cells, 69,545 placed cells
===============================  ============================================================

Verdict: ``SIGNOFF FAIL topaz_rx (not signed off): 27 passed; failed: electrical; open: slack``.

The ECO's clock buffer move placed 14 buffers at the middle of the loads they keep (102 to 671 um),
among them the leaf buffers of the ``g_queue`` entry trees and three ``reg_port`` slice buffers; the
six clock pins over 150 ps at typical of R9 and A2 are gone and ``clocks`` passes. Round 1 then lost
hold after its routing (-0.187 ns at fast by its own figure) and round 2 brought it to -0.025 ns at one
scan input, which sign-off reads the same. Output hold, which R9 and A2 missed at ``rpt_data`` by up to
0.009 ns, is met.

The worst path is the class that ``37cdb98`` meant to remove: synthesis mapped the prefix-tree
increment of ``due_index`` back into a 31-stage ripple chain (2.70 ns late with ideal clocks at
synthesis). ``5ab352e`` counts the index in 8-bit segments with registered all-ones flags
(``doc/plan.rst``, RTL FREEZE). The strength compare and the resync path of A2 are no longer among
the failing paths.

Own checks and hand-off steps of R11:

==================  ======================================================================
check               result
==================  ======================================================================
own-checks          fail: ``check-reset-4state`` could not compile the top: Icarus rejects
                    ``due_increment`` used ahead of its declaration in ``sample_buf``
                    (``aa99011``); the make target stopped there, so ``check-stage-count``
                    and ``power-idle`` did not run in R11. ``9d6b2a7`` declares it first;
                    both checks pass on that commit
ir-current          fail: cannot judge, no workload activity (``power-idle`` did not run)
clock-trees         fail: core skew over both levels 1.539 ns at slow and 0.825 ns at fast
                    (limit 0.8); insertion 5.054 ns (within 5.1); within the partition
                    0.467 and 0.256 ns; lanes within their limits
gray-buses          pass
flat-timing         fail: func setup -0.342 ns at slow (TNS -4.929 ns, as the level; boundary
                    +0.176 ns); hold -0.025 ns at fast in func and shift on the top's own
                    scan input above (boundary +0.125 ns); hold at slow +0.022 ns
scan-sim-ctx/rx     pass
check-floorplan     pass at both levels
==================  ======================================================================

``make signoff`` ended at 07:50:43 with status 1, 4 h 21 min after its start. The hand-off views
were written, and the read-back gave 14 of 16 figures within 0.1 ns of flat timing: setup across the
partition boundary at slow reads 0.580 ns on the views against 0.180 ns flat in func, and 26.890
against 26.780 ns in shift, since the partition's Liberty views carry no OCV derate (as on
``rx-eco-11``). In a session on R9's views the setup arc of ``u_ctx0/cfg_addr[5]`` held 1.80 ns where
flat timing, with its 5% derates on the partition's internal data and clock paths, needs about 2.2 ns.

After ``make signoff`` ended, ``make power-idle POWER_STAGE=6_final`` was run by hand in the same
checkout and build folder: idle 29.836 mW is 9.2% of full load 323.996 mW in standard cells (limit
15%), PASS. Its ``doc/power.rst`` is not taken into the repository; the committed table stays that of
``rx-eco-11``. ``make ir-current POWER_STAGE=6_final`` followed on that activity and passed: static
drop 0.10% (VDD) and 0.09% (VSS) in the partition, 0.32% and 0.52% in the top, 0.11% over both levels;
Metal1 rails at most 0.172 mA/um in the partition and 0.254 mA/um in the top against 1 mA/um, every via
within its limit. Both are hand runs on R11's build, not steps of ``make signoff``.

Probes beside R11
-----------------

- ``t-eco``: R9's second round run again on A2's database (4 threads) with the clock buffer move
  stopped on ``DPL-0033``: the legalization locked every cell whose master had not changed, so the
  three moved buffers stayed off the site grid. With ``df73594`` the same round legalized them
  (moved 3) and routed with no violation.
- Synthesis only, with ideal clocks at slow, of R11's top RTL: ABC's speed script gave -5.84 ns at
  ``due_index[31]`` against -2.70 ns with the area script, and setting ``ABC_CLOCK_PERIOD_IN_PS`` to
  5.5 ns gave the same netlist as 7.518 ns, since the area script has no delay target. Neither was
  taken.
- C3 (``rx-grt-12``, ``rx-route-11``): the top at ``5ab352e`` on R11's partition at 6 threads.
  Global route -1.023 ns (TNS -297.2 ns) against R11's -1.427 ns, worst now
  ``u_replica_sub.sub_index`` to ``newest_index`` (the at-or-after compare). Routed before the rounds
  -1.644 ns at 1,056 endpoints below 0.05 (R11: -1.621 at 1,331). Its ECO rounds had not finished
  when this record was written.

Not run and open
----------------

- Top setup -0.342 ns (R11) with the ``due_index`` chain still in it; ``5ab352e`` and ``9d6b2a7``
  have not been through a ``make signoff``.
- Top hold -0.025 ns at one scan input after the rounds, and the SRAM output ``A_DOUT[29]`` at 64.83 fF.
- Core skew over both levels (1.539 ns at slow) as listed in ``signoff/pending``.
- Idle power, grid current and IR passed on R11 only as hand runs after the build (above).
