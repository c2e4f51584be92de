Crossing entry of the lane pointers on the placed top
=====================================================

The synchroniser entry of ``signoff/topaz_rx.toml`` for the elastic buffers listed the binary
pointers ``g_lane[*].u_lane_rx.read_pointer`` and ``write_pointer`` whole. A name in ``from`` covers
every bit, and the crossing check does not judge Gray coding, so the entry would also have passed bits
3 to 0 of a binary pointer taken through two flip-flops. Only bit 4 crosses today, because it equals
bit 4 of the Gray pointer and synthesis keeps one flip-flop for both. We narrowed the entry to
``read_pointer[4]`` and ``write_pointer[4]`` (``957accb``).

Netlist
-------

The partition was built through global placement and its views were written from
``3_3_place_gp.odb``, as CI does. The top was synthesized on those views and placed through global
placement, where the chains are stitched, at ``NUM_CORES=2`` (top synthesis 2 min, floorplan 2 min,
global placement 5 min). The committed configuration reads ``6_final.odb``, which this build does not
have, so each run below used a scratch copy of the configuration whose ``files.odb`` points at the
placed top. The shared flip-flops of each lane ``k`` are these, on core_clk and on the lane clock:

==============================================================  ================================================
instance                                                        output net
==============================================================  ================================================
``g_lane[k].u_lane_rx.read_pointer[4]$_DFFE_PN0P_``             ``g_lane[k].u_lane_rx.read_pointer[4]``
``g_lane[k].u_lane_rx.write_pointer[4]$_DFFE_PN0N_``            ``g_lane[k].u_lane_rx.u_write_pointer_sync.d[4]``
==============================================================  ================================================

``doc/gray_buses.rst`` gives the same instance names on the routed ``rx-eco-11``.

Results
-------

``signoff run ... --only crossings -j 2``, about 1 min each:

=========================================  ===================  ========================================
configuration and netlist                  verdict              entry or failing item
=========================================  ===================  ========================================
narrowed entry, placed top                 PASS, 9 of 9         44 crossings (11 in each lane)
former entry, placed top                   PASS, 9 of 9         44 crossings
narrowed entry, bit 0 rewired              FAIL, 8 of 9         unlisted/func: lane 0's
                                                                ``read_pointer[0]`` (core_clk) to its
                                                                first stage (lane0_clk)
former entry, bit 0 rewired                PASS, 9 of 9         the faulty crossing is taken by the entry
bit 4 names left out                       FAIL, 8 of 9         unlisted/func: 8 crossings from
                                                                ``read_pointer[4]`` and
                                                                ``write_pointer[4]``
``read_pointer[5]`` in place of ``[4]``    FAIL, 7 of 9         unlisted/func: 4 crossings, and the
                                                                name matches no crossing
=========================================  ===================  ========================================

The rewired netlist is the placed top with the D pin of lane 0's
``u_read_pointer_sync.stage1_q[0]`` moved from ``read_pointer_gray[0]`` to ``read_pointer[0]``, which
is the elastic buffer fault that the former entry could not see. On the placed top the check reports
that the shift mode only shifts scan chains and does not search it.

Not checked
-----------

- The routed and repaired top (``6_final.odb``) was not built, so the check ran on the synthesized and
  the placed netlists only.
- On the synthesized netlist, which has no scan flip-flops, the func mode passes with either entry,
  but the shift mode finds 12,900 unlisted crossings from the lane inputs and resets with either entry.
  That netlist is not a valid input for the shift mode.
- If synthesis stops sharing bit 4, ``read_pointer[4]`` or ``write_pointer[4]`` matches no crossing, and
  the check fails on such a name as it did on ``read_pointer[5]``, so the entry must then drop it.
