R15: three ECO rounds on R14's routed top, with the chain-head swap and the SRAM output bound (ctx-route-15, rx-route-15)
=======================================================================================================================

R15 takes R14's build folder (``runs/rx-route-14.rst``) as it stood before the top's ECO rounds and runs
the rounds again with the flow of ``c05a9cd``, in a clean clone on a copy of that folder:

- ``flow/lib/scan_ends.tcl``: a lane chain's core head or tail that lies more than 0.3 ns from the core
  clock's mean arrival at slow, and whose segment holds no other core flip-flop, trades places with a
  core flip-flop from inside chains 4 to 7 within 0.15 ns of the mean (``3e3014f``, ``c05a9cd``).
- ``flow/lib/eco.tcl``: SRAM outputs count as over their capacitance limit from 60.8 fF, 5% under the
  Liberty's 64 fF (``ECO_MACRO_CAP``); the top takes a third round, and only rounds 1 and 2 move
  branches (``ECO_SKEW_ROUNDS``).
- ``constraints/topaz_rx.shift.sdc`` (``5db488a``): the lane receivers' reset request and flush hold
  registers and their synchronizers join the lane-to-core crossings whose hold is cut in shift.

The partition's RTL, constraints and settings are those of R14. Its ECO is keyed on the scripts, so it
ran again; the top's ECO key changed as well, so its rounds started again from R14's routed top. Thread
counts as in R14: partition 8, top 12, partition sign-off 3 jobs, top sign-off 12 jobs.

A first start at ``5db488a`` was stopped in the top's first round, with the partition's sign-off
still running, once reasoning showed that its chain-head move (the new head ahead of the old one) leaves a core flip-flop inside a
lane segment, which ``flow/check_scan.tcl`` rejects; ``c05a9cd`` swaps the two instead, and a probe on
R14's routed top passed the chain check with the swap (55 of 55 items, chain lengths 260 and 2,524 to
2,525 as before).

Probes on R14's routed top ahead of the run
-------------------------------------------

- Shift hold with the new shift constraints, sign-off's parasitics: +0.19 ns at slow with no miss; at
  fast only the two scheduler scan inputs that func misses as well (-0.149 and -0.024 ns).
- SRAM outputs at slow: ``u_sample_buf.g_sram[0]`` ``A_DOUT[42]`` 64.12 fF, ``g_sram[3]`` ``A_DOUT[29]``
  61.21 fF, then 59.86 fF and less; the 60.8 fF bound lists the first two.
- Chain heads: the segments of chains 0 to 3 run from the head (``replica_sub``'s accumulator terms
  ``g_accumulate[1].g_part[0].term[32..38]``, 0.77 to 0.81 ns after the mean in the probe) straight into
  the lane flip-flops, 258 of them, 2.7 to 3.0 ns before the core mean. No register of the segment
  could take the head's place.

Steps
-----

Times are UTC from ``build/signoff/times15.log`` and the logs' dates:

===========================  =========  ==============================================================
step                         ends at    result
===========================  =========  ==============================================================
start                        14:50      ``c05a9cd``
partition ECO rounds         14:57      the same figures as R14 (+0.112 ns setup at slow before,
                                        +0.116 ns after); its views are byte for byte R14's
partition views              14:58      one session per corner
partition sign-off           15:32      3 jobs: **SIGNOFF PASS topaz_ctx** (28 passed)
top ECO round 1              15:41      36 minutes to its routed database, then its report and GDS
top ECO round 2              16:09      22 minutes
top ECO round 3              16:25      9 minutes; no branch moved
top sign-off                 16:42      12 jobs, 17 minutes: SIGNOFF FAIL, only because the pending
                                        rows for clocks and electrical had nothing left under them
hand-off views               16:54      3 threads, from the routed databases and sign-off's SPEF
top sign-off again           17:07      8 jobs, pending rows of ``9aa36b2``: **SIGNOFF OPEN
                                        topaz_rx** (28 passed; open: slack)
own checks                   17:13      4 threads each, beside the second sign-off run
read-back                    17:14      13 of 16 figures within 0.1 ns
===========================  =========  ==============================================================

**SIGNOFF PASS topaz_ctx** (``ctx-route-15``, 28 passed) with every figure of ``ctx-route-14``: setup
+0.116 ns at slow, hold +0.080 ns at fast, 35,174 synthesized cells, 59.20 mW on the workload at
typical. ``runs/signoff.csv`` did not change with its record. The GDS differs from R14's byte for byte
while the views do not; the GDS was not compared shape by shape.

Top (rx-route-15)
-----------------

The rounds, each judged by the round's own slack report against its 0.05 ns margins at the corners'
capacitance factors. The figures of a routed and extracted result are those of the next session's
start, which reads the constraints before the parasitics; after the chain-end step of round 3 read
them again, hold at slow read +0.099 ns with no miss where the start had read -0.312 ns, and
sign-off agrees with the second reading.

===============================  ===========================  ========================================
step                             setup at slow                hold
===============================  ===========================  ========================================
routed, before the rounds        -1.172 ns, 994 endpoints     -0.401 ns at slow, -0.250 ns at fast
round 1, after its repair        -1.197 ns, 767 endpoints     +0.050 ns at fast
round 1, routed and extracted    -0.544 ns, 209 endpoints     -0.280 ns at fast, 45 endpoints
round 2, after the clock step    -0.279 ns, 217 endpoints
round 2, after its repair        -0.411 ns, 160 endpoints     +0.051 ns
round 2, routed and extracted    -0.247 ns, 79 endpoints      -0.221 ns at fast, 63 endpoints
round 3, after the chain step    -0.247 ns, 78 endpoints      +0.099 ns at slow, -0.172 ns at fast (6)
round 3, after its repair        -0.251 ns, 83 endpoints      +0.050 ns at fast
===============================  ===========================  ========================================

Round 1 swapped the heads of chains 0 to 3 for slot registers of ``replica_sub``
(``g_slot[1].g_buffer[1].g_rotated[0,4,8,12].i_q[8]``, 49 to 58 um from the ports, 0.04 to 0.11 ns
before the mean in the round) and moved three more chain ends within their segments. It gave six SRAM
outputs a buffer (``g_sram[0]`` ``A_DOUT[26]`` and ``[42]``, ``g_sram[1]`` ``[30]`` and ``[32]``,
``g_sram[2]`` ``[30]``, ``g_sram[3]`` ``[29]``). Round 3 moved one chain end (``scan_in[5]``), added 15
cells, resized 17 and rerouted 110 nets.

Sign-off on the result gave **SIGNOFF OPEN topaz_rx** (28 passed; open: slack)::

    setup/func/slow: -0.26154 ns, u_replica_sub.g_queue[1].index_q[1] to u_replica_sub.reference_next_symbol[14];
                     29 of 23797 endpoints miss, by 2.347 ns in all
    hold/func/fast:  +0.05019 ns (slow +0.099, typical +0.101)
    hold/shift:      +0.18513 ns at slow, +0.050194 ns at fast
    port_skew/func/core_clk: 0.34567 ns at slow (at most 0.5), 0.2115 at typical, 0.13629 at fast
    slew/typ clock pins: 119.94 ps (at most 150)
    capacitance: 0 pins over; worst u_sample_buf.g_sram[1] A_DOUT[21] 58.65 fF at slow (at most 64)

Every setup miss is in ``replica_sub``: the reference and generator symbols (22), the generator index
(4), the reference position, a queue total and an accumulator term. Against release 1.0 (``rx-eco-11``,
-0.301 ns at 63 endpoints with hold, clocks and electrical met) the worst slack is 0.039 ns better and
the endpoints are fewer; against R14 the worst slack is 0.010 ns worse (-0.251 ns there) at five
endpoints fewer with less TNS (-2.364 ns there). Hold, clocks, slew, capacitance and fanout are met.

Equivalence, crossings, the gate-level runs, mutants (28 of 30 and 18 of 20), DRC, LVS, antennas, the
grid and IR (0.104%) pass. 50,139 logic cells, 328.3 mW on the workload at typical, 21.4 s of RTL
simulation. The picture ``doc/images/topaz_rx_route15.png`` is drawn from this GDS.

Own checks
----------

``scripts/signoff.sh --checks`` on R15's databases (4 threads each), then ``make power-idle`` again with
``POWER_RUN=rx-route-15`` to name the run in ``doc/power.rst``:

=====================  ======  ==================================================================
check                  result  figures
=====================  ======  ==================================================================
check-floorplan-rx     pass
check-floorplan-ctx    pass
scan-sim-rx            pass    16 chains, 5,194 shift cycles on the routed netlist
scan-sim-ctx           pass
gray-buses             pass    longest bit 0.526 ns (``lane2_read``) at slow
clock-trees            fail    core insertion over both levels 4.868 ns at slow (limit 5.1), core
                               skew over both levels 1.366 ns at slow and 0.864 ns at fast (limit
                               0.8); the lane trees at most 1.167 and 0.191 ns at slow
own-checks             pass    four-state reset 0 unknown; 6 cycles from aligned word to every
                               correlator; idle 30.684 mW, 9.2% of 334.186 mW (``doc/power.rst``)
ir-current             pass    top 0.18% VDD and 0.67% VSS, over both levels 0.08% and 0.11%,
                               Metal1 rails at most 0.405 mA/um
flat-timing            fail    func setup -0.262 ns at slow, TNS -9.296 ns; across the partition
                               boundary -0.190 ns; hold met in func and shift at both corners
                               (func +0.043 ns at fast)
=====================  ======  ==================================================================

The boundary miss in flat timing is a recovery check: the core reset from ``u_core_reset.stage2_q``
(4.16 ns at slow) runs through the top's reset buffers and two hold delay cells (0.62 and 0.83 ns at
slow) to ``u_ctx0``'s reset input at 7.84 ns, and through the partition's own buffers (an
``sg13g2_buf_1`` with 160 fF and 1.01 ns of slew first) to ``u_bank.line_q[91]`` RESET_B at 10.56 ns,
against a required 10.37 ns. The top's sign-off reads the same path against the partition's Liberty
view at +0.020 ns, since the view carries no OCV derate.

Hand-off views and read-back
----------------------------

``make handoff-views`` wrote both levels' views from the routed databases with sign-off's SPEF, and
``make handoff-readback`` timed the top on them against flat timing:

- 13 of 16 figures within 0.1 ns: every WNS in func and shift at slow and fast, and every hold figure
  across the boundary.
- Setup across the partition boundary: func at slow +0.020 ns on the views against -0.190 ns flat
  (the reset recovery above); shift at slow 26.68 against 26.29 ns, shift at fast 28.54 against
  28.43 ns.

Not run
-------

- A top that meets setup at slow: the 29 misses in ``replica_sub`` need shorter logic (plan, RTL FREEZE
  for the route an RTL change must take).
- A repair of the reset recovery across the partition boundary, which neither the top's sign-off nor
  its rounds see on the partition's views.
