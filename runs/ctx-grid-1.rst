Partition grid and input diodes
===============================

The own check read the partition's grid far outside the LEF's DC limits
while sign-off read almost no drop on the same database. We traced the
difference to the check's activity, changed the check to take the
workload's, and then rebuilt the partition from the committed RTL with a
denser TopMetal1 grid of narrow via stacks and a diode on every input.

Cause
-----

The own check (``make ir-current-ctx``) on the routed partition of
``ctx-route-2`` read::

  FAIL  topaz_ctx VDD static drop at typ 3.29% (39.5 mV, limit 1.5%)
  VDD: Metal1        1.4455    1.00  1.445     21  (306.91, 355.32) to (309.07, 355.32), 0.44 um wide (mA/um)
  VSS: Metal1        1.6925    1.00  1.692     21  (727.34, 1062.18) to (727.60, 1062.18), 0.44 um wide (mA/um)

Sign-off's ``ir`` on the same database (the sign-off run of
``ctx-route-2``) read 0.078% (0.94 mV) on VDD and 0.07% on VSS. Its rail
densities below are taken from its current files, since sign-off does not
judge them. We ran the check again
on that database, changing one input at a time:

=========================================  ========  ==========  ==========  =============  =============
run                                        power     VDD drop    VSS drop    Metal1 VDD     Metal1 VSS
=========================================  ========  ==========  ==========  =============  =============
default activity, fed at 391 crossings     178.5 mW  3.29%       1.05%       1.445 mA/um    1.692 mA/um
workload activity, fed at 391 crossings    64.1 mW   0.37%       0.46%       0.301 mA/um    0.286 mA/um
workload activity, fed along whole pins    64.1 mW   0.37%       0.46%       0.302 mA/um    0.286 mA/um
sign-off (its activity, whole pins)        56.9 mW   0.078%      0.07%       0.18 mA/um     0.15 mA/um
=========================================  ========  ==========  ==========  =============  =============

* Activity is most of the difference. With no activity given, the check
  took the tool's default input activity, which OpenSTA carries through
  the adder and XOR trees to many toggles a cycle. The total is only about
  three times the workload's, but it sits in a few rows. ``_55839_``
  (``sg13g2_xnor2_1``) and its neighbours read about 0.2 mW each against
  0.2 nW in the workload, and put 0.64 mA on the rail at (307, 355), where
  sign-off reads 3.6 uA. The check now takes the register activity that the
  idle power check writes (``load_activity.tcl`` of ``make power-idle``),
  which gives 64.1 mW against sign-off's 56.9 mW.
* Feed points cost nothing measurable. The check feeds each pin where one
  of the top's TopMetal2 straps crosses it (23 points on each of 17 straps),
  sign-off along the whole pin. A copy of the check that fed every 3.78 um
  along every pin (6,154 points a net) gave the same figures to 0.1 mV. Summed along a
  TopMetal1 strap between two crossings, I x R is at most 0.05 mV.
* The abstract's supply pins are complete: 17 VDD and 17 VSS straps, the
  same shapes that sign-off feeds.
* The rest, 0.37% against 0.078%, is local and is not fully explained. The
  check annotates the registers and propagates through the logic, where
  sign-off annotates every pin from gate-level simulation. At the clock
  buffers under the lower SRAM (638, 1024) the check puts 94 uA through a
  via stack against 34 uA in sign-off, and reads 5.6 mV there against
  0.86 mV. The worst VDD point (656, 1104) is a run of fillers at the end of
  a rail east of the lower SRAM, which the solver joins to the rest of the
  rail through one cell's pin. Both checks read it, sign-off at 0.24 mV.

Grid
----

With the workload's activity the former grid already met the limits, so
the new one was set for margin and for routing. The TopMetal1 straps went
from 50.4 um to 25.2 um apart for each net, which halves the rail run on
either side of a stack and the current in it. Every stack from Metal1 to
TopMetal1 is now two cuts wide (``-max_columns 2``) instead of filling the
3.2 um strap width with eight, so it blocks about two Metal2 and Metal4
tracks under a strap instead of seven. Two cuts carry 0.8 mA on Via1 to
Via4. ``doc/plan.rst`` gives the derivation.

=======================  ==================  ==================
grid                     before              after
=======================  ==================  ==================
TopMetal1 straps a net   17 at 50.4 um       34 at 25.2 um
stacks a net (VDD)       2,753               5,542
stack width on Via1      3.16 um, 8 cuts     0.70 um, 2 cuts
Metal2 global resource   90,048              92,746
Metal4 global resource   223,388             242,655
Metal5 global resource   288,092             276,628
=======================  ==================  ==================

Input diodes
------------

``flow/lib/input_diodes.tcl`` runs ahead of the partition's global route.
It places an ``sg13g2_antennanp`` on every input net at its pin, on the
lowest row, and legalizes it. ``flow/lib/write_views.tcl`` then adds to
every signal pin of the abstract the gate and diffusion areas of the cell
pins on its net, from the libraries' LEF. The top's router therefore sees
the gates and diodes behind each partition pin. The top's own edge diodes
had already been dropped (``dde00e7``) and nothing of them is left in its
flow.

Results
-------

The partition was built from RTL at commit ``63dcba7`` with the flow of
that commit and the changes above, at 4 threads on a loaded machine. The
before column is the database of ``ctx-route-2``, which was placed and routed
before later flow commits (``cbd5542`` on the tree step among them), so its
timing is a guide only. Both own checks ran at the typical corner with the
workload's activity of ``u_ctx0`` and the TopMetal2 straps of the top's
last routed database::

  # topaz_ctx at typ, 64.1 mW, workload load_activity.tcl u_ctx0; VDD 782 crossings of the top's TopMetal2 straps; ...
  PASS  topaz_ctx VDD static drop at typ 0.11% (1.3 mV, limit 1.5%)
  VDD: Metal1        0.1750    1.00  0.175      0  (633.44, 1020.60) to (633.70, 1020.60), 0.44 um wide (mA/um)
  VDD: Via1          0.0425    0.40  0.106      0  (507.78, 1028.16), 2 cuts (mA/cut)
  PASS  topaz_ctx VSS static drop at typ 0.08% (1.0 mV, limit 1.5%)

=====================================  =======================  =======================
figure                                 before                   after
=====================================  =======================  =======================
static drop VDD / VSS                  0.37% / 0.46%            0.11% / 0.08%
Metal1 VDD / VSS                       0.301 / 0.286 mA/um      0.175 / 0.135 mA/um
Via1 to Via4, worst stack              0.16 mA (8 cuts)         0.085 mA (2 cuts)
TopVia1, worst                         0.053 mA/cut             0.043 mA/cut
global route overflow                  0                        0
Metal2 / Metal4 usage (global)         66.5% / 30.7%            66.3% / 27.9%
detailed route, first three passes     9,280, 2,106, 1,852      8,016, 1,646, 1,297
detailed route, end                    0 violations             0 violations, 0 antennas
WNS placed                             -0.02 ns                 +0.07 ns
WNS after the tree                     -0.30 ns                 -0.24 ns
WNS at global route                    -0.39 ns                 -0.18 ns
WNS, flow's final report               -0.04 ns                 +0.25 ns
=====================================  =======================  =======================

Detailed routing took 73 minutes against 37, at 4 threads instead of 5 to 6
and on a machine with a load of 15, and with one more round of antenna
repair (one net after the first round). Its CPU time was 19% higher.

The 247 diodes were placed from their pins by the detailed placer, 63 um
from the pin on average (x distance plus height) and 114 um at most
(``input_diode_str_sub_data_30``), since the rows at the pin edge are full
of input buffers and registers. The written abstract carries the areas of
all 418 signal pins, for example::

  PIN str_live_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;

With the tool's default activity the new grid reads 0.98% (VDD) and
0.86% (VSS), and Metal1 at 1.047 and 1.379 mA/um on 2 and 8 segments,
against 1.445 and 1.692 mA/um on 21 each before. Via1 reads 0.377 mA a cut
there against 0.4. This is no design case, but it shows the margin that
the two-cut stacks leave.

The top's own check (``make ir-current-rx`` with the same activity file)
on the top's last routed database, which still holds the former abstract,
read 0.38% on each net for the top and 0.14% (VDD) and 0.12% (VSS) over
both levels. ``signoff run signoff/topaz_ctx.toml --only
grid,ir,antenna,routing -j 4`` on this build passed all four::

  PASS  antenna      1 of 1 items passed, 64 s
  PASS  grid         7 of 7 items passed, 77 s
  PASS  routing      6 of 6 items passed, 450 s
  PASS  ir           2 of 2 items passed, 631 s
          note: static, with ideal supplies: VDD over its 34 pin shapes on TopMetal1; VSS over its 34 pin shapes on TopMetal1

Its drop was 0.11% (1.28 mV) on VDD and 0.09% (1.14 mV) on VSS at 56.9 mW,
which now agrees with the own check.

Not run or not checked
----------------------

* ``make ir-current`` still runs with the default activity unless
  ``IR_ACTIVITY`` and ``IR_SCOPE`` are given on the command line. Only
  ``u_ctx0``'s activity was used. The other copies were not compared.
* No ECO round, no full sign-off (slack in particular) and no top build on
  the new abstract. The top's router has not yet seen the antenna areas, and
  the top's grid has not been checked against the 34 straps a net.
* The diodes sit up to 114 um from their pins. Placing them at floorplan,
  ahead of the input buffers, was not tried.
