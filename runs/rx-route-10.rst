make signoff of both levels in one checkout (ctx-route-6, rx-route-10, rx-eco-9)
=================================================================================

``make signoff`` ran in a clean clone of this repository with an empty build folder (``rel-1``), at
``SIGNOFF_FLOW_CORES=8``, three times in the same checkout and build folder. ``make`` redoes a stage
when its inputs change; the ECO rounds are keyed on the content of their scripts, constraints and
settings (``flow/flow.mk``, ECO), so a later call redid only what its commit changed.

R1: ``4da2bd8``, from an empty build folder
-------------------------------------------

===========================  ========  ===================================================================
stage                        minutes   result
===========================  ========  ===================================================================
partition to GDS             20.5      ``6_final.odb`` bit for bit that of ``ctx-route-4`` and ``-5``
                                       (SHA-256 ``44bdc0e9...``)
partition ECO round          6         7 cells added, 1 resized; setup +0.352, hold +0.057 ns (round's figure)
partition views              1
partition sign-off           22        **SIGNOFF PASS topaz_ctx**, 29 passed (4 jobs, beside the top's flow)
top synthesis to GDS         111       ``5_route.odb`` and the routed ``6_final.odb`` bit for bit those of
                                       ``rx-route-9`` (placement 29, tree 5.5, global route 5.6, detailed
                                       route 62 minutes)
===========================  ========  ===================================================================

R1 was stopped once the top had been routed, before its ECO round, since the round had been
rewritten meanwhile (``runs/rx-eco-6.rst``).

R2: the checkout moved to ``38da18c``
-------------------------------------

The new round's key differs from the old one at both levels. The partition's round ran again from its
routed database (7.5 minutes) and gave the same database, so its views were written unchanged and the
top kept its synthesis. The partition's sign-off again gave **SIGNOFF PASS topaz_ctx** (28 passed,
19 minutes at 6 jobs; ``record`` is written, not judged, under ``--record``). The top's first ECO round
took 25.5 minutes at 8 threads and left setup -0.690 ns at slow (flow extraction on corner
capacitance, 312 endpoints below the 0.05 ns margin) and hold -0.348 ns at slow at 2 endpoints. The
second round stopped at once: the first round's clock twins held the names it wanted for its own
(``f544b01`` gives them free names). ``make signoff`` then skipped the top's sign-off and ran the own
checks on the first round's database: the routed power run (idle 31.017 mW, 9.6% of the full load's
323.503 mW in standard cells), Gray buses, scan shift at both levels and the floorplan checks passed;
``ir-current`` could not judge (it read the workload activity from the unrouted power run's folder,
``a63a00a``), ``flat-timing`` could not judge (no top sign-off parasitics), and ``clock-trees``
failed on core skew.

R3: the checkout moved to ``37f7a7e``, then ``a63a00a`` and ``97c2105``
----------------------------------------------------------------------

Before R3 the top's results held R2's first-round database, which R2's version of the flow had not
listed as a round's output. Its digest was written into ``eco/written`` outside the flow (the list that
``f544b01`` keeps), so that the rounds started again from the routed database, as they do in a run from
an empty folder; ``make`` then reported "a round that did not finish left its database; it starts again
from the routed database it started from". R3 started on ``37f7a7e``; during the partition's
ECO round the checkout moved to ``a63a00a`` (``ir-current``'s activity path) and ``97c2105``
(``signoff/pending``), before either level's sign-off started.

===========================  ========  ===================================================================
stage                        minutes   result
===========================  ========  ===================================================================
partition ECO round          6.7       repeated (new key), same database; views unchanged
partition sign-off           20        **SIGNOFF PASS topaz_ctx**, 28 passed (6 jobs)
top ECO round 1              36        79 delay cells at 40 gated branches, 315 weak-driver buffers;
                                       estimate -0.395 ns at 135 endpoints below 0.05; after routing
                                       -0.690 ns at 312, hold -0.348 ns at slow (2 endpoints)
top ECO round 2              33        2 clock twins, 8 delay cells at 7 branches, 44 weak-driver buffers,
                                       129 cells added and 119 resized, 659 nets rerouted clean; after
                                       routing setup -0.479 ns at slow (194 below 0.05), hold +0.028 ns
                                       at fast (met at every corner)
===========================  ========  ===================================================================

R3's first round repeated R2's to the figure (79 cells at 40 branches, -0.690 ns after routing). The
round's own figure after routing is the flow's extraction on corner capacitance.

Sign-off of the top (``rx-eco-9``), R3
--------------------------------------

``signoff run signoff/topaz_rx.toml -j 6 --record`` in the R3 checkout, beside the partition's report of
the same build:

.. code-block:: text

   setup/func/slow    -0.47898 ns, u_replica_sub.g_queue[0].index_q[1]/Q to
                      generator_next_symbol[14]/D; 153 of 23668 endpoints miss, by 26.99 ns in all
   hold               met at every corner in both modes (38 of 39 slack items pass)
   electrical         19 of 19 items pass
   port_skew/func     0.75943 ns at slow (at most 0.5), u_sample_buf.read_data_q[24]/CLK at 4.75,
                      mean 3.99; 4 of 82 port registers over
   slew/typ           172.74 ps (at most 150), u_deskew.next_symbol[11]/CLK; 4 of 11077 pins over
   lvs, drc, antenna, routing, ir, power, gatesim (24 of 24), rtl, equiv: pass

Worst setup groups at slow: the generator and reference symbols behind ``g_queue[].index_q`` (-0.479,
-0.415, -0.366, -0.339 ns; 90 stages, no single cell over 0.41 ns), the queue totals behind
``prepare_step`` (-0.342 ns) and ``prepare_step_select`` (-0.226 ns), ``sample_buf``'s ``last_index``
into ``generator_index`` (-0.254 ns), ``replay_due_index`` (-0.247 ns) and the scheduler's running-gate
enables from ``strong_threshold`` (-0.222 ns).

Own checks on the same database, run separately in the R3 checkout while the top's sign-off went on:

.. code-block:: text

   make power-idle POWER_STAGE=6_final  idle 31.061 mW, 9.6% of full load 323.694 mW (limit 15%): PASS
   make clock-trees                     core_clk over both levels: insertion 5.108 ns at slow (FAIL,
                                        limit 5.1), 2.563 ns at fast; skew 1.632 ns at slow and
                                        0.981 ns at fast (FAIL, limit 0.8); partition alone 2.890 and
                                        0.505 ns at slow; lanes at most 1.295 and 0.148 ns at slow
   make gray-buses-table                longest bit 0.523 ns, spread 0.201 ns at slow: PASS
   make flat-timing (func)              setup -0.681 ns at slow (boundary +0.205 ns); hold +0.054 ns
                                        at slow, -0.048 ns at fast (TNS -0.979 ns; boundary +0.092 ns)

The branch skew costs the core tree: insertion over both levels went from 5.019 ns (``rx-eco-5``) to
5.108 ns at slow, and skew from 1.548 to 1.632 ns, since the delay cells sit in the latest branches. The
ECO does not yet bound the latest register's insertion.

R3's own checks (``scripts/signoff.sh --checks`` inside ``make signoff``), as far as they had run when
this record was written:

.. code-block:: text

   pass own-checks (2 min)     reset four-state, stage count, routed idle power 9.6%
   pass ir-current (5 min)     top 0.32% VDD, 0.21% VSS; over both levels 0.09% and 0.08%; partition
                               Metal1 rails 0.138 and 0.134 mA/um against 1; every via within its limit
   FAIL clock-trees            core insertion 5.108 ns and skew 1.632 ns at slow (as above)
   pass gray-buses (1 min)
   FAIL flat-timing            func setup -0.681 ns at slow; hold -0.048 ns at fast in func and shift
                               (TNS -0.979 and -0.973 ns), +0.054 ns at slow; every path across a
                               partition boundary meets (worst hold +0.092 ns)
   pass scan-sim-ctx
   pass scan-sim-rx (3 min)    16 chains, 5182 cycles
   pass check-floorplan-ctx, check-floorplan-rx
   signoff: 2 failed

The hand-off views and their read-back, the last steps of ``make signoff``, had not ended when these
records were committed; the run was stopped with the landing.
