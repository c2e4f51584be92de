R17: the skew trim on R16's routed top (rx-route-17)
=====================================================

R17 takes R16's build folder (``runs/rx-route-16.rst``: the top's three ECO rounds on the derated
partition views) and runs the new stage ``make eco-trim-rx`` of ``ced666c`` on its routed top, in a clean
clone on a copy of that folder, at 12 threads; then the top's sign-off at 12 jobs, the project's own
checks, the hand-off views and their read-back. The partition is R16's (``ctx-route-16``, SIGNOFF PASS),
unchanged.

The stage (``flow/lib/skew_trim.tcl``) reads the routed top as an ECO round does, with the flow's SPEF
under each corner's capacitance factor, and looks at the core registers within ``TRIM_WINDOW`` (0.1 ns)
of the latest late arrival at slow. A register right behind one of the ECO's skew cells loses that cell
when every register the cell clocks keeps, without it, its setup as capture at least 0.05 ns above the
cell's delay at slow and its hold as launch at least 0.05 ns above it at every corner, and lies on no
port path. On R16's routed top it took ``eco_skew_5014993`` (0.213 ns at slow) off
``u_replica_sub.g_accumulate[1].g_part[0].term[31]``, which sets the core skew over both levels at slow,
and left ``eco_skew_13115366`` ahead of ``u_replica_sub.g_queue[0].total_q_q[8]`` (capture slack
0.192 ns against 0.05 plus its 0.240 ns). The changed net was routed again with no violation and no
antenna miss.

Steps
-----

Times are UTC from ``build/signoff/times17.log``:

===========================  =========  ==============================================================
step                         ends at    result
===========================  =========  ==============================================================
start                        21:27      ``ced666c``, from R16's build folder
skew trim                    21:37      one cell taken off; 6 minutes to its routed database, then
                                        the flow's report and GDS
top sign-off                 21:53      12 jobs, 15 minutes: **SIGNOFF OPEN topaz_rx** (28 passed;
                                        open: slack)
hand-off views               22:04      3 threads
own checks                   22:15      4 and 6 threads
read-back                    22:16      15 of 16 figures within 0.1 ns, as on R16
===========================  =========  ==============================================================

Sign-off
--------

**SIGNOFF OPEN topaz_rx** (``rx-route-17``, 28 passed; open: slack) with R16's figures::

    setup/func/slow: -0.23351 ns, u_replica_sub.g_queue[1].index_q[1] to u_replica_sub.reference_next_symbol[14];
                     26 of 23797 endpoints miss, by 2.199 ns in all
    hold/func/fast:  +0.050491 ns (slow +0.099, typical +0.100)
    hold/shift:      +0.18212 ns at slow, +0.050477 ns at fast
    port_skew/func/core_clk: 0.34589 ns at slow (at most 0.5), 0.21096 at typical, 0.13816 at fast
    slew/typ clock pins: 119.94 ps (at most 150)
    capacitance: 0 pins over; worst u_sample_buf.g_sram[1] A_DOUT[21] 58.65 fF at slow (at most 64)

Equivalence, crossings, the gate-level runs, mutants (28 of 30 and 18 of 20), DRC, LVS, antennas, the
grid and IR (0.103%) pass; 69,284 placed cells, 328.3 mW on the workload at typical. The picture
``doc/images/topaz_rx_route17.png`` is drawn from this GDS (``scripts/gds_picture.py``, Metal2 to
Metal5).

Own checks
----------

``scripts/signoff.sh --checks`` on R17's databases (``CHECK_THREADS=4 PHYS_THREADS=6``), then ``make
power-idle`` again with ``POWER_RUN=rx-route-17`` to name the run in ``doc/power.rst``:

=====================  ======  ==================================================================
check                  result  figures
=====================  ======  ==================================================================
flat-timing            fail    as on R16: func setup -0.234 ns at slow, TNS -2.199 ns, the top's own
                               misses; across the partition boundary +0.304 ns (func slow), +2.504
                               ns (func fast), +7.106 ns (shift slow), +11.979 ns (shift fast);
                               hold met in func and shift at both corners (func +0.039 ns at fast,
                               inside the partitions), across the boundary at least +0.150 ns
own-checks             pass    four-state reset 0 unknown; 6 cycles from aligned word to every
                               correlator; idle 30.676 mW, 9.2% of 334.207 mW (``doc/power.rst``)
ir-current             pass    top 0.18% VDD and 0.67% VSS, over both levels 0.08% and 0.11%,
                               Metal1 rails at most 0.282 mA/um (VDD) and 0.403 mA/um (VSS)
clock-trees            fail    core insertion over both levels 4.826 ns at slow (limit 5.1; R16
                               4.877), core skew over both levels 1.324 ns at slow (R16 1.373, R15
                               1.366) and 0.924 ns at fast (R16 0.924, R15 0.864), limit 0.8;
                               within the partition 0.245 ns
gray-buses             pass    longest bit 0.526 ns (``lane2_read``) at slow
scan-sim-rx            pass    16 chains, 5,194 shift cycles on the routed netlist
scan-sim-ctx           pass
check-floorplan-rx     pass
check-floorplan-ctx    pass
=====================  ======  ==================================================================

At slow the skew over both levels now runs from ``u_replica_sub.tag_symbol[32]`` (3.272 ns) to
``u_scheduler.g_slice[0].epoch_q[1]`` (4.596 ns, mean of early and late), which no ECO cell clocks, so
the trim has no further cell to take there. At fast the latest is the same scheduler register, as on R16.

Hand-off views and read-back
----------------------------

``make handoff-readback`` gave R16's figures: 15 of 16 within 0.1 ns, the miss being the shift setup
across the partition boundary at slow (26.53 ns on the views against 26.29 ns flat, from the shift input
budget's mean arrival; ``runs/rx-route-16.rst``).

Not run
-------

- A top that meets setup at slow: the 26 misses need shorter logic.
- A step for the fast corner's core skew over both levels, whose latest register has no ECO cell.
