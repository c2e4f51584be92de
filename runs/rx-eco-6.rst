ECO rounds on corner capacitance, with branch skew and weak drivers (rx-eco-6 to rx-eco-8)
==========================================================================================

Three test rounds, each started from the routed database of ``rx-route-9`` (the database before
``rx-eco-5``; ``make signoff`` of ``4da2bd8`` rebuilt it bit for bit, see ``runs/rx-route-10.rst``),
each at 6 threads in a scratch build folder, each timed with ``signoff run --only
slack,clocks,electrical``. They led to the ECO round of ``38da18c``.

Why the round's figure and sign-off's differed
----------------------------------------------

``rx-eco-5`` ended at -0.408 ns at slow in its own estimate and -0.603 ns in the flow's extraction
after routing; sign-off read -0.983 ns. On the same database and SPEF, the flow's timer read the worst
path at -0.573 ns. Sign-off's parasitics are the flow's own extraction with the capacitance unit at
1.12 pF for the slow corner and 0.88 pF for the fast one (the ``*C_UNIT`` lines of
``parasitics/*.spef`` in the sign-off run), so at slow every wire carries 12% more capacitance than the
round saw. On the worst path an ``sg13g2_xnor2_1`` drove 177.7 fF in the flow's view (1.79 ns, 2.26 ns
of slew) and 197.7 fF in sign-off's (1.98 ns, 2.51 ns of slew against 2.507). The round now reads a
copy of the SPEF with the unit scaled at slow and fast (``ECO_CORNER_CAP``); its own figure after
routing then equalled sign-off's setup slack to the picosecond (-0.766 ns on ``rx-eco-7``).

The three rounds
----------------

=========  ==========================================  ================  =====================
run        round                                       round's estimate  sign-off after routing
=========  ==========================================  ================  =====================
rx-eco-5   nominal SPEF (for comparison)               -0.408 ns, 161    -0.983 ns at 927
rx-eco-6   corner capacitance, capacitance recount     -0.602 ns, 292    -0.912 ns at 630
rx-eco-7   and branch skew, weak drivers (one path     -0.415 ns, 160    -0.766 ns at 269
           an endpoint), SRAM output buffer
rx-eco-8   and constraints read again after the clock  -0.395 ns, 143    -0.682 ns at 260
           edits, port registers held near the mean,
           weak drivers from ten paths an endpoint
=========  ==========================================  ================  =====================

The estimate counts endpoints below the 0.05 ns margin before the round's reroute; sign-off counts
endpoints below 0. ``rx-eco-6``'s script was edited while it ran and the session read part of the new
text; it stopped with a Tcl error after writing its database, which was timed as written, so it is no
clean measurement of one version of the script.

Branch skew (``rx-eco-7``): 79 delay cells (``sg13g2_dlygate4sd3_1`` and ``sd1_1``) at the clock pins
of 40 gates, 0.2 to 1.19 ns at slow, first on all 32 class branches of ``replica_sub`` (capture setup
-0.46 to -1.72 ns, launch +2.2 to +2.9 ns before), then the source, table, sub and scheduler output
branches and the register port's select branch; a second pass moved four more. The class sums went
from -0.983 ns to -0.576 ns at sign-off.

Each round still loses 0.3 ns between its estimate and the routed result: the nets that the design
repair splits are estimated from placement, and an ``sg13g2_xor2_1`` in the queue totals drove 182.6 fF
after routing (1.87 ns) on ``rx-eco-8``'s worst path, where the estimate had kept the path above the
weak-driver limit. The top's ECO therefore takes a second round from the routed and extracted result
of the first (``ECO_ROUNDS = 2``).

``rx-eco-7`` met a hold that sign-off read at -0.168 ns at slow: ``scan_in[5]`` into the head of a
chain in a delayed class branch. The port budgets count from a reference register that the
constraints pick when they are read, and the round had picked one in a branch that it later delayed.
The round now reads the constraints and parasitics again after its clock edits; on ``rx-eco-8`` the
worst hold was -0.013 ns (``u_scheduler.pair_data[69]`` to ``report_data[5]``, 3 endpoints at fast).

Sign-off of ``rx-eco-8``
------------------------

.. code-block:: text

   setup/func/slow     -0.68249 ns, u_replica_sub.prepare_step_select[3]/Q to
                       g_queue[1].total_i_q[18]/D; 260 of 23668 endpoints miss, by 47.2 ns in all
   hold/func/fast      -0.013008 ns, u_scheduler.pair_data[69]/Q to report_data[5]/D; 3 endpoints
   electrical          every item passes (nothing fails under the pending row)
   port_skew/func/slow 0.7734 ns (at most 0.5), u_sample_buf.read_data_q[24]/CLK at 4.757, mean
                       3.984; 4 of 82 port registers over
   slew/func/typ       185.57 ps (at most 150), u_deskew.next_symbol[12]/CLK; 5 of 11077 pins

Worst groups at slow: the queue totals behind ``prepare_step`` and ``prepare_step_select`` (-0.68 ns),
``order_slot`` to ``order_lead`` (-0.50 ns), the replay word behind ``replay_due_index`` (-0.46 ns),
the generator and reference symbols behind ``select_index`` (-0.42 ns), the scheduler's running-gate
enables from ``strong_threshold`` (-0.41 ns), the class sums (-0.40 ns).

The four port registers over the limit are the tails of four scan chains (``read_data_q[24]``,
``read_data_q[190]``, ``fifo_data[637]``, ``held_row[2]``), in ``sample_buf``'s read and row trees,
1.3 to 1.6 mm from their gates and 0.8 to 1.0 ns after the core mean. Only the chains' stitching, which
picks heads and tails without their clock arrival, can move them; the branch skew leaves the chains'
ends out of its port limit for that reason.
