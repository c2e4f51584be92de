Topaz-RX interface
==================

Topaz-RX is seen from outside through four lane inputs from the converter, a report link and a register
port toward the packet processor, and the scan ports. This note gives every port, register and report
word, and the outcome wherever two requests can meet on one address or resource. The arithmetic behind
the report fields is in the plan (``doc/plan.rst``).

Numbers are decimal unless written with ``0x``. Samples are two's complement. A field written
``[a:b]`` is a bit range of the 32-bit register or 64-bit report word.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock, 133 MHz (7.518 ns).
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion.
   * - ``laneN_clk``
     - in
     - 1
     - Lane N clock, 124.8 MHz (8.012 ns), N = 0 to 3. Mesochronous with the other lanes.
   * - ``laneN_rst_n``
     - in
     - 1
     - Lane N reset, active low, asynchronous assertion.
   * - ``laneN_i[5:0]``, ``laneN_q[5:0]``
     - in
     - 6, 6
     - Sample of lane N, sampled on the rising edge of ``laneN_clk``.
   * - ``laneN_marker``
     - in
     - 1
     - Alignment marker, sampled with the sample.
   * - ``laneN_valid``
     - in
     - 1
     - Sample valid, sampled with the sample.
   * - ``rpt_valid``
     - out
     - 1
     - Report word valid, from a flip-flop on ``core_clk``.
   * - ``rpt_data[63:0]``
     - out
     - 64
     - Report word, from flip-flops on ``core_clk``.
   * - ``rpt_ready``
     - in
     - 1
     - The receiver takes the word in a cycle with ``rpt_valid`` and ``rpt_ready`` high.
   * - ``reg_req``
     - in
     - 1
     - Register request, asynchronous.
   * - ``reg_ack``
     - out
     - 1
     - Register acknowledge, from a flip-flop on ``core_clk``.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write. Stable from two core cycles before ``reg_req`` rises until ``reg_ack`` rises.
   * - ``reg_addr[15:0]``
     - in
     - 16
     - Register number, stable as ``reg_write``.
   * - ``reg_wdata[31:0]``
     - in
     - 32
     - Write data, stable as ``reg_write``.
   * - ``reg_rdata[31:0]``
     - out
     - 32
     - Read data, from flip-flops on ``core_clk``, valid while ``reg_ack`` is high.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Held low in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16, 16
     - Scan chains (see Scan below).

Lane input
----------

Every rising edge of ``laneN_clk`` while lane N is out of reset writes one entry (sample, marker and
valid) into the lane's elastic buffer, whatever ``laneN_valid`` is. Lane N carries samples 4k+N of the
stream, so that lane 0 holds the earliest sample of each word. The converter raises ``laneN_marker`` on
the entries of one word on all four lanes, every 64 words (the marker period P = 64). A word's samples
reach the four lane pins within 6 lane cycles (48 ns) of each other, the phase between the lane clocks
included.

A word is valid when all four of its entries are valid. Invalid words keep their place in time: they
are counted by the word index and correlate as zero.

The core aligns the lanes on the marker. After a stream break (below) every lane's buffer is emptied,
and each lane then discards entries until the head of its buffer holds a marker, and then holds that
entry. The lanes are aligned, and the marker word becomes the first aligned word, in the core cycle in
which all four heads hold a marker. A held marker that has waited W = 8 core cycles without the other
three is dropped, every lane's buffer is emptied, and all four lanes search for the next marker. While
any lane is in reset no marker is held and every lane discards its entries. Once aligned, the core pops
one entry from every lane in each cycle in which all four buffers have one, so that the aligned words
follow each other at the lane rate.

Word index
----------

Every aligned word gets a 32-bit word index, one more than the word before it, whether valid or not.
The index wraps from 4,160,749,567 (124 x 2^25 - 1) to 0, so that ``index mod 124`` is always the
position of the word in its 124-word symbol. Sample ``j`` (0 to 3) of word ``i`` is sample number
``4i + j`` of the stream, and symbol ``n`` holds words ``124n`` to ``124n + 123``.

Report link
-----------

Reports are one or two 64-bit words. The words of one report leave in order, with no word of another
report between them, and ``rpt_valid`` can be low for up to two cycles between them. The receiver may hold ``rpt_ready`` low for any time. ``rpt_valid`` stays
high and ``rpt_data`` stays unchanged until the word is taken. Every report word leaves exactly once.

A context's reports leave in the order in which it queued them, and its abort report comes after every
report it had queued before the break. When reports of several contexts wait, the link serves them
round robin. After a report of context c it takes the next report from the first of c+1, c+2, c+3 and c
that has one waiting, and after a core reset it starts with context 0. It takes a report as soon as the
last word of the report before has entered the output queue, which holds three words including the one
on ``rpt_data``. The exception to the rules above
is the core reset, which withdraws a word on offer at once (``rpt_valid`` falls).

A context holds one report of each type. While a word of its detection report is still queued in it
(see Busy), its sweeps end without a detection and the search goes on, so a packet that comes meanwhile
is missed; no report is lost. A report word that has passed to the top no longer keeps the context busy,
so the context can become idle and take a new start while the word waits; the word keeps the epoch of
the run that queued it.

Word 0 of every report:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - [63:60]
     - ``type``
     - 1 detection (two words), 2 abort (one word), 3 preamble end (one word)
   * - [59:58]
     - ``context``
     - Context number 0 to 3
   * - [57:50]
     - ``epoch``
     - Stream epoch at the context's start
   * - [49]
     - ``stream``
     - 0 live, 1 subtracted

Detection report (type 1):

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - w0 [48:40]
     - ``base``
     - Lag offset B of correlator position 0 of the bank
   * - w0 [39:34]
     - ``fp_pos``
     - Bank position of the first path
   * - w0 [33:28]
     - ``peak_pos``
     - Bank position of the CIR peak
   * - w0 [27:22]
     - ``frac``
     - Interpolated fraction of a sample, in 1/64
   * - w0 [21:0]
     - zero
     -
   * - w1 [24:0]
     - ``first_symbol``
     - Symbol number of the first accumulated window
   * - w1 [41:25]
     - ``peak_mag``
     - CIR magnitude at ``peak_pos``
   * - w1 [58:42]
     - ``noise``
     - Noise floor
   * - w1 [63:59]
     - zero
     -

The first-path time of the packet, in samples of the stream, is
``496 * first_symbol + base + fp_pos - 1 + frac / 64``.

Abort report (type 2): w0 [48:46] holds the context state at the abort (``sts_state`` code below), the
rest of [48:0] is zero.

Preamble end report (type 3): w0 [48:40] holds the tracked peak lag, w0 [31:0] the end index E (the
first word index after the preamble), and w0 [39:32] is zero.

Register port
-------------

The port is a four-phase handshake. The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` at
least two core cycles before it raises ``reg_req``. The block synchronizes ``reg_req``, performs the
access once, and raises ``reg_ack`` with ``reg_rdata`` valid (zero for a write). The master lowers
``reg_req``, and the block lowers ``reg_ack`` after it sees ``reg_req`` low. A new request may start
once ``reg_ack`` is low. Each step of an access falls in a fixed core cycle, given under Access timing
below.

Accesses are one at a time, so two register accesses never meet. A read returns the value stored by
every earlier write. The effects of ``COMMAND`` and ``INDEX`` writes reach the registers that show them
in the cycles given under Access timing, and a read that follows such a write as fast as the handshake
allows can still miss one of them. A write to a read-only register, and a read of a write-only register
or of an unused number, is accepted, has no effect and returns zero. While ``core_rst_n`` is low or its
release has not yet passed the synchronizer, the port does not answer (``reg_ack`` stays low) and a
request waits. A request raised in the first cycle after the reset is released completes normally. An
access that a core reset cuts short is lost. If ``reg_req`` is still high once the reset is released,
the port takes it as a new request and performs it.

Numbers 0x0000 to 0x0008 are the top registers, and 0x0100 to 0x01FF the context registers, with the
context in bits [7:6] of the number and the register r in bits [5:0]. Every other number is unused, and
so is every r without a row in the context table. Bits that a table does not list read as zero and
ignore writes. Context registers can be read and written whether the context runs or not.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Number
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x70A20100
     - Block identifier
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - [0] ``auto_sub``: load a slot from a strong detection and start a replay. [7:4] ``sub_contexts``:
       contexts that the scheduler may start on the subtracted stream.
   * - 0x0002
     - ``STATUS``
     - RO
     - 0
     - [0] aligned, [15:8] epoch, [16 + s] slot s loaded, [18] replay running, [20 + c] context c busy
       (its ``sts_busy``, see Busy under Partition ports)
   * - 0x0003
     - ``INDEX``
     - RW
     - 0
     - Read: index of the latest aligned word, held while the lanes are not aligned (0 after a core
       reset until the first word). Write: the next aligned word gets this index (values of 124 x 2^25
       and above are taken modulo 124 x 2^25). A write is a stream break.
   * - 0x0004
     - ``STRONG``
     - RW
     - 0x1FFFF
     - [16:0] peak magnitude at or above which a detection loads a slot
   * - 0x0005
     - ``COMMAND``
     - WO
     -
     - [1:0] context, [3:2] command: 1 start on live, 2 start on subtracted, 3 retire (0 has no
       effect)
   * - 0x0006
     - ``CONTEXTS``
     - RO
     - 0
     - Context c in [4c+3:4c]: [4c+2:4c] state code, [4c+3] stream of its latest start (0 after a
       core reset)
   * - 0x0007
     - ``BREAKS``
     - RO
     - 0
     - Saturating counts of stream breaks: [7:0] lane reset, [15:8] overflow, [23:16] marker mismatch,
       [31:24] index write. Each count stops at 255, and only a core reset clears them. A break with
       several causes counts once in each of their counts, and lane resets that the core sees in one
       cycle count once. Resets of several lanes asserted together count once, twice or three times, by
       the phases of the lane clocks (Resets and stream breaks). A marker mismatch that a lane reset
       follows within six core cycles counts as a lane reset only. Each write dropped at a full buffer
       may count as an overflow.
   * - 0x0008
     - ``SLOTS``
     - RO
     - 0
     - Slot s in [8s+7:8s]: [8s] loaded, [8s+2:8s+1] owner context, [8s+3] end set

Context registers
~~~~~~~~~~~~~~~~~

Context c has registers at ``0x0100 + 0x40 * c + r``. Writes change the stored value only. A context
copies registers 0 to 6 (``CODE_POS`` to ``LOOP``) when it is started and uses these copies until it is idle again, so a
write to a running context takes effect at its next start. Reads return the stored value. A write that
reaches the context in the cycle of its start is not used by that start. A scheduler start cannot be
timed from the ports, so a write near one takes effect either at that start or at the next.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - r
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``CODE_POS``
     - RW
     - 0
     - [30:0] chip j is +1 where bit j is set
   * - 1
     - ``CODE_NEG``
     - RW
     - 0
     - [30:0] chip j is -1 where bit j is set (a chip with both bits set is 0)
   * - 2
     - ``DETECT``
     - RW
     - 0x100
     - [16:0] search threshold on the magnitude of one dump
   * - 3
     - ``ACCUMULATE``
     - RW
     - 16
     - [7:0] windows accumulated into the CIR (0 is taken as 1)
   * - 4
     - ``FIRST_PATH``
     - RW
     - 12
     - [7:0] threshold multiplier M: threshold = noise x M / 4
   * - 5
     - ``TAP_GAIN``
     - RW
     - 0
     - [15:0] tap = CIR x gain / 65536
   * - 6
     - ``LOOP``
     - RW
     - 0x31
     - [3:0] phase shift, [7:4] step shift of the carrier loop
   * - 8
     - ``STATE``
     - RO
     - 0
     - [2:0] state code, [3] stream, [12:4] held peak lag (0 unless the state code is 2 to 5),
       [29:13] ``peak_mag`` of the latest detection since the start (0 before it)
   * - 9
     - ``WINDOWS``
     - RO
     - 0
     - [15:0] windows dumped since the context was started (wraps)

State codes: 0 idle, 1 search, 2 accumulate, 3 detect, 4 report, 5 track.

Access timing
~~~~~~~~~~~~~

We count the core cycles of an access from cycle 0, the first cycle in which the synchronized request is
high. If edge k is the first rising edge of ``core_clk`` that sees ``reg_req`` high, cycle n starts at
edge k + 1 + n. A request that rises close to edge k can be taken one edge later, which moves every
cycle of the access by one. After a core reset, cycle 0 starts no earlier than the fourth edge after
``core_rst_n`` rises (two edges for the reset synchronizer and two for the request's).

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Access
     - Cycle
     - Effect
   * - Every access
     - 0
     - ``reg_write``, ``reg_addr`` and ``reg_wdata`` are sampled at the edge that ends the cycle.
   * - Top register read
     - 1
     - The value that the register holds in this cycle is returned, with ``reg_ack`` from cycle 2.
   * - ``CTRL`` or ``STRONG`` write
     - 2
     - The new value is in use and reads back. ``reg_ack`` rises with it.
   * - ``COMMAND`` write
     - 3
     - The scheduler takes the command. This is the cycle in which the command meets a scheduler start
       or a slot load (Contexts and slots). A retire of a slot owner whose end index is not set
       releases the slot at the end of cycle 4.
   * -
     - 5
     - ``ctl_start`` or ``ctl_retire`` is at the partition pins, and the context acts on it in cycle 6.
       A start shows in ``STATE`` from cycle 8 and in ``CONTEXTS`` from cycle 9.
   * - ``INDEX`` write
     - 2
     - The stream break begins. No word is aligned from cycle 2 on, ``STATUS`` reads unaligned from cycle
       3, ``BREAKS`` counts the break from cycle 4 and the epoch steps in cycle 5. ``ctl_abort`` reaches
       every assigned context in cycle 6. The index unit takes 32 cycles to find the written index's
       place in its symbol, so the lanes align again no earlier than cycle 35, on the first common
       marker, and that word takes the written index.
   * - Context register write
     - 3
     - ``cfg_valid`` is at the partition pins and the value is stored at the end of the cycle. A start
       that the context takes in cycle 3 or earlier still copies the old value. ``reg_ack`` rises in
       cycle 7.
   * - Context register read
     - 3
     - The value that the register holds in this cycle is returned, with ``reg_ack`` from cycle 7.

Some registers show copies of state held elsewhere, which the cycles above include. ``CONTEXTS`` holds
the partitions' ``sts_state`` and ``sts_stream``, and ``STATUS`` [23:20] their ``sts_busy``, each
registered once more in the top. ``STATE`` holds the context's status of the cycle before.

Nothing else delays an access. Reports, scheduler actions, replays and the partitions' clock gates leave
every cycle in the table as it is, so ``reg_ack`` rises at edge k + 3 for a number outside 0x0100 to
0x01FF and at edge k + 8 for a number inside, or one edge later through the synchronizer. If edge j is
the first edge that sees ``reg_req`` low, ``reg_ack`` falls at edge j + 2. A master that answers at once
can thus raise its next request so that the new cycle 0 falls in cycle 7 of a top register access, or
in cycle 12 of a context register access. A ``CONTEXTS`` read made that soon after a start command still
shows the context idle, while a ``STATE`` read always shows the start.

What a command or an index write sets going is bounded only where this note says so. A retire ends once
nothing is in flight (Busy, under Partition ports), and a queued report word waits for ``rpt_ready``
without limit. Realignment after an ``INDEX`` write waits for a common marker.

Contexts and slots
------------------

A start command puts an idle context into search on the stream named. A start to a context that is not
idle is ignored. A retire command ends the context: it stops its correlators, abandons a detection in
progress, sends any report words already queued, and returns to idle once nothing is in flight (every
``sts_busy`` condition clear, see Busy). A retire to an idle context has no effect. Retiring a context
that owns a slot releases the slot at once, unless the slot's end index is already set (below). Until a
retired or aborted context is idle, ``STATE`` and ``CONTEXTS`` show the state code it had when the
retire or abort reached it, and a start or a further retire to it is ignored.

When ``auto_sub`` is set and a context reports a detection whose ``peak_mag`` is at or above ``STRONG``,
and a slot is free, the scheduler loads the lower free slot from that context. The context becomes the
slot's owner, tracks the packet and sets the slot's end index when the preamble ends. A context whose
preamble has already ended when the load reaches it writes fields 0 to 19 and then the end index it
found, and does not own the slot. A load that reaches a context during an end restart (below) is taken in
the same way, since its preamble has ended. If no replay is running, the scheduler starts one. It then
starts the lowest idle context of ``sub_contexts``, if any, on the subtracted stream. When a replay
starts with it, that start reaches the context together with the replay's first word, so that this word
is the first the context takes. With both slots loaded, a further strong detection loads nothing and is
reported as usual. The scheduler reads ``auto_sub`` and ``STRONG`` when it takes a detection, so a write
to them applies from the next detection. It reads ``sub_contexts`` when it starts the context, which is
at the replay's first word when the load starts a replay. If no context of ``sub_contexts`` is idle then,
none is started for that load.

A software start and a scheduler start of the same idle context in the same cycle (cycle 3 of the
``COMMAND`` access, see Access timing): the software command wins and the scheduler takes the next idle
context of ``sub_contexts``. A software retire and a slot load of the same context in the same cycle:
the retire wins and no slot is loaded.

A stream break wins over a retire in the same cycle, so the context sends an abort report. A start in
the cycle of a break takes effect in the new epoch, and that context gets no abort report. A detection
taken in the cycle of a break loads no slot. A break during a retire also gives an abort report, with the
state code of the retire, unless the retire has completed. Near the end of a retire the ports cannot
tell which comes first, so either outcome can be seen.

A slot is released when its end index is set and both streams have passed the end index by 1024
words, when its owner is retired before it has set the end index, or at a stream break. Once the end
index is set, a retire of the former owner leaves the slot loaded, because a replay may still need its
replica for the words before E. The slot then takes no further field writes.

The owner sets the end index once its end window has been correlated. For a slot loaded while the owner
tracks, E reaches the slot at most 181 words of the owner's own stream after word E - 1 (161 words while no slot export of that owner runs),
so by then the subtracted stream has normally carried words at and after E with the slot's replica.
An end restart (below) keeps these words from every context that could still use them.

Replays
-------

Only one replay runs at a time. A replay for a slot load starts 992 words before the live index at the
request, rounded down to a multiple of 4, within 16 core cycles of the request. An end restart starts
its own replay (below). The subtracted stream then carries the replayed words, one per core cycle while
they are available, each with its original index, and returns to the live words with no index skipped
or repeated. Words from before the latest stream break, or before the sample buffer was last started,
are replayed as invalid. A slot loaded while a replay runs starts no second replay. It subtracts from
the first symbol boundary of the subtracted stream after its load. A context started on the subtracted
stream takes the first word offered after its start, and after that only words whose index is newer
than the last one it took.

End restart
~~~~~~~~~~~

The block keeps the newest index that the subtracted stream has carried. A stream break clears this
record, and the start of an end restart replay sets it to the replay's first index minus 1. When E is
written into a slot and the record is at or after E - 8, the block makes an end restart:

* A replay starts within 16 core cycles of the write, at the older of two words, both rounded down to
  a multiple of 4: 868 words (seven symbols) before the live index, and the next word that a running
  replay owes the subtracted stream. It never starts more than 952 words plus (live index mod 4)
  before the live index. A running replay ends and the new one takes its place. The subtracted stream
  carries no word in the start cycle, then the replayed words, and returns to the live words as after
  any replay.
* From the restart on, every word is formed with E in force, so the slot's replica is zero at and
  after E. Replayed words before E carry the slot's replica as formed from its fields at the replay.
* A context that follows the subtracted stream restarts if it has taken a word with index E - 8 or
  later since its last start or restart. The words that count depend on the state that the scheduler
  sees, 3 core cycles after the replay start, when the last word of the old stream has reached the
  partitions:

  - search or accumulate: every word taken.
  - detect or report: the words taken before the state became detect. A context whose CIR ended
    before E - 8 therefore reports as usual. These words may run up to about 40 words past the last
    word of the CIR (dump chain, derotator and status registers), so a CIR that ends in the 40 words
    before E - 8 can also restart.
  - track: none, the context goes on (below).

* A restarting context stops its correlators, drops dumps in flight and abandons its search,
  accumulation or detection without a report, as a retire does. Report words already queued still leave.
  Once nothing is in flight it starts a new search on the subtracted stream with the register copies of
  its last start, and takes the first word offered after that. Its ``ctl_start`` pulse arrives 5 core
  cycles after the replay start, and the new search starts at most 16 core cycles after that pulse,
  normally before the replay's first word, which it then takes. The context keeps its epoch, ``WINDOWS``
  counts on, and its state code is 1 (search) from the restart on. It dumps no window until its first
  whole window on the replayed words, and the indices it takes go back by up to 955 words, so a count of
  one dump per 124 indices starts again there, as after any start. A context that queues its detection
  report in the cycle the pulse takes effect is not restarted. It goes on to track, so that a slot load
  for that detection finds it in track, or, if its preamble has already ended, with the sweep that the
  end started.
* A context in track on the subtracted stream goes on. The words at and after E that it took before
  the restart, with the slot's replica still subtracted, stay in its windows, its phase export and its
  end test. It takes only words newer than its last one, so it pauses until the replay has passed that
  word. Contexts on the live stream see no change.
* No report type or field changes. A restarted context reports its next detection later than it
  would have without the restart.

If the record is before E - 8 (a replay still far behind E), nothing restarts and the slot's replica
ends exactly at E. From the restart on, the subtracted stream is thus word for word the stream of a
slot that stops exactly at E. Only the contexts in track keep words that differ.

The 952-word limit keeps the replay inside the ring, whose first five rows are read at once while
the sixth is read after the first four words leave. The replay's first word must therefore come
within 85 core cycles of its start at the limit, and within 170 at 868 words. Both slots may need a
rotation job first (about 60 cycles). A running replay lags by more than 955 words only early in a
slot load's replay, for at most about 1,500 core cycles. An end restart in that time skips the words
from the old replay's next word to the new first word. A context in search or accumulate whose
next word would be skipped restarts, so only a context in track can see the index jump.

Where an end restart meets another event:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Outcome
   * - Replay
     - The restart replay replaces a running replay. A replay for a slot load that is requested in the
       same cycle, or replaced before its first word, is served by the restart replay, and the context
       that the scheduler starts behind that slot takes the restart replay's first word. That context,
       and one restarted soon after its load, gets 868 to 955 words of look-back before the restart
       instead of 992 words before the load. With the write 181 words after the load, that leaves
       about 5.5 symbols before the load. A slot loaded while the restart replay runs subtracts from
       the first symbol boundary of the subtracted stream after its load, as during any replay.
   * - Second end restart
     - Each end index write is judged on its own, against the record as the first restart set it.
       Writes whose replays start within 2 core cycles of each other are judged once, against the
       older end index. A context restarts again only if it has taken a word at or after the second
       E - 8 since its first restart.
   * - Retire
     - A retire to a restarting context wins. The context returns to idle once nothing is in flight and
       starts no search. Retiring the former owner of a slot with E set leaves the slot loaded.
   * - Stream break
     - The restart replay ends and both slots are released. A break seen by the scheduler up to 3
       core cycles after the replay start sends no restart pulse, and every running context gets its
       abort report with its own state code. After that, a restarting context is aborted with an
       abort report whose state code is 1.
   * - Second slot
     - The restart replay carries the other slot's replica as any replay does. The other slot's owner
       is restarted by the same rule as any context on the subtracted stream, so in track it goes on,
       and after its own end it is in search and can restart. A slot with E set is released once both
       streams have passed E by 1024 words, which the subtracted stream reaches about 1,800 core
       cycles after an end restart.

After an end restart at 868 words the subtracted stream runs up to about 927 words behind live (the
start, its row rounding and about 56 words of live input during the fill), and catches up after about
113 us. At the 952-word limit it is about 1,010 words and 123 us. The live stream's latency does not
change.

Resets and stream breaks
------------------------

A stream break is any of: a lane reset, a core reset, a write into a full elastic buffer, a word with
markers on some lanes but not all, or a write to ``INDEX``. At a break the block increments the epoch,
sends an abort report for every context that is not idle and makes it idle, releases both slots, ends a
running replay, treats the sample buffer as empty, and realigns the lanes. The index continues from
the last value after realignment, or from the value written to ``INDEX``. The epoch increments once per
break whatever the number of causes, and wraps from 255 to 0.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome
   * - ``core_rst_n`` low
     - Everything in the core domain returns to its reset value, the epoch included. The write side of
       every lane buffer is held empty. ``rpt_valid`` and ``reg_ack`` are low. No report is sent for the
       contexts that were running. After release the lanes realign and the first aligned word gets index
       0 (or the value written to ``INDEX``).
   * - ``laneN_rst_n`` low
     - Lane N's write side is held empty and its samples are dropped. The core sees the reset through a
       synchronizer and makes a stream break, so abort reports follow. The break empties every lane's
       buffer, so what any lane writes until 14 lane cycles after the assertion is dropped. After
       release all four lanes realign on the next common marker written after that.

       Lane N writes again once its reset synchronizer has passed the release, so the first sample it
       takes is that of the third rising edge of ``laneN_clk`` after a release in the middle of a lane
       cycle. A reset of any width is seen by the core, and each gives one lane reset break, except that
       resets of one lane less than about 6 lane cycles apart count as one. A lane reset reaches the core
       on the lane's own clock, so resets of several lanes asserted together are seen in one, two or
       three core cycles, by the phases of the lane clocks, and give one lane reset break in each of
       those cycles, each stepping the epoch. A lane reset that is still asserted when a core reset
       ends gives no break, and the lanes align once it is released.
       Registers, the register port and the report link are not affected.
   * - Register port
     - The port has no reset of its own. ``core_rst_n`` holds it, as described under Register port, and
       a lane reset does not reach it.

While ``test_mode`` is high every domain takes its reset straight from its port.

Scan
----

Every flip-flop is on one of 16 chains. ``scan_in[3:0]`` and ``scan_out[3:0]`` are the lane 0 to 3
chains, each a lane's flip-flops between two core flip-flops with a lockup latch before the second,
``[7:4]`` the top's core chains, and ``[9:8]``, ``[11:10]``, ``[13:12]``, ``[15:14]`` the two
chains of ``u_ctx0`` to ``u_ctx3``. A chain shifts on the rising edge of the test clock, which drives all
five clock ports in shift mode, while ``scan_en`` and ``test_mode`` are high.

Partition ports
---------------

The partition ``topaz_ctx`` is placed four times. Its ports are all on its south edge.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock from the partition's root gate
   * - ``core_rst_n``
     - in
     - 1
     - The top's synchronized core reset
   * - ``str_live_strobe``
     - in
     - 1
     - A live word is present this cycle
   * - ``str_live_valid``
     - in
     - 1
     - Its samples are valid
   * - ``str_live_data[47:0]``
     - in
     - 48
     - Sample j in [12j+11:12j], I in the upper six bits
   * - ``str_live_index[31:0]``
     - in
     - 32
     - Its word index
   * - ``str_sub_strobe``, ``str_sub_valid``, ``str_sub_data[47:0]``, ``str_sub_index[31:0]``
     - in
     -
     - The same for the subtracted stream
   * - ``ctl_start``
     - in
     - 1
     - One-cycle pulse: start a search on the stream given by ``ctl_stream`` (0 live, 1 subtracted).
       With ``ctl_stream`` = 1 it restarts a running context that follows the subtracted stream and
       is not in track (End restart), except in the cycle in which the context queues a detection
       report. It has no effect on any other running context. The scheduler sends it to a running
       context only for an end restart.
   * - ``ctl_stream``
     - in
     - 1
     - Valid with ``ctl_start``
   * - ``ctl_retire``
     - in
     - 1
     - One-cycle pulse: retire
   * - ``ctl_abort``
     - in
     - 1
     - One-cycle pulse: stream break
   * - ``ctl_load``
     - in
     - 1
     - One-cycle pulse: export the slot fields. It is acted on only while the context runs or makes an
       end restart, has queued a detection since its start, and is not writing fields 0 to 15 of an
       earlier export (Contexts and slots)
   * - ``ctl_slot``
     - in
     - 1
     - Valid with ``ctl_load``. The partition does not use it, since the top routes the slot fields by
       the scheduler's own record of the owner
   * - ``ctl_excl_valid[2:0]``, ``ctl_excl_lag[26:0]``
     - in
     - 3, 27
     - Peak lags held by the other contexts on the same code, 9 bits each
   * - ``sts_busy``
     - out
     - 1
     - Work in flight (see Busy)
   * - ``sts_state[2:0]``
     - out
     - 3
     - State code
   * - ``sts_stream``
     - out
     - 1
     - Stream followed
   * - ``sts_lag[8:0]``
     - out
     - 9
     - Peak lag of the packet held (accumulate, detect, report, track)
   * - ``sts_peak[16:0]``
     - out
     - 17
     - ``peak_mag`` of the last detection
   * - ``sts_detect``
     - out
     - 1
     - One-cycle pulse when a detection report has been queued
   * - ``sts_retired``
     - out
     - 1
     - One-cycle pulse when a retire or abort is complete
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1, 1
     - Configuration access, one cycle
   * - ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - in
     - 6, 32
     - Register number r and write data
   * - ``cfg_rdata[31:0]``
     - out
     - 32
     - Read data, registered, valid in the cycle after ``cfg_valid``
   * - ``tap_valid``, ``tap_addr[4:0]``, ``tap_data[31:0]``
     - out
     - 1, 5, 32
     - Slot field writes (see Slot fields)
   * - ``rpt_valid``, ``rpt_data[63:0]``, ``rpt_last``
     - out
     - 1, 64, 1
     - Report words toward the arbiter, ``rpt_last`` on the last word of a report
   * - ``rpt_ready``
     - in
     - 1
     - The arbiter takes the word
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     -
     - Scan

The context fills in ``context`` and ``epoch`` with zero. As word 0 of a report leaves, the top's
arbiter writes the context number into bits [59:58] and the epoch at that context's start into bits
[57:50], so that an abort report carries the epoch before the break.

Slot fields
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - ``tap_addr``
     - ``tap_data``
   * - 0 to 15
     - Tap t: [24:16] lag, [15:8] I, [7:0] Q
   * - 16
     - [30:0] the ``CODE_POS`` copy
   * - 17
     - [30:0] the ``CODE_NEG`` copy (a chip with both bits set is 0)
   * - 18
     - [31:16] carrier phase at the reference symbol, [15:0] phase step per symbol
   * - 19
     - [24:0] number of the window that the phase of field 18 derotates (m_ref)
   * - 20
     - [31:0] end index E

After ``ctl_load`` the context writes fields 0 to 19 on consecutive cycles. While it tracks it writes
fields 18 and 19 after each window. It writes field 20 once, when the preamble ends. Writing field 19
makes the new phase take effect from the next symbol boundary of the subtracted stream.

Busy
~~~~

``sts_busy`` comes from a flip-flop and is low after reset. It is high in the cycle after a cycle in which
at least one of these holds, and low otherwise:

* A correlation window is queued. From the first symbol boundary after a start, every symbol boundary
  of the stream the context follows queues a window, which leaves the queue once its last dump has been
  read from the bank. A window in which the bank does not correlate (the pause after each sweep, the wait
  before accumulation, a cancelled window) leaves as soon as it reaches the head of the queue.
* The bank holds a dump in its shadow chain, or clears its code line after a stop (a retire, an abort or
  an end restart). The clear takes (``NUM_CORR`` + 6) / 4 cycles rounded down, 9 at ``NUM_CORR`` = 32,
  from the cycle after the stop.
* The derotator holds a dump in its three rotation stages, a carrier loop sample, an angle computation
  (14 cycles), or an end index E in its two output stages.
* The CIR unit holds a read-modify-write or a first-path read in its two stages, or a write-back.
* The first-path unit runs, from its start once the last accumulated dump is written until its result is
  taken.
* A report word is queued in the context (detection, preamble end or abort), or stands on ``rpt_valid``.
* A slot field write is due or stands on ``tap_valid``: fields 0 to 19 after a load, fields 18 and 19
  after each carrier loop update of a slot owner, and field 20 once the owner finds the preamble end.

Nothing else counts. The cycle between the first-path result and its queued detection report, and the
two cycles between an angle result and the field 18 write that it causes, are covered only by the other
conditions. While a context runs, the window queue alone keeps ``sts_busy`` high, except from a start to
the first symbol boundary and in each run of windows in which the bank does not correlate, once the last
dump of the window before them has been read.

A stop drops every condition at the end of its cycle except the queued report words (an abort adds its
own) and an angle computation already under way, which runs to its end and updates nothing. The code
line clear starts in the next cycle, so after a stop that finds nothing else in flight ``sts_busy`` is
low in the cycle after the stop and high again for the clear. ``sts_retired`` is high only in cycles in
which ``sts_busy`` is low.

Rules and runs
--------------

Each rule above is checked by the testbench runs named here (``doc/verification.rst`` describes them).
Every run also checks the link protocol, the reserved bits of every report word and each report of
every context in order. A rule marked "none" is not checked by any run.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Rule
     - Runs
   * - An entry at every lane edge, invalid words keep their place and their index
     - ``valid_gap``, ``deskew``, ``replay``
   * - Alignment on the marker at up to 6 lane cycles of skew, held markers dropped after W
     - ``deskew``, ``idle``
   * - Word index order and its wrap at 124 x 2^25
     - ``index_wrap``
   * - Report words in order with at most two idle cycles between them, held until taken, each exactly once
     - ``retire``, every run
   * - Detection, abort and preamble end report fields
     - ``sweep_edges``, ``workload``, ``resets``, ``slot_release``, ``carrier``
   * - The epoch of a report word that waits in the top across a stream break and a new start
     - ``idle``
   * - An abort report after the reports that its context had queued
     - ``idle``
   * - Round robin between contexts
     - none (the bench takes the order between contexts as free)
   * - A word on offer withdrawn by a core reset
     - none on purpose (``resets`` checks that ``rpt_valid`` is low during the reset)
   * - Handshake, read after write, address map
     - ``registers``, every run
   * - Cycles of an access and of its effects (Access timing)
     - ``idle`` (the lanes align on the first common marker after an ``INDEX`` write at the largest
       skew); otherwise none (the bench master waits for ``reg_ack``, takes about 12 core cycles per
       access and places commands so that their cycle cannot move a result)
   * - Read-only, write-only and unused numbers
     - ``registers``
   * - Unlisted bits read as zero and ignore writes
     - ``registers``
   * - Reset values of every register
     - ``registers``, ``resets``
   * - A write to a running context applies at its next start
     - ``registers``
   * - A write near a scheduler start of the same context
     - ``idle`` (``CODE_POS``, with the lags that the context holds excluded for another context on its
       code)
   * - ``INDEX`` write modulo 124 x 2^25, a stream break
     - ``registers``, every run
   * - ``INDEX`` read held while the lanes are not aligned
     - ``resets``
   * - ``COMMAND`` code 0 has no effect
     - ``registers``
   * - ``CONTEXTS`` stream bit of an idle context
     - ``registers``
   * - ``BREAKS`` counts by cause
     - ``resets`` (lane reset), ``deskew`` (overflow, nonzero), ``idle`` (mismatch, lane reset, index
       write, and no overflow at the largest skew), ``registers`` (index write)
   * - ``BREAKS`` saturation, several causes in one cycle, a mismatch followed by a lane reset
     - ``registers`` (saturation of the index write count); none for several causes in one cycle or a
       mismatch followed by a lane reset
   * - Start to a context that is not idle, retire of an idle context
     - ``retire``, ``registers``
   * - State code held until a retired or aborted context is idle
     - none (``retire`` reads ``CONTEXTS`` only after the held words have left)
   * - Retire of a slot owner releases the slot
     - ``registers`` (a retire near the slot load)
   * - Slot load into the lower free slot, scheduler start on the subtracted stream
     - ``carrier``, ``workload``, ``replay``, ``slot_release``
   * - ``auto_sub`` read when a detection is taken
     - ``index_wrap``
   * - No load with both slots loaded
     - none
   * - No context of ``sub_contexts`` idle at the start
     - none
   * - Software start against a scheduler start, retire against a slot load
     - ``registers`` (either stated outcome)
   * - A stream break in the cycle of a start, a retire or a detection, or during a retire
     - none
   * - Stream break outcomes (epoch, abort reports, slots released, realignment, index continuity)
     - ``resets``, ``valid_gap``, ``deskew``, ``idle``
   * - Epoch through every bit
     - ``registers`` (0x7F to 0x80, and the wrap from 255 to 0)
   * - Core reset alone in mid-traffic, an access in the first cycle after it
     - ``resets``, ``idle`` (at the largest skew)
   * - Each lane reset alone in mid-traffic, an access in the first cycle after it
     - ``resets``, ``idle`` (lane 2 at the largest skew), and ``valid_gap`` and ``deskew`` without
       that access
   * - A lane reset of any width, also one between two core edges
     - ``idle`` (pulses of 2 and 5 ns)
   * - A lane reset still asserted when the core reset ends
     - ``resets``
   * - An access cut short by a core reset
     - ``resets`` (a write whose request stays high through the reset is performed once after it)
   * - ``sts_busy`` conditions
     - ``idle``, ``resets`` and ``registers`` read ``STATUS`` [23:20] low with no context running. No run
       reads a busy bit high.
   * - Resets straight from the ports while ``test_mode`` is high
     - none of the bench runs (``make scan-sim-rx`` checks it on the routed netlist)
