Mutants at both levels
======================

We ran sign-off's mutant check on both levels once all twelve testbench runs passed
(``signoff run signoff/NAME.toml --only mutants -j 3``, commit ``e448280`` RTL with
the bench of the same day).

==========  ===================  ===================  ========
level       all draw (30)        control draw (20)    time
==========  ===================  ===================  ========
topaz_ctx   26 caught, 86.7%     16 caught, 80%       380 s
topaz_rx    18 caught, 60%       pass                 1,461 s
==========  ===================  ===================  ========

The partition passes. The top misses the 85% bar of the all draw. Its survivors
fall in three kinds:

- Data bits that no report depends on strongly enough in the cases, for
  example ``u_ctx1.u_input.sub_data_q[42] stuck at 0`` (the lowest I bit of
  lane 3 on the subtracted stream of context 1) and
  ``u_ctx1.u_bank.g_correlator[10]`` code line bits.
- Control that the cases reach too seldom: ``u_scheduler.epoch[5] stuck at 0``
  needs 32 stream breaks in one run, ``u_deskew.expire`` needs a held marker to
  age out, ``u_rpt_link.skid_valid`` needs the skid buffer full under
  back-pressure, and ``g_lane[3].u_lane_rx`` pointer faults need a lane buffer
  near full.
- Registers without a reset whose first value no output shows
  (``u_stream_bcast.str_live_index``, ``u_derotator.multiply_valid_q``). On a
  design of this size the check's proof did not finish, so they count as
  survivors.

The first two kinds get sharper tests. Until the bar is met the item stands in
``signoff/pending`` as ``topaz_rx:mutants:all`` with its figure.

The top's run takes about 25 minutes, most of it in the proofs of mutants that
might change nothing, so it sets the length of CI (27 min 45 s in the first
full CI run on a clean clone).

Sharper tests
-------------

The cases were then sharpened for the survivors: every context on the
subtracted stream with no slot loaded (so that it equals live and is compared
exactly), single paths at the bank positions and lane phases that survived, a
faint first path that uses every bit of the fraction's divisor, two missed
markers so that held markers expire, lane skews of 5, 0, 5 and 6 cycles, two
contexts' reports held together under back-pressure so that the skid buffer
fills, 128 ``INDEX`` writes that carry the epoch past 0x7F, and a context that
owns a slot on the subtracted stream. Each new check was seen to fail with its
mutant through the per-mutant command.

On commit ``89e6a26`` in CI (clean clone, 21 min 12 s in all):

==========  ===================  ===================  ========
level       all draw (30)        control draw (20)    time
==========  ===================  ===================  ========
topaz_ctx   pass                 pass                 424 s
topaz_rx    22 caught, 73.3%     pass                 1,272 s
==========  ===================  ===================  ========

Of the top's eight survivors, four change nothing that the ports can show (a
register without reset that is loaded with its strobe, the SRAM read enable
during a write, a sample-buffer restart that no replay can reach, and the
derotator's valid bit, which clears during reset). One needs two contexts'
report words to reach the arbiter in one cycle, which the specification does
not fix. The rest change only the replica, and reports on the subtracted
stream with a slot loaded are compared within tolerances. An exact check
there needs an owner whose carrier phase stays within one table step, so that
the timing of phase updates drops out.

Noise field
-----------

One survivor at the top held bit 50 of the scheduler's report slice for
context 1 at 0. That bit is bit 8 of the noise field in word 1 of a detection
report, and no case had noise above 105. The ``retire`` case now gives its
context-1 packet two earlier paths, 22 and 18 samples ahead of the main path,
which land on the bank's noise positions and raise the noise field to 503.
The case passes unmutated and fails with that mutant.

On commit ``e39a733`` with the top RTL of ``bae900b`` (``signoff run
signoff/topaz_rx.toml --only lock,design,bench,coverage,mutants -j 3``, 1,552 s
to the end of mutants on a loaded machine):

==========  ===================  ===================
level       all draw (30)        control draw (20)
==========  ===================  ===================
topaz_ctx   28 caught, 93.3%     16 caught, 80%
topaz_rx    27 caught, 90.0%     15 caught, 75%
==========  ===================  ===================

The partition's figures come from the same bench on the partition's own
configuration. Survivors at the top: the derotator's valid bit without reset,
one sine bit of a replica trig table, the sample buffer SRAM's read enable
during a write, the register port's write flag without reset, one term of
the sample buffer's ``older_ready``, two replica slot enables and one constant
bit of ``sweep_peak``.

Band-path RTL
-------------

On the RTL of ``dc87c5f`` the top's check passed its bars at 26 of 30 (86.7%)
and 17 of 20 (85%), with seven survivors. Three of them got sharper cases,
each seen to fail with its mutant through the run's own command and to pass
unmutated:

- ``older_ready`` with a term stuck at 1 in ``sample_buf``: in ``index_wrap``,
  once slot 0 is released, context 2 accumulates on the unsubtracted replay
  across its return to live words, with its path at lag 289 (1 modulo 16),
  which lane 0 feeds, and is compared exactly.
- ``rotated_enable`` stuck at 1 in slot 1, buffer 1, place 4 of ``replica_sub``:
  in ``replay`` slot 1's main tap stands at place 4 of its lag order, and a weak
  packet 12 lags later is found at its own first path only with a correct
  replica.
- Bit 3 of the sine negation in ``trig_table``: a new last part of ``deskew``
  has a strong packet at 0 ppm whose owner runs a slow carrier loop, so that
  every phase update uses the same table step, and context 2 on sub is
  compared exactly.

The other four change nothing the ports can show: the derotator's valid bit
and the register port's write flag (both loaded before any use), the SRAM
read enable during a write, and the sweep's found flag, which the first
candidate of every sweep masks. With the new cases (``signoff run
signoff/topaz_rx.toml --only mutants -j 3`` on ``d3aa433`` with the cases of
the next commit, 1,187 s) the top catches 28 of 30 (93.3%) and 18 of 20 (90%),
and exactly those four survive.

End restart round
-----------------

On the RTL of ``3e025fe`` the mutant check passed at both levels, with eight survivors at the top
and six in the partition's own draw (``signoff run signoff/NAME.toml --only
lock,design,bench,mutants -j 4``, runs ``rx-mut-before`` and ``ctx-mut-before``). We read each
survivor's change in ``mutants/mutants.csv`` and ran it against the cases through its
``runs/NUMBER.log.cmd``, with ``+test`` set to the case in question. The same RTL with the cases of
this round gave the second pair of runs (``rx-mut-after``, ``ctx-mut-after``):

==========  ======  ===================  ===================  ==========================  ========
level       cases   all draw (30)        control draw (20)    survivors                   mutants
==========  ======  ===================  ===================  ==========================  ========
topaz_rx    before  27 caught, 90.0%     15 caught, 75%       10 16 22 91 94 96 97 108    823 s
topaz_rx    after   28 caught, 93.3%     17 caught, 85%       10 22 94 96 97              610 s
topaz_ctx   before  28 caught, 93.3%     16 caught, 80%       15 26 91 96 100 102         217 s
topaz_ctx   after   28 caught, 93.3%     16 caught, 80%       15 26 91 96 100 102         209 s
==========  ======  ===================  ===================  ==========================  ========

At the top one mutant was proved to change nothing and replaced in both draws.

Three of the top's survivors change what the ports show, and each got a sharper case. Each case
fails with its mutant and passes without it:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Case
   * - 16
     - ``u_ctx3`` bank position 29 takes a sample in every cycle without a word, so its dump gains
       the held sample about twice a window on the live stream.
     - ``sweep_edges``: a stronger packet 5 lags after context 3's path at lag 381 comes on after its
       sweep and leaves before the next one, so the CIR peak of context 3 lies at position 29 and its
       ``peak_mag`` is compared exactly (``report does not match expectation 6 (word 1 fields)``).
   * - 91
     - ``u_ctx3`` takes words on sub that are not newer than its last one, so a rewind of sub repeats
       them.
     - ``carrier``: context 3 tracks a code 5 packet on sub across slot 1's end restart. With the
       mutant it takes the rewound words again and reports its preamble end late
       (``report does not match expectation 1 (end index)``).
   * - 108
     - The record of the newest word carried on sub survives a stream break.
     - ``index_wrap``: an epoch with sub words about 10^6 indices ahead comes before the break to the
       case's index, so the kept record passes slot 0's E at once and makes an end restart. ``SLOTS``
       then still shows the slot loaded 40 words after E + 1024 (``register 0x0008 read 00000009``).

The other five change nothing that the ports can show:

* 10, the derotator's multiply valid without reset, and 94, the register port's write flag without
  reset, are loaded before any use.
* 22, the sample SRAM's read enable during a write, gives write-through data that is never captured.
* 96, the scheduler's rewind threshold also taken during the three judgement cycles, differs only when
  a second end index write starts its replay within those cycles, which the ports cannot place.
* 97, the replica's reference point taken from a replay start in the cycle of a sample buffer restart,
  is rewritten by the next replay start before any slot uses it, because the restart releases both
  slots and no slot is loaded while the datapath gate is closed.

Mutant 106 of the earlier CI draw (a term of ``held_ready`` in ``sample_buf``) is caught in this
draw by ``workload``, whose ``STATUS`` read after the replay has caught up finds the replay still
running.

The first version of the new ``carrier`` moved the owner of slot 1 from context 2 to context 1, so
that the scheduler would start the weak context behind it. Mutant 93 (the add-back tap of
``u_ctx2.u_first_path``) then survived, because only an owner on sub uses the add-back. The owner is
back on context 2, the weak context 1 is started by a register command at the slot load, and 93 is
caught again (``report does not match expectation 6 (end index)``).

None of the partition's six survivors can be shown from the ports:

* 15, the bank clock gate's test enable inverted, keeps the bank clock running. The flush at every
  stop clears the code line, so an idle bank takes nothing and dumps nothing. Only power changes.
* 26, the loop's symbol taken in the cycles around the peak position's dump instead of in it, is
  equivalent. The reader's symbol changes only after a window's last position, so the cycles on
  either side of position 24 hold the same window's symbol.
* 91, the drain that ignores the derotator pipeline, leaves the order unchanged. A window's dumps
  leave the bank one per cycle, so the CIR is still busy with the earlier ones while the last passes
  the derotator. That spacing is set by the bank, not by any input.
* 96, a detection counted as queued while it waits, matters only while the detection waits, which
  lasts more than one cycle only behind an earlier detection of the same context. That context's
  preamble end report is then already queued, so the end found meanwhile changes nothing. A trial
  case with two detections of one context and their ends under ``rpt_ready`` low for 70 symbols gave
  the same four reports in order with and without the mutant. It is not kept, since the bench has its
  twelve runs.
* 100, a correlator's shadow valid without reset, loads 0 at the first bank clock edge in reset,
  because the reset holds its inputs at 0, and a 1 from power-up keeps the bank gate open for that
  edge.
* 102, a restart that completes in the cycle of a stream break, needs the break in the single cycle in
  which the restarting context settles, which the ports cannot place.

The runs with coverage on the same sources (``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 4``) gave the same survivors and figures at both levels, with
line and branch coverage of 99.57% and 98.50% at the top and 99.36% and 97.96% in the partition.
Both passed every check they ran.

Judgement threshold round
-------------------------

The RTL of ``fb77601`` changed the scheduler's gap compare and the replica's resync index. On it the
top's check (run ``so-rx-func1``) passed at 28 of 30 and 17 of 20, with five survivors: 10, 22, 94,
96 and 97. The partition's full sign-off run ``so-ctx-7`` had the same six survivors as the end
restart round. We read each of the top's survivors in ``mutants/mutants.csv`` and in the mutated
netlist, and ran it with the run's own bench binary against the cases.

96 is a change to the scheduler's ``rewind_threshold_q`` alone. Its load condition is held at 1, so
outside a break the register takes E - 8 of the ``rewind_end`` input in every cycle in which the
wait counter is zero or that end index is older than the one held. The wait counter and the held
end index do not change. The ``rewind_end`` register in ``replica_sub`` holds the triggering end
index for one cycle and otherwise shows slot 1's end index field. After an end restart made by
slot 0, the threshold therefore drops to slot 1's E - 8 in the three judgement cycles whenever that
field is older. A slot 1 that has had no end index since reset holds 0, which sets the threshold 8
words before the wrap, so at the indices of the cases every context on sub with a record restarts.
The interface requires that a context in detect whose CIR ended before E - 8 reports as usual, so the
ports show the fault. The earlier reason in this file (two end index writes within three cycles) was
wrong.

``slot_release`` had exactly this restart, made by slot 0 while slot 1's owner still tracked a
400-symbol preamble, but no context in detect on sub at the time. The case now has one:

- Context 3 follows a code 2 packet at lag 460 on sub (amplitude 3.0, ``DETECT`` 45, 4 windows). Its
  CIR ends 173 words before E - 8, so its first-path search is still running at the judgement, and
  it must report as usual. Code 2 was chosen for its low cross-correlation with code 1 (4 of 16),
  and lag 460 lies in the last groups of the weak context's code 1 sweep.
- The third strong packet, which context 3 found before, is now found by context 0 on code 8 after
  its retire. It comes on 8 symbols after the first strong preamble, since its cross-correlation
  with codes 1 and 2 passes both thresholds while either search runs. The case runs 16 symbols
  longer (224 us, 208 before), and the last ``SLOTS`` read expects owner 0 (``0x0301``).

Unmutated the case passes, and with mutant 96 context 3 is restarted and reports its packet again
from the restart replay's words::

    ERROR report does not match expectation 4 (first-path time): expected 1c07b46189000000 00005c01c2000af8
    ERROR unexpected report from context 3

The other survivors change nothing that the ports can show:

* 10, the derotator's multiply valid without reset, 22, the sample SRAM's read enable during a
  write, and 94, the register port's write flag without reset. Their RTL is unchanged since the end
  restart round, and the reasons given there still hold.
* 97 frees ``replica_sub``'s ``reference_symbol`` from the sample buffer restart, and nothing else.
  A replay cannot start in a restart cycle, because the sample buffer gates its start with the
  restart, so the mutant acts only through the resync and symbol step branches. In a restart cycle
  the register can take the resync symbol or its successor register while the reference position,
  the successor and the generator hold. The next symbol step, resync or replay start writes the same
  value with or without the mutant. Until then no slot is loaded: a restart from a break releases
  both slots, one at the gate's opening comes while none is loaded, and a slot load needs a
  detection, at least a sweep after a start. The earlier reason (a replay start in the cycle of a
  restart) named a case that cannot occur.

Both levels were then run on the new cases (``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 3``, runs ``rx-func-after`` and ``ctx-func-after``):

==========  ===================  ===================  ===================  =================  ========
level       run                  all draw (30)        control draw (20)    survivors          mutants
==========  ===================  ===================  ===================  =================  ========
topaz_rx    so-rx-func1          28 caught, 93.3%     17 caught, 85%       10 22 94 96 97     805 s
topaz_rx    rx-func-after        28 caught, 93.3%     18 caught, 90%       10 22 94 97        753 s
topaz_ctx   so-ctx-7             28 caught, 93.3%     16 caught, 80%       15 26 91 96 100    1,862 s
                                                                           102
topaz_ctx   ctx-func-after       28 caught, 93.3%     16 caught, 80%       15 26 91 96 100    299 s
                                                                           102
==========  ===================  ===================  ===================  =================  ========

The time of ``so-ctx-7`` is counted from the start of a whole sign-off run, whose other checks ran
beside the mutants. Only mutant 96 of the top changed its verdict. The partition's RTL is unchanged since the end restart
round, so its six survivors keep the reasons given there. Line and branch coverage stayed at 99.58%
and 98.43% at the top and 99.36% and 97.96% in the partition. Both runs passed every check they ran,
with the lock check not applicable (nothing to compare from the checkout they ran in). The runs' own
time (``rtl_simulation_s``) was 24.2 s at the top and 26.6 s in the partition's run of the same bench,
on a machine that was busy with other work.

Replica path round
------------------

The shortened replica paths (``doc/plan.rst``, RTL freeze) changed ``replica_sub``, ``sample_buf``
and one declaration in ``deskew``. The top's check ran twice on that RTL (``signoff run
signoff/topaz_rx.toml --only lock,design,bench,coverage,mutants -j 3``, runs ``func-rx`` and
``func-rx2``, the second after comment changes and the ``deskew`` declaration alone):

==========  ===========  ===================  ===================  =================  ========
level       run          all draw (30)        control draw (20)    survivors          mutants
==========  ===========  ===================  ===================  =================  ========
topaz_rx    func-rx      27 caught, 90.0%     18 caught, 90%       9 10 22 94 97      894 s
topaz_rx    func-rx2     27 caught, 90.0%     18 caught, 90%       9 10 22 94 97      786 s
==========  ===========  ===================  ===================  =================  ========

The draw is the same as in ``so-rx-func1``, mutant for mutant. 96 is caught by ``slot_release`` as in
``rx-func-after``. Mutant 9 (``remaining_q`` of the threshold multiplier in ``u_ctx0.u_first_path``
without reset) was proved to change no output in ``so-rx-func1``, which replaced it in the all draw.
Its proof now ends at the check's CPU limit with no verdict, on the same partition RTL, so it counts
as a survivor. It needs no new case, since it changes nothing that the ports can show. The other
four keep the reasons given above. Line and branch coverage stand at 99.58% and 98.36%
(98.43% before), and the runs' own time was 23.2 s.

Lane buffer round
-----------------

The lane buffers' clear handshakes and flushes (``a1aae5d``) and the flush of every lane when a held
marker is dropped (``00ec578``) changed ``lane_rx`` and ``deskew``. CI's mutant check on ``00ec578``
passed its bars:

==========  ===================  ===================  ======================
level       all draw (30)        control draw (20)    survivors
==========  ===================  ===================  ======================
topaz_rx    26 caught, 86.7%     18 caught, 90%       7 10 22 26 94 97
topaz_ctx   28 caught, 93.3%     16 caught, 80%
==========  ===================  ===================  ======================

10, 22, 94 and 97 keep the reasons given above. 7 and 26 are new, and both change what the ports
show. Each was read in ``mutants/mutated.v``, traced on a copy of the RTL with the same fault, and run
with the CI run's mutant bench against the new cases, which that bench reads at run time. Both parts
went into ``deskew``, before its overflow, and add 3.1 us to it:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Case
   * - 7
     - Lane 2's ``expire`` held at 0 (the netlist's term of lane 2 alone), so that lane 2 keeps a held
       marker until a flush or a fall of ``holds_allowed`` takes it. Whenever another lane holds the
       same marker, that lane's drop flushes every lane within a few cycles, and in ``idle`` and
       ``deskew`` lane 2 never held a marker alone.
     - Lanes 0, 1 and 3 lose two markers in a row, so that lane 2 alone holds the second. With the
       mutant its buffer fills and overflows: ``register 0x0007 read 04020701 at tick 20412, expected
       04020001`` and ``register 0x0002 read 00000e01 at tick 20426, expected 00000701``.
   * - 26
     - Bit 4 of the core's copy of lane 1's Gray write pointer at 1. While the write pointer lies in
       entries 0 to 15 of its 32, the core reads it as 31 less its value, which stays above the read
       pointer, so the core takes each lane 1 entry as soon as it is written, without the
       synchronizer's delay. In entries 16 to 31 the pointer is right. A marker taken a cycle early
       shows only when lane 1 then waits nearly W for another lane. Only ``deskew`` puts lane 1 that
       far ahead (six cycles ahead of lane 3). There lane 1 waited 7 cycles only at the start, where
       its marker lies in entry 20, and 2 to 4 cycles at its other alignments, since it keeps a
       backlog while aligned and after a mismatch or an ``INDEX`` write. Entries read before they are
       written, once lane 1's reads
       catch up with its writes in entries 0 to 15, are cleared or 16 words old, and no run caught
       the fault through them.
     - A lane 1 reset is released so that lane 1 writes again 9 entries before its next marker. With
       the mutant lane 1 holds that marker a cycle early, drops it after W just before lane 3's comes,
       and the lanes align one marker period late: ``register 0x0002 read 00000800 at tick 20555,
       expected 00000801`` and ``register 0x0003 read 000d2ad9 at tick 20569, expected 000d2b0b``.

At the largest skew lane 1 holds each marker for 7 of the 8 cycles of W after its buffer restarts,
on this RTL as at the start of the run, so the check of 26 rests on one core cycle. Releases that put
lane 1's marker in entries 5 to 15 all catch it, and entries 3, 16 and 18 do not. Without a mutant
the new ``deskew`` passes with the CI run's mutant bench and in ``signoff run signoff/topaz_rx.toml
--only design,bench -j 2`` (12 of 12 runs). The mutant check itself has not been run on the new cases.
