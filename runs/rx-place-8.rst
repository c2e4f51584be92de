Top placement with repair margins, and with the band-path RTL
=============================================================

Two top runs were placed on the partition views of ``ctx-route-2``, each
with ``NUM_CORES=6``, from synthesis onward:

- ``rx-route-2``: the RTL of ``08d425f`` with the flow of ``20aefd1`` (root
  drive buffers, clock gates moved to their registers and branch tuning, and
  20% slew and capacitance margins in every ``repair_design``), in
  ``build/topaz_rx``.
- ``rx-route-3``: the band-path RTL of ``dc87c5f`` with the same flow, in a
  build of its own.

The margins change placement too, since the resize step's ``repair_design``
now buffers nets that sign-off's 1.12 times nominal capacitance would put
over their limits. On the old RTL alone they took the worst slack from -1.99
to -1.48 ns, as the repair's buffer trees replaced single weak drivers on the
long nets of the band.

=====================  ===========  ===========  ===========
slow corner, placed    rx-place-7   rx-route-2   rx-route-3
=====================  ===========  ===========  ===========
RTL                    ``1d820b6``  ``08d425f``  ``dc87c5f``
setup WNS (ns)         -1.99        -1.48        -0.53
setup TNS (ns)         -1,442.3     -883.3       -106.8
failing endpoints      1,722        1,479        527
standard cells         51,105       51,526       52,343
cell area (um2)        1,036,358    1,049,630    1,060,960
=====================  ===========  ===========  ===========

The RTL change removes the subtractor's engine-slot, head-select and
generator groups from the list. What is left in ``rx-route-3`` (from
``report_checks`` on ``3_place.odb``)::

    -0.530  173  u_replica_sub.prepare_continue[] -> g_accumulate[].g_class[].class_i_q[]
    -0.519  191  u_replica_sub.prepare_continue[] -> g_accumulate[].g_class[].class_q_q[]
    -0.477    4  u_scheduler.command_seen_context[] -> g_running_code[].u_running_gate
    -0.455   32  u_scheduler.command_seen_context[] -> u_scheduler.run_epoch[]
    -0.400    1  u_scheduler.command_seen -> u_scheduler.slot_a[]
    -0.374    6  u_reg_port.access_addr[] -> u_reg_port.reg_rdata[]
    -0.349   15  u_sample_buf.g_sram[].A_DOUT -> u_sample_buf.read_data_q[]

The placement goal of -0.38 ns is still missed by 0.15 ns: the class
accumulators' continue control fans out to 364 registers across the
subtractor, and the scheduler's command decode reaches every context's start
and epoch registers. Both want a copy or a registered decode by their loads.

After the tree, setup falls to about -2.1 ns in both runs, since the
enables of the moved clock gates now come from registers that the tuned tree
clocks about 1 ns after the gates (``u_scheduler.g_running_code[3]`` in
``rx-route-3``). That is the next limit after placement.

A third repair round
--------------------

A further ``repair_timing -setup -setup_margin 0.1 -repair_tns 20
-max_iterations 300`` on the saved ``3_place.odb`` of ``rx-route-3`` (one
openroad session on 4 threads, placement parasitics, slow corner) resized 101
cells, inserted 147 buffers and removed 9, and ended at -0.397 ns (TNS -49.4
ns, 590 failing endpoints) on ``u_scheduler.slot_a[0]``; with the 112
rebuffer cells that it strung in runs of three or more taken out again, the
worst slack read -0.40 ns and TNS -52.2 ns. The round is now the last step of
the top's placement repair (``flow/topaz_rx/repair_placed.tcl``), but no
whole placement has run with it, and -0.40 ns still misses the -0.38 ns goal.
