Partition on this round's RTL and grid
======================================

The partition was built from synthesis to GDS at commit ``0f876b6`` (RTL of the bank-path change and
the end restart, the 25.2 um TopMetal1 grid and a diode on every input) in 61 minutes at 5 threads beside
other jobs, and a full ``signoff run`` read it (40 minutes at 6 jobs). No ECO round has run on it.

======================================  ==========================  ==========================
figure                                  ``ctx-route-2`` (ECO 3)     ``ctx-route-3`` (no ECO)
======================================  ==========================  ==========================
flow final report, slow                 WNS -0.04 ns                WNS 0.00 ns, TNS 0.00 ns
sign-off setup, slow                    -0.027 ns (5 endpoints)     +0.142 ns
sign-off hold, fast                     +0.052 ns                   -0.007 ns (2 endpoints)
sign-off slew                           met                         1 pin (``A_WEN``, 0.681 ns)
sign-off ir                             0.078%                      pass
gatesim, lvs, drc, antenna, power       pass                        pass
synthesized cells                       35,007                      35,133
wire length                             1.564 m                     1.516 m
======================================  ==========================  ==========================

The run ended SIGNOFF FAIL: 27 checks passed, and slack, electrical and record failed. ``record`` failed
because ``runs/signoff.csv`` still held ``ctx-route-2``'s figures; they are updated from this run's report,
and the check has not been run again. The hold miss runs from a correlator's ``chain_data`` to
``u_derotator.read_q_q`` (-0.007 ns), and the slew miss is the SRAM write enable that the first ECO round
of ``ctx-route-2`` mended by upsizing its driver. Both are for the ECO round, which is next. Six mutants
survived in this run (15, 26, 91, 96, 100, 102), against the same limits, which pass.
