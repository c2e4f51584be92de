Topaz-RX design plan
====================

Topaz-RX is the preamble receiver of a UWB locating anchor. It takes the converter's 499.2 MS/s complex
baseband stream on four lanes, aligns it into one four-sample word per core cycle, and runs four
detection contexts on it at once. A context correlates the stream against a length-31 ternary code
spread to 496 chips, accumulates the channel impulse response (CIR), and reports an interpolated
first-path time. A strong packet that a context has acquired is subtracted from the stream, so that
another context can find a weaker packet underneath it.

The block is built in IHP SG13G2 at 133 MHz as two levels. The top ``topaz_rx`` holds the lane
receivers, deskew, sample buffer, replica subtractor, stream broadcast, scheduler, register port and
report link. The partition ``topaz_ctx`` holds one context and is placed four times (``u_ctx0`` to
``u_ctx3``). Ports, registers and report words are specified in ``doc/interface.rst``.

Constants
---------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Name
     - Value
     - Note
   * - Samples per symbol
     - 496
     - 31 chips, each followed by 15 zeros
   * - Words per symbol
     - 124
     - Four samples a word
   * - Index wrap
     - 124 x 2^25
     - 4,160,749,568 words, about 33.3 s
   * - Marker period P
     - 64 words
     - Set by the converter
   * - Alignment window W
     - 8 core cycles
     - Lane skew up to 6 lane cycles
   * - ``NUM_CORR`` (NC)
     - 32
     - Correlators per context, accepted 32 to 64
   * - Groups per sweep G
     - ceil(496 / NC)
     - 16 at NC = 32
   * - First-path window
     - 32 positions
     - Backward from the CIR peak
   * - Noise positions
     - 8
     - Bank positions 0 to 7
   * - Replay depth
     - 992 words
     - Eight symbols, rounded down to a row
   * - Sample ring
     - 1024 words
     - 256 rows of four words

Clocks, resets and modes
------------------------

``core_clk`` runs at 133 MHz and the four lane clocks at 124.8 MHz. The lane clocks are mesochronous with
each other and asynchronous to the core. The modes are ``func`` and ``shift``. In ``shift`` all five
clock ports carry the 25 MHz test clock ``test_clk`` and ``scan_en`` and ``test_mode`` are 1.

``core_rst_n`` is asserted asynchronously in the core and in the write side of every lane, and released
in each through its own two-flop synchronizer. ``laneN_rst_n`` is asserted asynchronously in lane N's
write side and released there through a two-flop synchronizer. It reaches the core only through a
two-flop synchronizer, as a synchronous clear of lane N's read side and a stream break, so that no core
flip-flop is cleared asynchronously while the core runs. Words popped from lane N in the two cycles
before the core sees the reset can be wrong. The break that follows aborts every context that took them
and empties the sample buffer, so they reach no report. While ``test_mode`` is 1 every domain takes its
reset straight from its port.

Core clock tree
~~~~~~~~~~~~~~~

The core tree has an always-on branch (synchronizers, deskew, word index, register port, scheduler,
report link), a root gate for the top datapath (sample buffer, subtractor, broadcast) and one root gate
per partition. All gates are ``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``, with the test enable
on ``scan_en``, and stand at the tree root beside the ``core_clk`` pin.

* The datapath gate is open while any context is not idle, a slot is loaded or a replay runs.
* A partition's gate is open while its context is not idle, while its ``sts_busy`` is high, and for a
  configuration access to it.
* Inside the partition a second gate stops the correlator bank while the context is idle and no dump is
  pending.

Each gate at the root drives its branch through an ``sg13g2_buf_16`` placed beside it, since the gate
alone cannot drive the wire to a partition or to the band. Gates below the root are moved to the middle
of their registers before the tree is built. The partitions' own insertion (2.1 ns to 2.8 ns at slow)
sets the depth of the whole tree, so the top's registers are balanced against it, and after the tree
each branch is moved toward one target by delay buffers taken out of or added to its own chain
(``runs/rx-clock-1.rst``). With this the routed top measures 4.803 ns of insertion over both levels at
slow (``rx-route-2``).

TOP UNITS
---------

Lane receiver
~~~~~~~~~~~~~

Each lane has a 16-entry elastic buffer of 14-bit entries (I, Q, marker, valid) in flip-flops, written
every lane cycle while the lane is out of reset and read on ``core_clk``. The pointers are five bits and
cross as Gray code through two-flop synchronizers, bounded at 6.0 ns with a bit-to-bit spread of at most
1.0 ns. A write into a full buffer drops the entry and toggles an overflow flag that the core sees
through a synchronizer and turns into a stream break.

A lane reset of any width leaves a clear owed in the lane domain. The write side stays held until a
four-phase handshake (request to the core, acknowledge back, each through two flip-flops) has cleared
the core's read pointer, so the write side always restarts against a read pointer of zero. The core
counts the lane reset break on the request. After a long reset the clear is done before the release,
and the lane takes its first sample on the third edge after it. A flush from the deskew holds and
clears a lane in the same way, with its own handshake, and is neither a break nor an overflow.

Deskew and word index
~~~~~~~~~~~~~~~~~~~~~

After a break each lane discards entries until its head holds a marker, and then holds it. A held
marker whose age reaches W = 8 core cycles while some lane still has none is dropped, every lane is
flushed, and the search begins again. When all four heads hold markers the lanes are aligned and the
marker word is the first aligned word. From then on the four buffers are popped together whenever all
four hold an entry. A word with markers on some lanes but not all is dropped and makes a stream break.

The search pops at most one entry per lane and cycle, since a faster pop or a jump of the read pointer
would change two bits of its Gray code at once. A backlog therefore drains only at the difference of the
core and lane rates, about one entry in sixteen cycles. A dropped hold leaves up to W entries on its
lane, which at 6 lane cycles of skew would push the heads more than W apart at the next marker. The
earliest lane also keeps the backlog that the skew gives it while aligned, and a hold of W cycles on
top of that can fill its buffer. Every lane is therefore flushed at every break (lane reset,
overflow, ``INDEX`` write, mismatch) and whenever a held marker is dropped without alignment, so the
search after a break starts from empty buffers. No marker is held while any lane is in reset or being
flushed. While a written index is being divided no marker is held until the last W cycles of the
division.

The aligned word register holds the four samples (lane 0 first in time), the valid bit (all four entry
valids) and the word index. This is cycle 0 of the stream pipeline. Capacity is one word per core cycle
(532 MS/s), so the 499.2 MS/s input fills about 94% of the cycles.

Sample buffer
~~~~~~~~~~~~~

Four 1P 256x48 SRAMs form one ring of 256 rows of 192 bits. Word ``i`` lives in row ``(i / 4) mod 256``,
lane ``i mod 4`` of the row. Every word slot is written, valid or not, a row at a time once its fourth
word is in. A valid sample is stored clipped to -31 to 31. An invalid word is stored with every
sample equal to -32, and is replayed as an invalid word with zero samples. After 1024 invalid words in
a row the buffer stops writing, since the ring then holds only invalid words, and it resumes with the
next valid word. The index of the first word written after a break, or after the datapath gate opens, is
kept, and replayed words before it are invalid.

A replay reads one row at a time into a small FIFO that feeds the subtracted stream one word a cycle.
A write wins over a read in the same cycle. Read data is registered beside each SRAM. The replay gains
133 - 124.8 = 8.2 M words/s on the live stream, so it catches up 992 words in about 121 us. When the
index due next on the subtracted stream equals the index of the live word of that cycle, the
subtracted stream returns to the live words. Words still in the row being filled are taken from its
write register.

The ring holds 1024 words and a replay starts 992 words back, so the replay must start within 32 words
of its request (less the row rounding), which the 16-cycle start bound keeps.

An end restart (below) starts a replay 868 words back, also while a replay runs, and the new replay
takes the place of the old one. Both slots may then need a rotation job before the first replayed word
(26 cycles each, about 60 cycles with the fill), which an eight-symbol start would not leave room for.
No row read is issued in the cycle of such a start, because the read would land in the emptied FIFO,
and no word is offered in it, so that a context started in that cycle meets the new replay's first word.

Behind a running replay that lags more, the restart replay starts at the row of the word that replay
owes next, so that the subtracted stream skips nothing. We take that offset from ``due_gap`` a cycle
ahead and round it up by one word to a whole row, which covers the one live word that can arrive in
between. The start is held to 952 words plus the lane. The first five rows are read at once and row 6
only after the first four words have left, and row 6 is overwritten once the live index has moved
1047 - X words past a start X words back. At the limit (X = 955) the fill must therefore end within 85
cycles, against about 60 for two rotation jobs. A slot load's replay lags by more than 955 words only
early on (995 words and its fill at the start, falling by 0.06 words a cycle), and a restart then skips
the words up to the new start. The scheduler restarts every context in search or accumulate that would
meet that gap.

Replica subtractor
~~~~~~~~~~~~~~~~~~

The subtracted stream carries, for every word of its source (the aligned word, or the replay while one
runs), each sample minus the replicas of the loaded slots, saturated to 6 bits. A slot holds the fields
of the slot table in ``doc/interface.rst``: 16 taps ``a_t`` (lag ``l_t``, 8-bit I and Q), the code
``c_j``, the carrier phase ``phi_ref`` at symbol ``m_ref``, the step ``delta`` per symbol and the end
index E.

For sample ``p = 4w + j`` (0 to 495) of a word with index ``i``, ``w = i mod 124`` and symbol
``m = i / 124``, the replica of one slot is::

    q_t      = (p - l_t) mod 496
    r(p)     = sum over taps with q_t mod 16 = 0 of  c[q_t / 16] * b_t(m)
    phi(m)   = (phi_ref + (m - m_ref) * delta) mod 65536      (m - m_ref signed, modulo 2^25)
    b_t(m)   = rotate(a_t, phi(m))

and is zero when the slot is not loaded, before the slot's first subtracted index, or when ``(i - E) mod
WRAP`` is below WRAP / 2 once E is set. The output sample is ``sat6(x - r_0 - r_1)`` for each of I and Q.

``rotate(a, phi)`` and its inverse use the sine table below::

    k = phi[15:8],  C = COS[k],  S = SIN[k]
    rotate:   I = (aI*C - aQ*S + 64) >>> 7,   Q = (aI*S + aQ*C + 64) >>> 7
    derotate: I = (dI*C + dQ*S + 64) >>> 7,   Q = (dQ*C - dI*S + 64) >>> 7
    COS[k] = round(128 cos(2 pi k / 256)),  SIN[k] = round(128 sin(2 pi k / 256))

The table values are 9-bit signed (-128 to 128), so that a phase of 0 leaves a value unchanged.
``>>>`` is an arithmetic shift right.

The end index comes late (see the track state), so the subtractor also keeps the newest index that
the subtracted stream has carried since the last break. In the cycle after an end index write, which is
the first cycle with E in force, it requests an end restart when that index is at or after E - 8. The
generator is at most six words ahead of the newest index carried (four pipeline places, and one cycle
for the register), so without a restart no word at or after E has had the replica formed. When the
restart replay starts, the record is set to its first index minus 1, since every word from there on is
formed again with E in force. A later E on the other slot then restarts only once the new replay has
reached it. The subtractor hands the scheduler the E of the restart, the older one if both slots ask
in the same cycle.

Once E is set, a slot ignores a retire of its former owner and takes no more field writes. The former
owner writes nothing after E anyway, and the replay that an end restart starts still needs the
replica for the words before E, for about 1,800 cycles.

Stream broadcast and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two streams leave a register bank below the middle of the partition row: ``live`` (the aligned word)
and ``sub`` (the subtracted word). Each carries a strobe (a word is present), valid, 48 sample bits and
the 32-bit index. The path from the aligned word to a correlator input is:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - Aligned word
   * - 1
     - Source word and replica total (the difference is formed after it)
   * - 2
     - Broadcast register
   * - 3
     - Partition input register
   * - 4
     - Stream select
   * - 5
     - Word position (``ctx_input``)
   * - 6
     - Correlator input

This leaves 2 cycles of the 8-cycle bound for repeater stages. ``make check-stage-count`` counts
the registers on every path in the RTL and finds 6 cycles at all 128 correlators on both streams.

Scheduler
~~~~~~~~~

The scheduler applies the commands of the ``COMMAND`` register, loads slots and starts replays as
``doc/interface.rst`` states, gives each context the peak lags held by the other contexts, aborts
every context at a stream break, and arbitrates reports round-robin onto the report link. After it
grants context c, the next grant goes to the first of c+1, c+2, c+3, c that has a word waiting, and a
grant is held until the word with ``rpt_last`` has left. Each report slice keeps the epoch of its
context's run with the word, and word 0 leaves with that epoch.

For the end restart the scheduler keeps, for each context on the subtracted stream, the newest index
that the stream has carried since the context's start or restart. It follows the broadcast register,
so a word counts in the cycle the partition takes it. The words of a start pulse's own cycle and the
two after it are left out, because they reach the partition before the pulse. The record stands still
while the context's status shows detect or report. The status lags the state by two registers, and the
state follows the last accumulated word by the dump chain (up to 32 stages), the derotator and the
drain, so the frozen record runs up to about 40 words past the end of the CIR. That errs toward a
restart.

Three cycles after the replay start the last word of the old stream is in every record. The scheduler
then sends a start pulse to each context whose record is at or after E - 8, and to each context in
search or accumulate whose next word lies before the replay's first index. The partition still
ignores the pulse in track and in the cycle that queues a detection report. A break seen by then
cancels the pulses, so a pulse and an abort never reach a partition in the same cycle.

Register port and report link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_req`` passes a two-flop synchronizer. Address, data and write are sampled when the synchronized
request is first seen high, two core cycles after they are stable, so these paths are bounded at 15.0 ns
by ``set_max_delay``. The port drives a synchronous configuration bus to the top registers and, with
pipeline stages, to the partitions. The report link has a registered skid buffer, so that
``rpt_valid``, ``rpt_data`` and ``rpt_ready`` see only a flip-flop inside the 3.4 ns budgets.

PARTITION UNITS
---------------

Correlation
~~~~~~~~~~~

The code has chips ``c_j`` (j = 0 to 30) of +1, -1 or 0, and ``K`` is the number of nonzero chips. The
bank of NC correlators works on windows. In window ``n`` correlator ``k`` has the lag offset
``o_k = B + k`` (not reduced modulo 496), and its dump is::

    D_k(n) = sum over j = 0..30 of  c_j * x(496 n + o_k + 16 j)

where ``x(s)`` is sample ``s mod 4`` of word ``s / 4`` of the stream the context follows, taken as zero
when that word is invalid. The correlator uses one fixed lane in every fourth word. It takes its last
sample at ``496 n + o_k + 480`` and then dumps into its shadow register, so the dumps of one window are
staggered over 12 words and the dumps of window ``n`` all come before those of window ``n + 1``. Each
accumulate is a select, a sign from the chip and a 16-bit add of I and Q in one cycle. The lag of
position k is ``o_k mod 496``.

The context runs through these states:

* **Search.** A sweep uses G consecutive windows. In the g-th window of a sweep, ``B = g * NC``, and in
  the last group only positions with ``o_k`` up to 495 dump. The first sweep starts in the first window
  ``n`` whose first word ``124 n`` is at or after the first word the context took. Each dump that is not
  excluded gives ``M = |I| + |Q|``. A lag is excluded when its circular distance to a lag held by another
  context is 4 or less. At the end of the sweep the largest M wins (the lowest lag on a tie). If it is at
  least ``DETECT`` the context goes to accumulate with peak lag ``P``. Otherwise the next sweep starts two
  windows after the last window of this one.
* **Accumulate.** ``B = (P - (NC - 8)) mod 496``, so that P sits at position ``kP = NC - 8``. The first
  window is three windows after the last window of the sweep. Its first two windows acquire the carrier
  and are not accumulated. The next ``ACCUMULATE`` windows are derotated and added into the CIR.
* **Detect.** The first-path unit reads the NC CIR entries of the bank and reports.
* **Report.** The two report words are queued. ``sts_detect`` pulses.
* **Track.** The bank stays at B and the carrier loop goes on, window after window, from the window after
  the last accumulated one. The context keeps its packet's lag excluded for the others. When it owns a
  slot it writes the slot's phase fields after every window. When the preamble ends it writes the end
  index if it owns a slot, sends a preamble end report and starts a new sweep whose first window is three after the window that
  ended the preamble. The window after the end window still runs, and the one after that is cancelled
  before it dumps, because a position whose base wrapped takes samples up to word 124n + 259.

A retire or abort in any state stops the bank. Dumps in flight are dropped. An end restart stops the
bank in the same way and starts a new search once the bank, derotator, CIR and first-path unit are idle,
which takes 10 cycles after the pulse (the bank's flush of 9 shifts). Queued report words and slot
field writes go on meanwhile, and a slot load that reaches the context then is taken.

The end index reaches the slot late. Word E + 120 holds the last sample of position kP in the end
window. From the aligned word register that word takes 6 cycles to the correlator input, 1 to the
shadow stage, kP = 24 stages to position 0, 6 through the derotator and the end test, 2 through the
context control, and 1 into the subtractor's field register, 40 cycles in all. At most one word passes
a cycle, and E - 1 to E + 120 are 121 words, so E is in force at most 161 words after word E - 1 has
passed. A 20-field slot export that runs when the end is found delays the write of E by up to 20
cycles, which gives a bound of 181 words. The runs ``slot_release`` (owner on live) and ``carrier``
(owner on sub) show 160 and 161 words.

Carrier loop
~~~~~~~~~~~~

Every dump of window n is derotated by the window's phase ``phi_n``. The loop reads the derotated dump
``z`` at position kP and its angle ``e = angle(z)``:

.. list-table::
   :header-rows: 1

   * - Window
     - Update after the window
   * - Accumulate, first
     - ``phi = phi + e``, ``step = 0``
   * - Accumulate, second
     - ``step = e``, ``phi = phi + 2e``
   * - Later windows
     - ``step = step + (e >>> step_shift)``, ``phi = phi + step + (e >>> phase_shift)`` with the new step

Phase, step and e are 16 bits (65536 is one turn), and the sums wrap. Search windows use phase 0 and do
not update the loop. The new phase applies to every dump of the next window. The angle is computed by
14 iterations of CORDIC vectoring::

    x, y = zI, zQ (20 bits), a = 0
    if x < 0:  x, y, a = -x, -y, 32768
    for i = 0..13:
        if y >= 0:  x, y, a = x + (y >>> i), y - (x >>> i), a + T[i]
        else:       x, y, a = x - (y >>> i), y + (x >>> i), a - T[i]
    e = a mod 65536, as a signed 16-bit value
    T = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1

In track, when the context owns a slot and follows ``sub``, the derotated dump at kP, which the loop
and the end test read, first gets ``K * a_t`` of the tap at kP added back, because the slot has removed
the packet that the context tracks. The other dumps of a track window feed nothing, so they get none.
The add-back follows the ownership as the dump is derotated, not as it stood when the window started,
so the window under way at a load gets it once the load has made the context the owner. The
preamble has ended in the first track window n whose derotated, added-back dump at kP has an I part
``I_n`` with ``4 * I_n < I_first``, where ``I_first`` is that I part in the first track window. A first
track window with ``I_first`` of zero or less ends the preamble itself. That window n is not used by the loop, and the end
index is ``E = (124 n + ((B + kP) >>> 2)) mod WRAP``.

CIR accumulation
~~~~~~~~~~~~~~~~

The CIR lives in two 1P 256x32 SRAMs, even lags in one and odd lags in the other, at address
``lag / 2``, with I in [31:16] and Q in [15:0]. The first accumulated window writes each entry and every
later one adds to it, saturating at 16 bits, in one read-modify-write per cycle. SRAM read data goes
straight into a register, because the access takes about 5.3 ns of the 7.518 ns period at the slow
corner.

First path
~~~~~~~~~~

With ``mag(k) = |CIR_I| + |CIR_Q|`` (17 bits) at bank position k:

* ``noise = (mag(0) + ... + mag(7)) >>> 3``
* ``pk`` is the position of the largest ``mag`` among positions 8 to NC - 1, the lowest on a tie.
* ``thr = min(noise * M >>> 2, mag(pk))`` with M from ``FIRST_PATH``.
* ``fp`` is the lowest position from ``max(pk - 32, 8)`` to ``pk`` with ``mag(fp) >= thr``.
* With ``a = mag(fp - 1)`` and ``b = mag(fp)``, ``frac = 0`` if ``a >= thr``, else
  ``min(63, ((thr - a) * 64) / (b - a))`` by a serial divider, rounded down.

The search runs over positions rather than lags, so a CIR that wraps past lag 495 is searched in one
piece. The 16 taps are the 16 positions of largest ``mag``, the lower position first on a tie, in that
order, each ``sat8((CIR * TAP_GAIN + 32768) >>> 16)`` for I and Q, with the lag ``(B + k) mod 496``.

Sizes
-----

``NUM_CORR`` sets the partition's size. The first synthesis at NC = 48 gave about 26,500 cells in a
hierarchical count (41,645 in the flow, with buffers and ties), and each correlator costs about 245
cells. The placed partition at NC = 32 has 33,026 cells (run ``ctx-place-6``), so every accepted value
lies above the 17,000-cell estimate and NC = 32 comes nearest. Search then takes ``G + 1`` = 17 symbols
a sweep (16.9 us). The top's own logic came to 58,027 placed cells (run ``rx-place-5``), against an
estimate of 14,000. Most of it is ``replica_sub``.

The planned sizes are therefore corrected as follows. The locked ``cells`` setting is 34,000 for the
partition and 84,000 for the top, twice the top's own logic, which leaves room for timing changes. The
design is neither padded nor cut to meet them.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned size
     - Source
   * - ``topaz_ctx`` at ``NUM_CORR`` = 32
     - about 35,000 synthesized cells (35,007, of which 26,881 logic cells)
     - ``signoff run --only size`` on the RTL of ``0cd031a`` (``ctx-route-2``)
   * - ``topaz_rx``, its own logic
     - about 42,000 logic cells (41,792, 50,638 synthesized cells with buffers and ties)
     - ``signoff run --only size`` on the RTL of ``0cd031a`` (``rx-eco-3``)

DFT
---

Every flip-flop is a scan flip-flop. Flip-flops are swapped for their scan twins after the floorplan
(``flow/lib/scan_swap.tcl``) and the chains are stitched by location after global placement
(``flow/lib/scan_stitch.tcl``) from each level's plan in ``flow/LEVEL/scan.tcl``. Chains stay inside
one level. The partition has two chains of its own flip-flops, and the top has 16 chains. Within a
chain's strip the flip-flops of one clock net follow each other, so that few shift paths cross
between two gated branches. Ordered by location alone, 7,605 of the top's 10,930 shift pairs crossed
clock nets and their skew cost thousands of hold buffers; grouped, 380 do.

.. list-table::
   :header-rows: 1

   * - Chains
     - Contents
     - Length
   * - 0 to 3
     - a core head, the flip-flops of lane 0 to 3, a lockup latch on that lane's clock, a core tail
     - 250 flip-flops each
   * - 4 to 7
     - the rest of the top's core flip-flops, in four strips from west to east
     - 2,371 to 2,372 flip-flops
   * - 8 to 15
     - the two chains of ``u_ctx0`` to ``u_ctx3``, each on its own top ports
     - the partition's

Lengths are from the stitched top of ``1_2_yosys.v`` at global placement. Chains 0 to 3 and chains 4
to 7 are each held within 10% of each other's length, and no chain ends on a synchronizer's first
stage.

In ``shift`` one test clock drives all five clock ports. The lane trees have about 1 ns of insertion
at slow and the core tree about 4.1 ns with the partitions, and sign-off holds the registers on port
paths within 1.2 ns (3% of the period) of the clock's mean arrival, which the core tree sets. Every
scan port of the top's own chains therefore meets a core flip-flop:

* A lane chain starts at the core flip-flop nearest its ``scan_in`` pin and ends at the one nearest its
  ``scan_out`` pin that is not a synchronizer's first stage. These eight flip-flops are taken out of the
  core pool before chains 4 to 7 are cut from it.
* From the core head into the lane segment the capture clock comes about 3 ns before the launch. This
  costs only setup slack, of which the 40 ns period leaves plenty.
* From the lane segment into the core tail the capture comes about 3 ns after the launch, so the
  segment's last bit is held by an ``sg13g2_dllrq_1`` clocked from the lane clock, with ``RESET_B``
  tied high. It is transparent only while the lane clock is low, so the core tail captures the old bit
  on the rising edge and the new bit passes in the low half. The latch adds no shift cycle.

After the tree the ECO rounds move a chain end that lies more than 0.3 ns from its clock's mean
arrival at slow (``flow/lib/scan_ends.tcl``). A register of the end's own segment within 0.15 ns of
the mean takes its place, and its neighbours are joined. A lane chain's core head or tail is the only
core flip-flop of its segment, so it trades places with a core flip-flop from inside chains 4 to 7
whose neighbours in its chain are both core flip-flops, and every chain keeps its length and its
order of clocks. On ``rx-route-14`` the heads of chains 0 to 3 sat 0.59 ns after the mean at
sign-off; a probe of that database swaps them for slot registers of ``replica_sub`` 49 to 58 um from
the ports, and the chain check of ``flow/check_scan.tcl`` passes on the result as before.

Taken at the clock arrivals of ``rx-eco-3``'s tree, whose netlist has the same register names, the 16
port registers of chains 0 to 7 lie 0.19 to 0.42 ns after the test clock's mean at slow (4.10 ns).
This is an estimate until the tree is built on the new chains.

``flow/check_scan.tcl`` follows every chain through its latches. Where a chain passes from a flip-flop
of another clock to one of its end domain it must pass exactly one lockup latch on the first
flip-flop's clock, and a latch anywhere else fails. The case ``tests/cases/scan_no_lockup.tcl``
removes chain 0's latch, and the check rejects it.

In ``shift`` the tester holds the lane inputs and ``rpt_ready`` and does not observe ``rpt_valid``
and ``rpt_data``. Only the scan ports are timed there, against the test clock's mean arrival with
10 ns outside. The functional ports keep their delays and are cut by false paths. The register port
and the resets are bounded as in ``func``. In test mode each domain takes its reset from its port,
every clock gate is open and the SRAMs have ``MEN`` held low.

``make scan-sim-rx`` writes the placed netlists of both levels and shifts a pattern through every
chain in Verilator, with the cells' zero-delay models.

FLOORPLAN
---------

The outlines follow the placed cell areas of the runs named, at the specification's utilizations. The
die areas below (partition 1.217 mm2, top 7.734 mm2) are the figures for the locked limits.

* Partition. The scan flip-flops raised the placed cell area to 556,800 um2 (run ``ctx-outline-4``).
  At 53% that needs 1.048 mm2 of rows, and the two SRAMs with their 10 um keep-outs take another
  0.121 mm2. The core is 854.40 x 1368.36 um (1.60:1) and the die 874.56 x 1391.04 um, 1.217 mm2.
  The SRAMs stand in the north part, the lower in MX and the upper in R0, with 21 rows between their
  pin edges for ``cir_acc``, ``derotator`` and ``first_path``. All pins are on the south edge with
  ``core_clk`` at its middle, so the input registers and the correlator bank fill the south and the
  middle.
* Top. The four partitions and three 30.24 um channels make a row 3588.96 um wide along the north
  edge, from the core's west end. The first outline let the row fill the core width and sized the band
  below it from the top's own placed cell area at 50%, which gave 691.74 um of band and a die of
  3630.24 x 2120.58 um (1.71:1), outside 2:1 within 10%, because the top's own logic is about four
  times its estimate. We keep the locked area and widen the die to 1.8:1, the lower edge of that range.

  - At 1.8:1 the die area of 7,740,000 um2 allows a height of 2073.66 um at most. On the row grid
    (3.78 um) and the site grid (0.48 um) the die is 3733.44 x 2071.44 um (7,733,597 um2, 1.80:1).
  - The north edge has no pins, so the core keeps a margin of one row there (3.78 um). The other
    edges keep 7.56 um (south) and 7.68 um (east and west) for the pins. The core is
    3718.08 x 2060.10 um.
  - Below the row lies a band of 669.06 um (177 rows), and east of it a column of 129.12 um. Rows stop
    15.12 um from the partitions, so the column carries 114.00 um of rows over its full height.
  - The rows total 2.275 mm2. The top's placed cell area with scan flip-flops and the placement's
    repair buffers is 1.157 mm2 (run ``rx-outline-2``), which fills 50.8% of them.
  - At 2:1 the same area leaves a band of 536.76 um, and global routing overflowed there
    (``runs/rx-outline-1.rst``). The partitions block Metal3 and Metal5, so the band carries nearly
    all of the top's horizontal wiring. At 1.8:1 the band is 3% thinner than on the first outline,
    where 2:1 made it 22% thinner.

  The SRAM pairs lie along the south edge in MX with their pins facing north, mirror images about the
  middle of the row, where the lane pins and ``core_clk`` enter. The report and register pins start
  10.08 um above the row's lower edge on the east edge, at the foot of the column, and the test pins
  are centred on the band's height on the west edge, clear of the SRAMs. No placement region is used.
  OpenROAD keeps every other cell out of a region, whatever its type, and the global placer judges
  routability on the mean overflow over regions. The report link and parts of the register port and
  scheduler follow their pins into the column unfenced. A soft blockage keeps global placement out of
  the column above its lowest 500 um. Without it, logic spread up the whole column, over 1 mm from
  the band, and the tree builder set a clock buffer for it north of the core, where no row could take
  it. Every wire between the column and the band turns through the column's foot, so global route
  holds back half of Metal2 there and everywhere else (0.65 before), which removed its last 13
  overflows (``runs/rx-outline-2.rst``).

Power grid
~~~~~~~~~~

The top has Metal1 rails, vertical TopMetal1 straps over the band and channels, and horizontal TopMetal2
straps (5.0 um at 60 um) over everything, which are its supply pins and join the partitions' TopMetal1
pins by vias where they cross them. Each level is allowed 1.5% of static IR drop, 3.0% over both.

The partition has:

* Metal1 rails along the rows (0.44 um, the cells' own rail width).
* Vertical TopMetal1 straps, 3.2 um wide, 25.2 um apart for each net, VDD and VSS alternating every
  12.6 um (34 straps a net). They are the partition's supply pins.
* A via stack from every rail to every strap of its net, two cuts wide on Via1 to Via4 and TopVia1.
* Over the SRAMs, horizontal Metal5 straps (2.5 um at 12 um) across their upright Metal4 supply pins,
  joined to the TopMetal1 straps above.

The sizes follow from the full load and the LEF's DC limits. The workload's activity gives 64.1 mW at
the typical corner, so each net carries about 53 mA, spread over about 5,500 stacks (10 uA each on
average). A rail carries at most 0.44 mA (1 mA/um), a two-cut stack 0.8 mA (0.4 mA a cut on Via1 to
Via4), and the strap spacing leaves at most 12.6 um of rail on either side of a stack. The routed
partition reads at most 0.175 mA/um on a rail, 85 uA in a stack and 0.11% of drop (run ``ctx-grid-1``).

Straps on TopMetal1 cost no signal tracks, since the partition routes on Metal2 to Metal5, but the
stacks do. A two-cut stack blocks about two vertical tracks (0.48 um) on Metal2 and Metal4 under each
strap, 136 of 1,780 tracks in all. A stack across the whole strap width would block seven under each
strap, and the former grid of 34 straps lost 238 tracks that way.

The grid is checked by ``make ir-current-ctx`` with ``IR_ACTIVITY`` set to the idle power check's
``load_activity.tcl`` and ``IR_SCOPE=u_ctx0``. The tool's default input activity is no basis for this
check. It reads about three times the workload's power, and single XOR cells in idle arithmetic at
0.2 mW each, which put 0.64 mA on one rail.

RTL FREEZE
----------

The RTL is frozen at commit ``bae900b``. A later change needs a reason from a report, a review or a
failing test, and is listed here.

* ``1d820b6``: the break counters in ``reg_port`` load on the free clock again. Behind a clock gate that is
  closed in reset they saw no clock edge, and the partition's gate-level sign-off runs read random counts
  from ``BREAKS``.
* ``dc87c5f`` shortens the top's paths across the band without changing any latency, since the placed
  top missed setup by 1.99 ns (``runs/rx-place-7.rst``) and the routed top by 3.87 ns
  (``runs/rx-route-1.rst``). The subtractor's output register holds the source word and the replica
  total, and the difference is formed behind it. Each slot has its own field write stage, whose
  registered decodes drive the tap and field clock gates. The tap order is written one cycle later from
  registered sort results. ``engine_slot``, ``generator_position``, the loaded flags and ``queue_head``
  have copies by their loads. ``engine_done``, the tap number and the reference point are registered, and
  the scheduler's command register and the register port's configuration bus register are kept apart.
* ``3257a13`` and ``05924b4``, end restart (design review item SR-5, and the review of the change in
  ``doc/design_review.rst``): ``replica_sub`` requests it, ``sample_buf`` starts the replay,
  ``scheduler`` sends the start pulses and ``ctx_ctrl`` restarts a context on sub that is not in track.
  The scheduler pulses only the contexts that took a word at or after E - 8, or that would meet a gap,
  judged three cycles after the replay start. The replay starts no later than the next word a running
  replay owes, within 952 words, and offers no word in its start cycle. A slot with E set outlives a
  retire of its former owner, and the record of the newest carried index is reset by each restart
  replay.
* ``129aaef``: the class sums in ``replica_sub`` no longer run through a chain of four adders along the tap
  processors, which held all five worst paths of the routed top (-3.23 ns at slow,
  ``runs/rx-eco-3.rst``). Each processor's sum is formed afresh from the registered terms and the carry
  register, in a carry-save tree of at most three levels and one adder, so every register takes the
  same value in every cycle as before.
* ``76bbe3e``: the window schedule forms the code line's head from bit fields of the window base instead of a 12-bit
  difference. A word at position ``4r + s`` holds a chip sample only when ``s`` equals ``B[3:2]``, in
  lane ``B[1:0]``, and the chip is ``r - B[8:4]`` (``r + 31 - B[8:4]`` for the window before). The head
  is unchanged in every cycle. The routed partition missed setup by 0.027 ns at ``u_bank.line_q`` behind
  about 40 gates of the old arithmetic (``runs/ctx-route-2.rst``). With that path shortened, the
  newer-index test in ``ctx_input`` came next, so each stream's index is now compared with the last one
  taken and the stream select, which comes late from the start request, picks the result instead of the
  operand.
* ``5b564f2``: increments that synthesis builds as ripple chains still held four path groups of the synthesized
  top above 80% of the period at slow (6.2 to 6.5 ns of logic). ``replica_sub`` now keeps
  ``generator_symbol`` and ``reference_symbol`` plus one in registers beside them for the stall and job
  compares, and registers the sum of each rotation lane's tap halves beside the halves. ``deskew``
  counts ``next_index`` a byte at a time, with the byte carries and the wrap registered from the value
  before. The worst of these groups is now 4.4 ns, and every output takes the same value in every
  cycle as before.
* ``3e025fe``: the scheduler's end-restart bookkeeping came out as the worst paths of the placed top
  (``rx-place-10``, -2.145 ns judged against the tree, at ``u_scheduler.rewind_before_q`` and the
  index records). In a synthesis of the scheduler alone at slow, three chains stood above the period:
  the second end index compared after its E - 8 subtraction, the records' clear reaching the 32 enables
  of each index register, and a detection's strength compared after the priority choice of the
  context. The end indices are now compared themselves (both thresholds lie 8 words behind them), a
  clear leaves the index register alone since no judgement reads it while the record is empty, and
  each context's strength is compared before the choice. The worst unbuffered path of the scheduler
  alone went from -0.86 to +0.07 ns, and every output takes the same value in every cycle as before.
* The next placement (``rx-place-11``, -1.745 ns judged against the tree) showed two 32-bit ripple chains
  that synthesis builds for a small step: the index before the replay's first word in the scheduler
  (``rewind_before_q``, -1.92 ns) and the resync index of ``replica_sub``, formed by adding 5 to the live
  index across the band (``generator_index``, -1.27 ns). The scheduler now keeps the first index itself
  and compares against the index before it with shifted bounds, which is exact over the whole index
  range. ``deskew`` counts the resync index beside the word index, a byte at a time like the index, and
  forms it afresh from a written index while the divider runs, when no word is sent. An assertion in
  ``replica_sub`` holds the two indices 5 apart at every resync, and fails every bench run when the
  lead is 4 or the written index is taken one too far.
* The routed top after one ECO round (``rx-eco-4``, slow corner) missed setup by up to 0.989 ns at 761
  endpoints, nearly all of them in ``replica_sub`` behind 35 to 46 cells. We synthesized ``replica_sub``
  alone in area mode at slow and timed it with ideal clocks and no wires. Only the end restart record
  stood above 6.0 ns of logic (80% of the period) there. The generator's replay start also passed
  6.0 ns once ``sample_buf`` was synthesized with it, because the first word's index and symbol are
  formed there from the rewind request and the generator adds its fill words behind them. The changes
  below keep every output the same in every cycle:

  - ``replica_sub`` takes the end margin off E as E is written (``end_threshold``) and registers the
    order of the two end indices from their next values, so the end restart compares registers only.
  - The class runs (``joined``, ``carried``) are formed from the select stage's continue bits and
    registered beside the terms, so the class cycle holds only the carry-save tree, the adder and the
    select.
  - ``sample_buf`` keeps the live symbol minus 6 to 10 beside the last symbol and picks the replay's
    first symbol and the symbols before and after it from these. The generator and the reference
    point load them without an increment or a decrement.
  - The fill start index is split. The late position reaches only its three low bits, and the upper
    bits take the first index, its decrement or the wrap. Decrements behind the replay start are
    written as prefix trees.

  An assertion holds each early value equal to the form it replaces (``end_threshold_exact``,
  ``end_order_exact``, ``class_runs_exact``, ``warm_index_exact``, ``rebase_exact`` and
  ``first_symbol_chosen``). Each of them fired in bench runs on a copy of the RTL with its early value
  broken, for example the threshold one word high or one symbol difference one off. The class sums
  stood at 5.4 ns of logic before the change, so most of their 0.96 ns in the routed top comes from
  wires and gated clocks across the band rather than from depth. A prefix adder for their last add gave no gain
  in this synthesis and was left out. The table gives each family's worst routed slack in ``rx-eco-4``
  and its arrival time at the register inputs in the two syntheses, in ns:

  =========================  ========  ===================  ===============
  endpoint family            rx-eco-4  alone, before/after  with sample_buf
  =========================  ========  ===================  ===============
  ``class_i_q``              -0.96     5.42 / 5.26          5.62 / 5.03
  ``class_q_q``              -0.93     5.36 / 5.04          5.38 / 5.01
  ``generator_symbol``       -0.99     4.83 / 4.80          6.24 / 5.23
  ``generator_next_symbol``  -0.62     4.83 / 4.76          6.02 / 5.23
  ``generator_index``        -0.67     6.06 / 5.32          6.16 / 5.77
  ``reference_symbol``       -0.78     5.04 / 5.13          5.36 / 5.18
  ``reference_next_symbol``  -0.75     5.04 / 5.13          5.98 / 5.17
  ``reference_position``     -0.15     4.89 / 4.90          4.85 / 4.95
  ``total_i_q``              -0.79     4.91 / 4.97          5.22 / 4.78
  ``total_q_q``              -0.57     4.79 / 5.09          5.21 / 4.86
  ``rewind_end``             -0.72     6.55 / 4.30          6.51 / 4.41
  ``order_lead``             -0.79     4.84 / 4.49          4.89 / 4.61
  ``order_place``            -0.76     4.96 / 4.64          5.10 / 4.83
  ``order_last``             -0.49     4.62 / 4.24          4.64 / 4.38
  ``carry_q``                -0.76     5.12 / 4.91          5.13 / 4.53
  ``carry_i``                -0.63     4.98 / 4.68          5.50 / 4.70
  ``source_sum_q``           -0.62     4.26 / 4.15          4.25 / 4.12
  ``g_part[].term``          -0.53     2.81 / 2.86          2.88 / 2.90
  ``tap_select``             -0.46     2.35 / 2.69          2.36 / 2.56
  ``value_select``           -0.44     2.29 / 2.69          2.30 / 2.50
  ``select_chip_index``      -0.44     4.40 / 4.34          4.43 / 4.43
  ``newest_index``           -0.29     5.69 / 5.17          6.27 / 6.10
  =========================  ========  ===================  ===============

  The cell area of ``replica_sub`` alone grew from 550,665 to 562,099 um2 (2.1%).
* ``deskew`` declares ``next_ahead`` ahead of its first use. Icarus rejected the later declaration,
  so ``make check-stage-count`` could not compile the top since ``fb77601``.
* The simulation checks of ``replica_sub`` and ``sample_buf`` arm on a falling edge of the core reset
  instead of on a clock edge with the reset low. The partition's gate-level sign-off runs of ``make
  signoff`` R6 failed every run of seed 1 on ``end_order_exact`` at 189 ns: the core reset was low from
  time 0, its synchronizer started low, and ``end_order`` and the end indices behind a closed clock gate
  kept their random start values, while the checks were already armed. The bench now holds the core reset
  high for four cycles before asserting it, so the synchronizer falls and every flip-flop takes the
  reset, and the checks wait for that edge. Synthesis keeps no register or gate for the checks, but
  the netlists are not the same: with the arming the partition synthesized to 35,230 cells against
  35,135 at ``ececa32``, the same 4,528 flip-flops and a different mapping of the logic (R9 and a
  scratch synthesis of ``ececa32``, ``runs/rx-eco-12.rst``), so the routed results of both levels are new
  draws. A copy with ``end_order`` inverted still stops ``slot_release`` on the check at 5527 ns.
* The partition's simulation checks (``cir_acc``, ``correlator``, ``ctx_input``, ``derotator``,
  ``window_schedule``) arm on the same falling edge. With the bench's new reset, the top's gate-level
  sign-off runs of ``make signoff`` R7 stopped on ``window_schedule`` and ``cir_acc`` checks while the
  core reset was high for its first four cycles, since those checks had no arming at all. All 12 runs
  then pass on the top's synthesized and routed netlists with seeds 1 to 3 and with ones.
* ``37cdb98``: three path classes of the routed top at slow, after two ECO rounds (A2 on R9's database,
  ``runs/rx-eco-12.rst``; ``rx-eco-11``; run B):

  - ``due_index`` of ``sample_buf`` counted through a 32-bit ripple chain that synthesis builds from
    ``+ 1``: 7.56 ns from the register's output to ``due_index[30]``, -0.590 ns, the worst path of A2.
    It now increments through a prefix tree of its all-ones prefixes, as ``replica_sub``'s decrements
    already did, and so do the generator's index and next symbol in ``replica_sub``.
  - The strength compare: ``u_reg_port.strong_threshold`` through ``peak_q >= strong_threshold``, the
    slot choice and the start decision to the running-code enables, the worst path of ``rx-eco-11``
    (-0.301 ns) and of run B (-0.420 ns, with the running code on an enable). The scheduler now registers
    the compare from the partition's peak (``sts_peak``) and the threshold's next value, which
    ``reg_port`` exports (``strong_threshold_next``), so the registered result equals
    ``peak_q >= strong_threshold`` in every cycle.

  Assertions ``due_increment_exact``, ``generator_increment_exact`` and ``strength_retimed`` hold each
  new form equal to the one it replaces in every cycle of every bench run; each fired on a copy with its
  new form broken (a carry one place off, the compare's register reset to ones). A yosys SAT proof of
  the prefix increments against ``+ 1`` over all 32-bit (and 16-bit) values also passed, and failed on the
  broken carry. A copy that compares against the threshold's present value instead of its next value
  passes every bench run: no run writes the threshold while a detection is pending. That case is a
  weakness of the bench, listed in ``doc/verification.rst``.
* ``f21afef``: the second path class of A2 (-0.538 ns) ran from ``u_sample_buf.older_row`` through the
  replay's emit decision (``source_strobe``) across the band into ``replica_sub``'s resync and
  ``generator_index``. A resync happens only on a live word, and a live word is consumed exactly when
  ``ready_live`` holds, so ``replica_sub`` now takes the resync from the live word's strobe alone
  (``source_live_strobe``, formed in ``sample_buf`` without the emit decision) and ``ready_live``. The
  assertion ``resync_from_live_strobe`` holds both equal to their definitions on the source; it fired in
  every bench run while the new input was left unconnected.
* ``5ab352e``: the prefix tree of ``37cdb98`` did not survive synthesis. ABC's area script mapped the
  increment of ``due_index`` back into a 31-stage chain of ``sg13g2_nor2_2`` and inverters, since every
  prefix of the index is needed and a chain shares them at the least area. Timed with ideal clocks on
  R11's synthesized netlist it arrived 2.70 ns late at ``due_index[31]``, and it was the worst path of
  the top at global route in R11 (-1.43 ns). ABC's delay target does not reach that script (a
  synthesis with ``ABC_CLOCK_PERIOD_IN_PS`` at 5.5 ns gave the same netlist), and the speed script gave
  -5.84 ns. The index now counts in four 8-bit segments with a registered all-ones flag for each, so
  a segment takes its carry from flags of the segments below it and no carry runs through more than
  8 bits in a cycle; the wrap test reads the flags too. The assertions ``due_segments_exact`` and
  ``due_increment_exact`` hold the flags, the increment and the wrap test equal to their plain forms
  in every cycle; each fired on a broken copy (the flag taken at ``FF`` instead of ``FE``, the reset
  value of a flag set), and a yosys SAT proof of one step over all 32-bit indices passed and failed on
  the first of those. The bench (19 of 19), coverage and mutants of ``topaz_rx`` pass. The top on
  R11's partition (C3, ``runs/rx-eco-14.rst``) read -1.023 ns at global route against R11's -1.427 ns,
  with ``u_replica_sub.newest_index`` worst. ``generator_index`` keeps the prefix function, which
  synthesis may chain in the same way.
* ``777bb8f`` and ``9b53580``: a first track window whose I part is exactly zero did not end the
  preamble (the derotator tested 4 I < I there), and a slot loaded after its owner's preamble had ended
  got no end index and kept subtracting its replica. The derotator now ends the first track window on
  I <= 0, and a context whose preamble has ended writes E after the exported fields. Assertions
  ``end_test_exact``, ``owner_in_track`` and ``export_gets_end`` each fired on a broken copy, and the
  last part of ``valid_gap`` fails on the RTL before these commits.
* ``6eeac4a`` and ``1ebc8b9``: the scheduler's same-code record took a code at the start from registers
  that a write reaches a cycle before the context's copy, and word 0 of a report took the epoch of the
  context's present run as it left, so a report that waited in the top across a new start carried the
  new epoch. The record is now taken as the start reaches the partition, and each report slice keeps its
  run's epoch with the word. Assertions ``code_record_as_partition``, ``report_within_run`` and
  ``report_epoch_of_run`` each fired on a broken copy, and the last part of ``idle`` fails on the RTL
  before these commits.
* ``a1aae5d``: a lane reset pulse between two core edges cleared the write side unseen by the core, and
  at 6 lane cycles of skew the backlog that expired marker holds left in the buffers made the heads miss
  each other at every later marker until a buffer overflowed. A lane reset of any width now owes a
  clear of the read side through a handshake, and the search flushes a lane whose held marker expires
  (Lane receiver, Deskew and word index). Assertions ``restart_against_clear_read`` and
  ``no_overflow_while_clearing`` were added, and the breaks of ``idle`` at the largest skew fail on the
  RTL before this commit.
* ``00ec578`` and ``ec055e8``: flushing only the lane whose held marker expired let the earliest lane
  restart empty while the later lanes kept their backlog. After a short reset of a late lane at 6 lane
  cycles of skew, the first hold also started from the backlog that the earliest lane keeps while
  aligned, so W cycles of hold filled its buffer and the reset gave an overflow break beside its lane
  reset break. ``deskew`` now flushes every lane at every break and whenever a held marker is dropped
  without alignment (Deskew and word index). The two short lane 0 resets of ``idle`` fail on the RTL
  before ``ec055e8``.
* ``6c8af05``: the lane receiver's simulation checks arm on a falling edge of the core reset pin. With
  seed 1 the core reset synchronizer started low, which armed them while the write side still held
  random values, and ``occupancy_within_depth`` stopped every seed 1 gate-level run of the partition's
  sign-off in R12 at 24 ns. Synthesis keeps no cell for the checks.
* ``817b32b``: a slot load that starts a replay makes the context the owner during a track window, and
  the words it takes after the replay carry the slot's replica. That window took its add-back from the
  ownership at its start, so its dump at kP lacked the packet and ended the preamble early. The
  derotator now adds back while the context owns the slot as each dump is derotated (Carrier loop). A
  load that reached a context during an end restart was dropped, although the scheduler had marked the
  slot loaded, so the slot held neither fields nor E. ``ctx_ctrl`` now takes such a load and writes
  fields 0 to 19 and E (Contexts and slots in ``doc/interface.rst``). The last part of ``carrier`` (an
  owner on its own replay) and the last part of ``valid_gap`` (a load that meets an end restart) fail
  on the RTL before this commit.
