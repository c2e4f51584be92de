Topaz-RX verification
=====================

Topaz-RX is verified at the top level by one self-checking testbench, ``topaz_tb``, that drives only the
ports of ``topaz_rx`` and tests the four ``topaz_ctx`` partitions where they stand. The bench is written
from ``doc/interface.rst`` and ``doc/plan.rst``. Every expected report word comes from the reference
model ``model/topaz_model.py``, run by the case generator ``tests/gen_cases.py`` on the same samples that
the bench puts on the lanes. The bench itself holds no knowledge of the scenarios: it reads a case and
plays it.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``tb/topaz_tb.sv``
     - Top. Core clock (7.518 ns, or ``+period_ns``), resets, the four-phase register master, the script
       of timed commands, the throughput figure, the watchdog and the verdict.
   * - ``tb/tb_stream.sv``
     - The converter. Synthesizes the sample stream word by word from the case, and drives the four lane
       clocks (8.012 ns, each with its own phase and data skew) with samples, markers and valids.
   * - ``tb/tb_report_check.sv``
     - Report receiver with a programmable ``rpt_ready`` pattern, link protocol checks, and the
       comparison of every report with the expected list.

The run is chosen with ``+test=NAME`` and reads ``tests/cases/NAME/script.txt`` and
``tests/cases/NAME/lanes.hex`` relative to the repository root. It ends with ``BENCH PASS`` only when no
error was counted, and with ``BENCH FAIL`` otherwise. A watchdog at the case's tick limit, and a time-out
of 4000 core cycles on every register handshake, end a hung run with ``BENCH FAIL``. The bench writes no
file and uses no DPI.

Time base
~~~~~~~~~

Case times are in ticks, the nominal lane period of 8.012 ns, counted from 100 ns. Stream word ``k`` of
the case is written into every lane buffer by the lane edges of tick ``k + 1 + skew``. All four lane
clocks run at the same period, so they are mesochronous, and the core clock runs freely beside them.

Each lane clock rises at its own phase, and all four fall together, halfway between the latest rising
edge and the next lane period. With the usual phases (0, 1.4, 2.9 and 5.1 ns) that is 6.56 ns after
lane 0's edge, so lane 0 is high for 6.56 ns and lane 3 for 1.46 ns. The converter changes its outputs
at that falling edge. Every separate event time costs the simulator a full evaluation of the design,
so the bench keeps to about seven event times per lane period (four rising lane edges, the common
falling edge and the two core edges). For the same reason the report receiver samples the link on the
falling edge of the core clock.

At start all resets are low. The lane resets are released in the middle of tick 4 and the core reset at
tick 8.33, so that the core never sees a lane reset after its own. The first aligned word is then the first
marker word (word 32 with the usual marker phase), with index 0 and epoch 0. Every case then writes
``INDEX`` halfway between two markers, so that the next marker word takes the written value and the index
of every later word is known (epoch 1, except in ``registers``).

Register master
~~~~~~~~~~~~~~~

Address, data and write are set 1 ns after a core edge, ``reg_req`` rises two core cycles later, and the
master waits for ``reg_ack``, takes ``reg_rdata``, drops ``reg_req`` and waits for ``reg_ack`` low. One
access takes about 12 core cycles. After a reset command, the next access has its address set during the
reset and raises ``reg_req`` 0.5 ns after the release, in the first core cycle after the reset ends.

Case files
----------

Both files are written by ``tests/gen_cases.py`` and say so in their first line.

``lanes.hex`` is read with ``$readmemh`` as 32-bit words: entries 0 to 255 hold the cosine and sine of
the carrier table in two signed 16-bit halves, then each packet has a 496-entry waveform (I and Q in
signed 16-bit halves, in 1/16 LSB) and one entry per symbol (bits [9:8] 1 for +1, 2 for -1, 0 for an
empty symbol, bits [7:0] the carrier phase in 1/256 turn).

``script.txt`` has one command per line, ``TICK COMMAND ARGUMENTS``, numbers in decimal unless marked
hex. Lines with tick 0 that describe the case are read at start. The timed commands run in file order,
each waiting for its tick. A tick of -1 means the first core cycle after the preceding reset, or after a
``waitvalid`` with an edge count, the access that it times.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Command
     - Arguments
     - Action
   * - ``timebase``
     - start ps, lane ps, core ps, core phase ps, limit tick
     - Time base and watchdog
   * - ``lane``
     - lane, clock phase ps, data skew in lane cycles
     - Lane clock and data placement
   * - ``marker``
     - phase
     - Markers on all lanes for words with ``k mod 64`` equal to the phase
   * - ``noise``
     - seed, sigma
     - Noise of every sample (below)
   * - ``packet``
     - waveform entry, symbol entry, first sample, symbols
     - One packet in ``lanes.hex``
   * - ``gap``
     - lane mask, first word, end word
     - Valid low on the lanes of the mask
   * - ``nomarker``
     - lane, word
     - The lane drops that word's marker
   * - ``fastclk``
     - lane, first tick, end tick
     - The lane clock gives two edges per tick, so the lane writes every sample twice
   * - ``wr``
     - address (hex), data (hex)
     - Register write
   * - ``rd``
     - address, value, mask, alternative (hex); tolerance, modulus
     - Register read, ``value & mask`` must lie within the tolerance of the value or of the
       alternative, modulo the modulus (0 for 2^32)
   * - ``save``
     - address (hex), variable
     - Register read into a variable, with the time of ``reg_ack``
   * - ``delta``
     - two variables, mask (hex), expected, tolerance
     - Difference of two saved values
   * - ``rate``
     - windows at both ends, index at both ends, windows without a dump, tolerance
     - Windows dumped against one per 124 indices
   * - ``figure``
     - two variables, minimum in kS/s
     - Prints ``FIGURE stream_msps`` from two ``INDEX`` reads and checks it
   * - ``mark``
     - name
     - Prints ``FIGURE name`` with the time in ns
   * - ``lanerst``
     - lane, lane cycles, held (1 or left out)
     - Lane reset from the middle of the current lane cycle. A held reset lets the script go on, so that
       accesses and a core reset can fall inside it.
   * - ``lanepulse``
     - lane, delay ps, width ps
     - Lane reset from the delay after the next core edge, for the width. A pulse shorter than the
       rest of the core cycle meets no core edge.
   * - ``corerst``
     - core cycles, cut (1 or left out)
     - Core reset from 2.1 ns after a core edge. With cut the access that follows raises ``reg_req`` a core
       cycle before the reset and holds it through the reset.
   * - ``waitvalid``
     - time-out in ticks, edges (or left out)
     - Waits until a report word is offered. With edges N, the access that follows is set up before the
       word comes, and its request is first seen by the Nth core edge after the edge that puts the word
       on ``rpt_valid``
   * - ``ready``
     - pattern (hex), bits
     - ``rpt_ready`` follows the pattern bit of each core cycle, repeating
   * - ``exp``
     - see below
     - One expected report
   * - ``end``
     -
     - Checks that every expected report came, then gives the verdict

Stream synthesis
~~~~~~~~~~~~~~~~

Sample ``s = 4k + j`` of word ``k`` is, for I and for Q::

    acc   = sum over packets p with s inside p:  sign(m) * rotate(wave_p[d mod 496], phase(m))
            with d = s - first sample of p, m = d / 496, rotate with the 256-entry table (no rounding)
    h     = fmix32(seed + 2 s + part)           part 0 for I, 1 for Q (MurmurHash3 finalizer)
    acc   = acc + sigma * (byte0(h) + byte1(h) + byte2(h) + byte3(h) - 510)
    x     = clamp((acc + 1024) >>> 11, -32, 31)

The hash gives every sample its own noise, so the generator computes the same 6-bit samples with numpy
and needs no sequence. A case is a few tens of kB however long it runs. The carrier phase is constant in a
symbol and steps by ``2 pi f_c ppm 496 / 499.2 MHz`` per symbol with ``f_c`` = 6489.6 MHz (23 degrees at
10 ppm). Waveforms are the circular convolution of the 31-chip code (one chip every 16 samples) with the
multipath taps and a raised-cosine pulse (roll-off 0.5). Packets use the length-31 codes of IEEE
802.15.4a and the short SFD 0 +1 0 -1 +1 0 0 -1.

Checking
--------

Reports
~~~~~~~

An ``exp`` line gives the context, word 0 and word 1 (hex), then time tolerance (1/64 sample),
first-symbol tolerance, peak_mag and noise tolerance (percent), lag tolerance, end index tolerance (words),
an alternative epoch, a mask of allowed abort states, flags (1: optional), the number of an expectation
that must come first, and a deadline tick. -1 leaves a field out.

Reports of one context are matched in the order of the case; the order between contexts is free unless an
expectation names one that must come first. An optional expectation that does not match is passed over.
A report that matches nothing, and an expected report that never comes, are errors. So every report
word must appear exactly once. The receiver also checks that no other word comes between the two words of a
detection report, that a word offered is held unchanged until taken, that ``rpt_valid`` is low during a
core reset, and that the reserved bits are zero.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Report
     - Comparison
     - Reason
   * - Detection on the live stream
     - exact, both words
     - The first window is fixed by the start time and every later step by the samples.
   * - Preamble end on the live stream
     - exact
     - As above.
   * - Detection on the subtracted stream
     - first path within 1.5 samples inside its symbol, first symbol within 4, peak_mag within 15%,
       noise within 50% (plus 2), peak lag within 2
     - When the slot loads, when the replay starts, and when each phase update reaches the replica are
       not fixed by the specification (the time from the last accumulated dump to the report is one
       example). The generator places them with an estimate, so the first window can move by some
       symbols and the residual of the strong packet changes a little.
   * - Preamble end on the subtracted stream
     - end index within 130 words, lag within 2
     - As above.
   * - Abort
     - exact, except the state, which must lie in a stated set
     - The break reaches the context some cycles after the reset, so a context at the end of a sweep
       may already accumulate.

Type, context, epoch (unless an alternative is given) and stream are always exact. A context started on
sub while no slot is loaded and no replay runs takes the live words, so its reports are compared exactly
as on live.

Registers
~~~~~~~~~

Register reads are exact under a field mask, except ``INDEX`` (within 12 to 16 words, because the word
popped at the moment of the access depends on the crossing, and counted back by the largest lane skew)
and ``WINDOWS`` (within one window). After a lane reset the index continues from the last value, so the
``INDEX`` read there checks continuity only, and the case writes ``INDEX`` again before it compares
reports exactly.

Where a case reads a register back after a write of ones to its unlisted bits, or reads a top register
at rest, the read is unmasked, so that every unlisted bit must read zero. Two ``INDEX`` values saved
during a held lane reset must be equal (``delta`` with no tolerance).

Throughput
~~~~~~~~~~

The workload saves ``INDEX`` at the start and at the end of an interval of 201 us and prints ``FIGURE
stream_msps X`` with ``X = 4 * (index difference) / (interval in us)``, the interval taken between the two
``reg_ack`` edges. The run fails below 499.0 or for an interval under 200 us. It also saves each context's
``WINDOWS`` at both ends and checks, per context, the windows dumped against one per 124 indices, less the
windows that the model shows without a dump (the idle window between sweeps and the gap before
accumulation). A context on the subtracted stream dumps faster than one per 124 indices while it catches
up on a replay, which the model's count also gives. Context 3 is retired and restarted in the interval,
and is counted from its restart.

End restart
~~~~~~~~~~~

The generator models the end restart from ``doc/interface.rst``. The context model is unchanged. The
restart only decides which words a context takes and from which stream.

* At an E write, the newest index carried on sub comes from the running replay. At E - 8 or later a
  restart replay starts at the older of live - 868 and the word that the running replay owes, rounded
  down to a multiple of 4, and at most 952 words plus (live mod 4) back.
* E is written at the generator's estimate and at most 181 words after E - 1, and the replay starts
  up to 16 cycles later. A case is not generated when the two ends of that range disagree on the
  restart or move a restarted context's first window.
* A context on sub restarts when it is in search or accumulate, or in detect or report with a CIR
  that took E - 8 or later. A CIR that ends in the 40 words before E - 8 may go either way, so such a
  case is not generated. A context in track goes on.
* A restarted context is run again from the restart replay's first word, on words formed with the
  slot fields at the restart and E in force. A detection it abandons is not expected.
* A context in track keeps the words it took from the old replay and takes only newer words from
  the restart replay. Its stream in the model is the old replay up to the last word carried at the
  restart and the restart replay after it.
* A slot with E set is released when sub passes E + 1024 on the restart replay. The reads allow 170
  cycles to the first replayed word and the latest E write.
* A restarted context reads state 1 on sub, and ``WINDOWS`` holds the windows it dumped before the
  restart until its first window on the replayed words, which ends at least 190 cycles after the
  restart. The read allows one window either way of the model's count at both ends of the E write range.

Mutants
~~~~~~~

Sign-off inserts single faults into the RTL and requires that some run fails. The runs therefore compare
every context exactly on both streams, put first paths and peaks on the group and lane edges of the bank,
hold report words with the link full, align lanes at the largest skew and after expired markers, and
take the epoch through every bit. A few faults change nothing that the specification lets the ports
show, and no run catches them:

* A lost reset on a register whose input the core reset holds cleared, since the clock gates stay open
  while the reset lasts.
* A read enable on the sample SRAM during a write, whose write-through data is never captured.
* A lost reset on the broadcast live index, which is used only with its strobe and loaded with it.
* A missing restart of the sample buffer when the datapath gate opens, since a replay never reaches back
  to words from before the gate opened.
* An inverted clock into a correlator bank's gate, which moves dumps and reports by one core cycle, a
  latency the specification leaves open.
* A lost reset on the register port's write flag, which its gate loads at every sample before any use.
* A wrong constant in the sweep's ``start || flush`` clear of its found flag, which the first
  candidate of every sweep masks before any comparison.
* Changes that act only in one core cycle that the ports cannot place, such as a stream break in the
  cycle in which a restarting context settles.
* A replica reference symbol that moves in the cycle of a sample buffer restart. The next symbol step,
  resync or replay start writes the same value with or without the fault, and no slot is loaded
  before then.
* Changes to the partition's internal order that no input can move, such as the end window's symbol
  taken one cycle early in the derotator, or a bank clock gate held open.

``runs/mutants.rst`` gives each survivor of the latest draws with its reason or its case.

The ``deskew`` case now runs at a noise sigma of 0.2 throughout (1.0 before), and its exact check on
the subtracted stream assumes that a phase update reaches the replica within two symbols, which the
specification does not bound. In ``replay`` a correct replica leaves residuals of 296 and 541 against
thresholds of 480 and 736 in the model, so a legal design with a coarser replica could fail there.

Faults that alter only a loaded slot's replica are compared within the tolerances of the subtracted
stream above, and show only when they move a report beyond them.

Runs
----

The case timings are set for ``NUM_CORR`` = 32, where a sweep takes 17 symbols and a detection is
reported about 42 symbols after a start on a packet that is already on the air, or 30 symbols with
``ACCUMULATE`` at 4. Contexts whose check does not need 16 windows run with 4, to keep the runs short.
A slot owner with 4 windows gets a ``TAP_GAIN`` four times as large, and the case's ``STRONG`` is a
quarter as large, so that the replica keeps the packet's scale. Start commands are placed 40 to 84
words into a symbol, except the deliberate race in ``registers``, so that the cycle in which a command
takes effect cannot move the first window.

.. list-table::
   :header-rows: 1
   :widths: 14 50 20 16

   * - Run
     - Scenario
     - Covers
     - Simulated
   * - ``workload``
     - Two strong tags at +10 and -7 ppm with 1024-symbol preambles, each with a weak tag under it. Both
       slots loaded, one replay, contexts 2 and 3 on sub, context 3 retired and restarted. Throughput,
       window rate, and the activity for power between ``FIGURE load_start_ns`` and ``load_end_ns``.
     - DR-13
     - 257 us
   * - ``idle``
     - Lanes 0 to 2 six cycles behind lane 3, whose clock edge is the latest in the cycle. Lanes clocked,
       every valid low, no context assigned. ``INDEX`` advances, no report. Power window between
       ``FIGURE idle_start_ns`` and ``idle_end_ns``. Then lanes 1 and 2 in turn lose two markers in a
       row, so that the other lanes hold a marker until it expires after W, and the lanes align on the
       third marker with one break each time. Then, with valid words, an ``INDEX`` write whose cycle 0
       falls between lane 3's copy of a marker and the others', a core reset and a reset of lane 2
       released at that point, and two lane 0 reset pulses of 2 and 5 ns that meet no core edge. Each
       of these breaks is followed by ``BREAKS``, the epoch and the aligned flag on the next marker, and
       by a context that searches for eight marker periods with no further break. Then lane 0 is reset
       for 6 lane cycles, released once as its copy of a marker passes its pins and once 2 lane cycles
       earlier, so that it drops a marker that lane 3 wrote 6 lane cycles before. ``BREAKS``, the epoch
       and the index follow the next marker. The run then goes on in a new epoch. With ``auto_sub`` on
       and ``sub_contexts`` {1}, context 1 holds
       the -1 chips of code 1 and gets its +1 chips by a ``CODE_POS`` write whose request the core
       first sees 2 edges after context 0's detection word 0 reaches ``rpt_valid``, so that the
       scheduler starts context 1 behind slot 0 in cycle 2 of the write. Context 1 tracks a weaker code
       1 packet 12 lags after the strong one on sub, and context 2 (code 1, live) sweeps that lag after
       context 1 holds it: no detection, and slot 1 stays free. ``rpt_ready`` stays low from context
       0's detection, so that context 3's preamble end report waits in the top. Context 3 is retired,
       ``INDEX`` is written, and every context is started in the new epoch before ``rpt_ready`` rises.
       The abort reports of contexts 0 to 2 and context 3's preamble end report carry the epoch of
       their own runs, and context 1's abort follows its detection report.
     - idle power, DR-03, DR-04, report epoch, same-code exclusion
     - 147 us
   * - ``carrier``
     - Strong tag at +10 ppm (slot 0, replay), a second strong tag found on sub by context 2 (slot 1,
       owner on sub), and a weak tag 10 dB below the first, found by context 1, which a register
       command starts on sub at slot 1's load. Slot 0's end index is written while sub is far behind
       it, so nothing restarts. Slot 1's end makes an end restart, which replaces the load replay while
       sub is still 450 words behind live. Context 2, in search after its own end, restarts, and
       context 1, whose CIR ended 196 words before E - 8, reports as usual. Context 3 tracks a code 5
       packet on sub across the restart and reports its preamble end from the restart replay's words.
       ``SLOTS`` shows each slot still loaded after its E + 1024 and free once the restart replay has
       passed that word. Then every context is retired and ``INDEX`` is written, and context 3 is
       started on sub with code 6 and its loop held (``LOOP`` 0xFF) while no slot is loaded, so it
       takes the live words. Its own load starts the replay during a track window, and the words it
       takes after the replay carry its own replica. Its preamble end report must carry the packet's
       own end, three windows after the one under way at the load, and ``SLOTS`` must show no end
       index just before it.
     - DR-01, SR-2, SR-5, R5-1, R5-7, R5-8, add-back at the owner's own load
     - 177 us
   * - ``slot_release``
     - Strong packet at lag 180 (170-symbol preamble), a weak one at lag 200, 30 symbols later, whose
       first path lies 5 samples ahead of its main path, a second strong packet holding slot 1, and a
       third strong packet detected after slot 0's release. The weak context accumulates across the
       strong preamble end, so the end restart restarts it. It reports 18 symbols later from new windows,
       with the first path of a slot that stops exactly at E. Without the restart a slot that stops only
       when E is written puts the strong packet, inverted, on the weak context's noise positions, and
       the first path moves 4.7 samples late. Right after the restart the weak context reads state 1
       on sub with its window count kept, and the former owner of slot 0 is retired. ``SLOTS`` shows
       slot 0 loaded with E set after the retire and after E + 1024, then free, then loaded again by
       the third packet's owner, context 0 on code 8 after its retire. Context 3 follows a code 2
       packet at lag 460 on sub, and its CIR ends 173 words before E - 8, so it is still in detect at
       slot 0's end restart while slot 1 holds no end index. It must report as usual.
     - DR-02, SR-5, R5-1, R5-3, R5-7, R5-9
     - 224 us
   * - ``valid_gap``
     - Two blinks with a 10-symbol valid gap between them (first paths differ by the elapsed time plus
       whole symbols), then a lane 1 reset in the middle of an accumulation. Then, in a new epoch, two
       preambles end in their first track window. Context 0's first track window is invalid, so its I
       part is exactly 0. It reports that window's E and detects the packet again from the sweep three
       windows later. Context 1's strong packet stops after its last accumulated window, so the first
       track window has a negative I part and the preamble ends before the detection loads slot 0.
       ``SLOTS`` shows E set after the load and after live has passed E + 1024, and the slot free once
       the end restart replay has carried that word. Context 2, which the scheduler starts on sub, has
       the owner's code and must report nothing. Last, in a further epoch, contexts 2 and 1 run on sub
       with ``ACCUMULATE`` 2 on codes of their own, and both preambles end in the first track window.
       Context 2's lag lies 32 words ahead of context 1's, so its load of slot 0 comes first and its E
       makes an end restart, which reaches context 1 3 cycles after it queues its detection and 3
       cycles before the load of slot 1. ``SLOTS`` shows both slots loaded with E after that load and
       both free once the restart replay has carried E + 1024.
     - DR-02, DR-05
     - 231 us
   * - ``sweep_edges``
     - A path half a sample after lag 31, so that the last position of one group and the first of the
       next nearly tie, a single path at lag 381 (position 29 of its group), a first path at lag 494
       whose peak lies past lag 495 in the same bank, a first path 12 samples before a peak at a lag of
       3 modulo 4, a faint first path whose fraction depends on every divisor bit, and four code phases
       of one multipath profile. A stronger packet 5 lags after the path at lag 381 comes on after its
       sweep and leaves before the next one, so that context 3's CIR peak lies at bank position 29.
       A context is started every 18 symbols, a window more than a sweep.
       Each context runs once on live and once on sub, which carries the live words unchanged while no
       slot is loaded, and every report is compared exactly.
     - DR-07, DR-11
     - 180 us
   * - ``index_wrap``
     - ``INDEX`` preset 24 symbols below 124 x 2^25, after an epoch whose subtracted words lie about
       10^6 indices ahead, so that only the break's clear of the carried record keeps slot 0's E from
       an end restart (``SLOTS`` free right after E + 1024). A strong packet accumulates across the
       wrap, and a weak one is found on a replay that starts a symbol before the wrap. Once slot 0 is
       released,
       context 2 runs on the unsubtracted replay across its return to live words, with its path on a
       lag that lane 0 feeds, and is compared exactly.
     - DR-08
     - 171 us
   * - ``replay``
     - A context sent to sub at the replay start (with a deadline), a 12-word valid gap inside the
       replayed range, and slot 1 loaded while that context accumulates behind slot 0. Each slot's main
       tap stands at a chosen place of its lag order, with a weak packet 12 lags after slot 1's strong
       one.
     - DR-09, DR-10, SR-1, SR-3
     - 132 us
   * - ``resets``
     - Each lane reset alone and the core reset (1.1 us) alone in mid-traffic, each followed by an
       access in the first cycle after it ends. Abort reports, epochs, break counts, ``INDEX``
       continuity, reset values after the core reset, and a detection compared exactly afterwards, with
       ``ACCUMULATE`` written as 0. Before that detection lane 2 is held in reset for 3.7 us, ``INDEX``
       reads the same value twice in it, and a core reset falls inside it. After that core reset
       ``INDEX`` reads 0 until the lane is released, and neither ``BREAKS`` nor the epoch counts the
       lane reset. A last core reset of 20 cycles falls on an ``INDEX`` write whose request stays high,
       and the write is performed once after it.
     - DR-03, SR-4
     - 77 us
   * - ``deskew``
     - Lane skews of 5, 0, 5 and 6 cycles, so that lane 3 arrives last, six cycles and its clock phase
       behind lane 1, a one-word valid drop on lane 1 and an all-lane gap that ends mid-word in
       accumulated windows, lane 3 reset released just after a marker, a marker lost on lane 3, and a
       detection after realignment. Then a strong packet at 0 ppm whose owner runs a slow carrier
       loop, so that every phase update keeps its table step, and a context on sub behind it that is
       compared exactly. Then lanes 0, 1 and 3 lose two markers in a row, so that lane 2 alone holds
       the second, a lane 1 reset is released so that lane 1 writes again 9 entries before its next
       marker, and lane 1's clock runs at twice its rate until its buffer overflows.
     - DR-04
     - 167 us
   * - ``retire``
     - The detection reports of contexts 0 and 2 held under ``rpt_ready`` low while both contexts are
       retired, so that the link's skid register is full while a further word waits, a retire in the
       middle of an accumulation, a start to a running context and a retire of an idle one, then three
       contexts restarted together under a 32-bit ready pattern.
     - DR-06
     - 104 us
   * - ``registers``
     - Reset values, write and read back with ones in every unlisted bit, read-only, write-only and
       unused numbers, ``COMMAND`` code 0 to idle contexts and to a running one, 384 ``INDEX`` writes
       that take the epoch through 0xFF, 0 and 0x7F to 0x80 (the reports carry 0x80) while the index
       write count stops at 255, one of them above 124 x 2^25, a ``DETECT`` write to a running context,
       a software start near the scheduler's start of the same context, and a retire near the slot load
       of the same context. ``CONTEXTS`` keeps the stream bit of each idle context's latest start, also
       across a stream break.
     - register port
     - 128 us

Both runs that cover the end restart fail on the RTL from before it (commit 63dcba7, built with this
bench). In ``slot_release`` the weak context keeps its windows and reports at symbol 2811 with its
first path at 1394455.39 samples, the model's figure for a slot stopped when E is written, and slot 0
is released at E + 1024::

    ERROR report does not match expectation 3 (first-path time): expected 1806b04d87000000 00003c019c000b0d
    ERROR register 0x0008 read 00000300 at tick 23250, expected 00000309 or 00000309 (mask 0000070f, tolerance 0 modulo 0)

In ``carrier`` both slots are released without waiting for a restart replay (the case then had slot 1's
owner on context 2 and the weak tag on context 3)::

    ERROR register 0x0008 read 00000d00 at tick 14738, expected 00000009 or 00000009 (mask 0000000f, tolerance 0 modulo 0)
    ERROR register 0x0008 read 00000400 at tick 15129, expected 00000d00 or 00000d00 (mask 00000f00, tolerance 0 modulo 0)

The first end restart RTL (commit 3257a13) also restarted a context in detect whose CIR ended before
E - 8 (R5-1). It fails ``carrier``, because the weak context (then context 3) is restarted and its
detection is lost::

    ERROR expected report 3 from context 3 never arrived: 1c07ec6186000000 000034015e000694

The last part of ``carrier`` fails on the RTL of ``09b2a71``, built with this bench. That RTL adds
K * a_t back only in track windows that started after the load. The window under way at context 3's
load (window 2148) is derotated without it, although its later words carry the replica, so the
preamble ends there, three windows before the packet does, and the slot takes that E::

    ERROR report does not match expectation 8 (end index): expected 3c0ac70000041215 0000000000000000
    ERROR register 0x0008 read 0000040f at tick 21759, expected 00000007 or 00000007 (mask 0000010f, tolerance 0 modulo 0)

The report carried E 266401 (0x410A1). With the packet at lags 40, 110, 260, 330, 420 and 480
instead of 199, the part failed the same two checks on that RTL and passed on the RTL that adds back
while the context owns the slot as the dump is derotated.

The later items of the review are checked as follows. Each new check was seen to fail on a copy of the
RTL with the fault named, built with this bench, and to pass on the RTL as it is:

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 36

   * - Item
     - Run
     - Check
     - Fault and result
   * - R5-3
     - ``slot_release``
     - Context 0, the owner of slot 0, is retired after the latest E write. ``SLOTS`` reads slot 0
       loaded with E set after the retire and half way to its release.
     - Slot released by a retire whatever its end index: ``register 0x0008 read 00000300 at tick
       23250, expected 00000309``.
   * - R5-8
     - ``carrier``
     - Context 3 tracks a code 5 packet on sub across slot 1's end restart and reports its preamble
       end at index 210450.
     - Restart also in track: ``expected report 1 from context 3 never arrived: 3c065a0000033612``.
   * - R5-9
     - ``slot_release``
     - Right after the restart the weak context reads ``STATE`` 0x9 (search on sub) and ``WINDOWS``
       21 within 2, its count before the restart.
     - Window count cleared at a restart: ``register 0x0189 read 00000000 at tick 22092, expected
       00000015``.
   * - R5-1
     - ``slot_release``
     - Context 3 is in detect on sub at slot 0's end restart, with a CIR that ended 173 words before
       E - 8 while slot 1 holds no end index, and reports as usual.
     - Mutant 96 of the top (threshold taken from slot 1's end index during the judgement): ``report
       does not match expectation 4 (first-path time): expected 1c07b46189000000 00005c01c2000af8``.
   * - Stale record
     - ``index_wrap``
     - The record of the newest word carried on sub is cleared by a stream break, so slot 0's E makes
       no end restart and ``SLOTS`` reads the slot free 40 words after E + 1024.
     - Mutant 108 of the top (record kept over the break): ``register 0x0008 read 00000009 at tick
       10399, expected 00000000``.

``idle`` fails on the RTL of 1520bb9, built with this bench, in its breaks at the largest skew (see
the rules below) and in its last part. There the scheduler's same-code record took context 1's old
code at the start while the context took the written one, so context 2 detects context 1's lag and
loads slot 1, and the arbiter wrote the epoch of the latest start into words that waited in the top.
The faults of the breaks move the epochs of the last part on that RTL, so these are its lines with
only the lane buffers repaired::

    ERROR register 0x0008 read 00000501 at tick 17658, expected 00000001 or 00000001 (mask ffffffff, tolerance 0 modulo 0)
    ERROR report does not match expectation 12 (type or context): expected 280c400000000000 0000000000000000
    ERROR report does not match expectation 9 (epoch): expected 3c0c9600000f2591 0000000000000000
    ERROR report does not match expectation 10 (epoch): expected 200d400000000000 0000000000000000
    ERROR unexpected report from context 2

With the write one edge earlier (1 edge, a start in cycle 3) the same RTL fails on the three epochs
alone. From 4 edges on the start falls in cycle 0 or earlier, and context 1 runs the old code. With
the report slices repaired and the same-code record of 1520bb9, the run fails on the ``SLOTS`` read
and context 2's report alone.

The lost markers of ``idle`` at the largest skew pass on the RTL of 1520bb9. With the lane buffer
repair alone (``a1aae5d``) they failed, since only the lane whose hold expired was flushed and the
other lanes kept the entries behind their dropped markers, so the lanes realigned one marker late::

    ERROR register 0x0002 read 00000200 at tick 3083, expected 00000201 or 00000201 (mask 0000ff01, tolerance 0 modulo 0)
    ERROR register 0x0003 read 00001abf at tick 3097, expected 00001aef or 00001aef (mask ffffffff, tolerance 16 modulo 4160749568)

Since ``00ec578`` a dropped hold flushes every lane, and the lost markers pass. The short lane 0 resets
pass since ``ec055e8``, which flushes every lane at every break (see the rules below).

The ports cannot show R5-4, because a second restart that nothing needs starts at the word that the
first replay owes, so sub goes on with no word skipped or repeated, and no context can have taken a
word at or after the second E - 8 since the first restart. R5-2 beyond the start at live - 868, R5-5
and R5-6 need an end index write placed within a few hundred core cycles of a slot load's replay
request, or in its cycle, and the time from a detection to its slot load is not bounded. No run makes
a retire or a stream break during a restart, which must land in the 16 cycles in which the context
settles. Coverage misses the abort and retire branches of a restarting context in ``ctx_ctrl`` for
that reason.

DR-10 is covered by the replays of ``workload``, ``carrier``, ``slot_release``, ``index_wrap`` and
``replay``, which are requested at different phases of the symbol (the generator prints each phase).
DR-12 is covered by the scan shift simulation, and DR-14 to DR-16 by the floorplan checks and sign-off,
not by this bench. No bench run sees a FIFO's fill level, so the assertion that no buffer exceeds 16
entries of DR-04 is replaced by the overflow break count.

Where two requests meet on one context or slot, the bench cannot place them in the same core cycle from
the ports, because the cycle of the scheduler's action is not visible in advance. ``registers`` issues the
software request at the estimated cycle and accepts either outcome the specification states (software
start first: the context follows live and the scheduler takes the next context; scheduler first: the
context follows sub and the software start is ignored; a retire near a load leaves no slot loaded either
way).

These rules of ``doc/interface.rst`` are checked as follows. Each check failed on a copy of the RTL with
the fault named, built with this bench, and passes on the RTL as it is:

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - Rule
     - Run
     - Check
     - Fault and result
   * - Unlisted bits read as zero and ignore writes
     - ``registers``
     - Every context register and ``CTRL`` and ``STRONG`` written with ones in their unlisted bits and
       read back unmasked, ``STATUS`` read unmasked at rest. The start and retire of context 1 below
       carry ones in the unlisted bits of ``COMMAND``.
     - ``TAP_GAIN`` keeps bit 16: ``register 0x0105 read 00015f5f at tick 1072, expected 00005f5f``.
       ``STATUS`` bit 19 driven by the aligned flag: ``register 0x0002 read 00080001 at tick 1888,
       expected 00000001``.
   * - ``COMMAND`` code 0 has no effect
     - ``registers``
     - Code 0 to every context while all are idle, and again while context 0 searches, then
       ``CONTEXTS``. Context 0's reports still come.
     - Code 0 taken as a start (run with assertions off, see Rules without a run): ``register 0x0006
       read 00001111 at tick 2084, expected 00000000``. Code 0 taken as a retire: ``register 0x0006
       read 00000080 at tick 7891, expected 00000081`` and ``expected report 0 from context 0 never
       arrived``.
   * - ``CONTEXTS`` stream bit of an idle context
     - ``registers``
     - Context 1, started on sub and retired, reads 0x80 before and after an ``INDEX`` write. The last
       read checks the stream bit of every context.
     - Stream bit cleared while idle: ``register 0x0006 read 00000000 at tick 5335, expected
       00000080``.
   * - ``BREAKS`` saturation
     - ``registers``
     - The index write count reads 255 after 255, 256 and 383 writes.
     - Count without saturation: ``register 0x0007 read 00000000 at tick 5450, expected ff000000``.
   * - Epoch wrap from 255 to 0
     - ``registers``
     - ``STATUS`` reads epoch 0xFF after 255 breaks and 0 after 256. The reports still carry 0x80.
     - Epoch stops at 255: ``register 0x0002 read 0000ff01 at tick 5436, expected 00000001`` and both
       reports fail on their epoch.
   * - ``INDEX`` read held while the lanes are not aligned
     - ``resets``
     - During a held reset of lane 2, ``INDEX`` lies within 16 of the index at the reset and reads the
       same 54 ticks later. After a core reset inside the lane reset it reads 0 in the first cycle and
       until the release.
     - Index counted at every discard while unaligned: ``difference of values 1 and 0 is 58, expected
       0`` and ``register 0x0003 read 000000ca at tick 5164, expected 00000000``. This fault also fails
       the continuity reads after the earlier lane resets.
   * - A lane reset still asserted when the core reset ends
     - ``resets``
     - After that core reset ``STATUS`` reads not aligned with epoch 0 and ``BREAKS`` 0, and after the
       lane's release aligned with epoch 0 and ``BREAKS`` still 0.
     - Core copy of the lane reset cleared to "released" by the core reset: ``register 0x0002 read
       00000100 at tick 4990, expected 00000000`` and ``register 0x0007 read 00000001 at tick 5004,
       expected 00000000``.
   * - An access cut short by a core reset, with ``reg_req`` still high after it
     - ``resets``
     - An ``INDEX`` write raises ``reg_req`` a core cycle before a core reset and holds it. After the
       reset it completes, ``BREAKS`` reads one index write and ``STATUS`` epoch 1, and the first aligned
       word takes the written index.
     - Request synchronizer without reset and an access started only on a rising request: ``no reg_ack
       for register 0x0003`` (the handshake time-out after the reset at tick 5290). An expectation of
       a lost write fails on the RTL: ``register 0x0007 read 01000000 at tick 5383, expected
       00000000``.
   * - After a lane reset the lanes realign on the next common marker, at the largest skew
     - ``idle``
     - Lane 2's reset is released between lane 3's copy of a marker and its own, so that lanes 0 and 1
       hold that marker alone. ``BREAKS`` reads one lane reset, ``STATUS`` aligned with one epoch step
       24 ticks after the next marker, and a context started then is not aborted in eight marker
       periods.
     - A search that pops at most one entry per lane and cycle, so that the entries piled up behind a
       held marker drain only at the difference of the core and lane rates (RTL of 1520bb9):
       ``register 0x0002 read 00000100 at tick 6208, expected 00000101`` and ``register 0x0007 read
       00000601 at tick 6696, expected 00000001``.
   * - After an ``INDEX`` write the lanes align on the first common marker from cycle 35
     - ``idle``
     - The write's cycle 0 falls between lane 3's copy of a marker and the others'. ``BREAKS`` reads
       one more index write and nothing else, and the next marker word takes the written index with
       one epoch step.
     - The same search: ``register 0x0002 read 00000501 at tick 3585, expected 00000401`` and
       ``register 0x0007 read 02020100 at tick 4073, expected 02020000``.
   * - After a core reset the lanes realign with index 0 and epoch 0
     - ``idle``
     - The reset is released between lane 3's copy of a marker and the others'. ``STATUS`` reads
       aligned with epoch 0 on the next marker, and ``BREAKS`` 0 and epoch 0 1,500 core cycles after
       the release.
     - The same search: ``register 0x0002 read 00000000 at tick 4289, expected 00000001`` and
       ``register 0x0007 read 00000700 at tick 5612, expected 00000000``.
   * - A held marker is dropped after W, also when one lane alone holds it
     - ``deskew``
     - Lanes 0, 1 and 3 lose two markers in a row. 20 ticks after the third marker ``BREAKS`` reads
       one more mismatch and no overflow, and ``STATUS`` aligned with one epoch step.
     - Lane 2's held marker kept until its buffer overflows (mutant 7 of the top on ``00ec578``):
       ``register 0x0007 read 04020701 at tick 20412, expected 04020001`` and ``register 0x0002 read
       00000e01 at tick 20426, expected 00000701``.
   * - After a lane reset the lanes realign on the next common marker, also early in the lane's
       restarted buffer
     - ``deskew``
     - Lane 1, the earliest lane, writes again 9 entries before its next marker. 20 ticks after that
       marker ``BREAKS`` reads one more lane reset, ``STATUS`` aligned with one epoch step, and
       ``INDEX`` continues within 16.
     - Bit 4 of the core's copy of lane 1's Gray write pointer stuck at 1 (mutant 26 of the top on
       ``00ec578``), which hands the core entries 0 to 15 of the pointer range without the
       synchronizer's delay: ``register 0x0002 read 00000800 at tick 20555, expected 00000801`` and
       ``register 0x0003 read 000d2ad9 at tick 20569, expected 000d2b0b``.
   * - A lane reset makes a stream break whatever its width
     - ``idle``
     - Two lane 0 resets of 2 and 5 ns from 1 ns after a core edge, while two contexts search. Each
       adds one lane reset to ``BREAKS``, aborts both contexts, and the lanes align on the next marker.
     - Lane reset taken into the core from the pin, which a pulse between two core edges does not
       reach, while the lane's write side is cleared (RTL of 1520bb9): ``register 0x0007 read 00000000
       at tick 7124, expected 00000001`` and ``register 0x0006 read 00000011 at tick 7389, expected
       00000000``.
   * - A short reset of a late lane at the largest skew makes one break and no overflow, and the lanes
       realign on the next common marker
     - ``idle``
     - Lane 0 is reset for 6 lane cycles and released as its copy of a marker passes its pins, and
       again 2 lane cycles earlier, so that it drops that marker, which lane 3 wrote 6 lane cycles
       before. 20 ticks after the next marker ``BREAKS`` reads one more lane reset and no overflow,
       ``STATUS`` aligned with one epoch step, and ``INDEX`` continues within 16.
     - Lanes flushed only at a dropped hold or an overflow, so that lane 3 holds the marker with the
       backlog that its skew gives it while aligned (RTL of ``09b2a71``): ``register 0x0007 read
       00000303 at tick 7548, expected 00000003``, ``register 0x0002 read 00000601 at tick 7563,
       expected 00000301``, and the same for the earlier release (``00000504`` and ``00000901``).

The part of ``valid_gap`` in which preambles end in the first track window checks two rules that the
RTL of ``1520bb9`` breaks. Built with this bench, that RTL fails both checks:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Rule
     - Check
     - Result on ``1520bb9``
   * - A first track window with an I part of zero or less ends the preamble (plan, Carrier loop)
     - Context 0's first track window is invalid, so its dump at kP is 0. Its preamble end report
       carries that window's E (856047), and its next detection, from the sweep three windows later,
       is compared exactly.
     - The first track window ends only below zero: ``expected report 8 from context 0 never
       arrived: 300d2c00000d0fef 0000000000000000`` and ``expected report 9 from context 0 never
       arrived: 100d146182400000 000024022e001b0e``.
   * - The owner sets the slot's end index when the preamble ends (Contexts and slots)
     - Context 1's preamble ends in its first track window, before the load of slot 0. ``SLOTS``
       reads 0x0B 200 ticks after the load and after live has passed E + 1024, and slot 0 is free
       once the restart replay has carried E + 1024. Context 2 reports nothing and reads ``STATE``
       0x9 at the end.
     - The slot is loaded without E and subtracts past it: ``register 0x0008 read 00000003 at tick
       19416, expected 0000000b``, ``register 0x0008 read 00000003 at tick 20741, expected 00000000
       (mask 00000101)``, ``unexpected report from context 2`` (the inverted packet at lag 180,
       ``180e9c6184800000 00007804b4001b05``) and ``register 0x0188 read 004b4b4d at tick 23337,
       expected 00000009``.

The last part of ``valid_gap`` checks the same rule of Contexts and slots for a load that reaches a
context while an end restart of it is under way: a context whose preamble has already ended when the
load reaches it writes fields 0 to 19 and then E, and does not own the slot. The RTL of ``09b2a71``,
built with this bench, drops that load, so slot 1 stays loaded with owner 1 and without E after slot 0
has been released::

    ERROR register 0x0008 read 0000030d at tick 27449, expected 00000b0d or 00000b0d (mask 00000f0f, tolerance 0 modulo 0)
    ERROR register 0x0008 read 00000304 at tick 28771, expected 00000000 or 00000000 (mask 00000101, tolerance 0 modulo 0)

Whether the restart meets the load depends on the core cycles between the two detections. With
context 1's lag stepped word by word, the RTL of ``09b2a71`` fails the part at 30 to 34 words and
passes at 28, 29 and 35 words, where the load comes before the restart or the restart comes in the
cycle of the queueing. From 36 words on the restart comes before the queueing, the detection is
abandoned, and the part fails on either RTL because context 1's reports never come. The run uses
32 words.

Building and running
--------------------

Sign-off runs the bench with ``signoff run signoff/topaz_rx.toml --only bench``, from the ``bench`` entry of
``designs/topaz_rx.json``::

    "bench": {"top": "topaz_tb", "files": ["tb/*.sv"], "inc": [], "data": ["tests/cases"],
              "timescale": "1ns/1ps", "seconds": 40,
              "plusargs": ["+test=workload", "+test=idle", "+test=carrier", "+test=slot_release",
                           "+test=valid_gap", "+test=sweep_edges", "+test=index_wrap", "+test=replay",
                           "+test=resets", "+test=deskew", "+test=retire", "+test=registers"]}

For quick work outside sign-off, from the repository root (the PDK models are referenced, not copied)::

    P=$PDK_ROOT/ihp-sg13g2/libs.ref
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module topaz_tb \
      -j 4 --build-jobs 4 -Mdir build/bench -o topaz_tb -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
      $P/sg13g2_stdcell/verilog/sg13g2_udp.v $P/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
      $P/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      $P/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
      $P/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
      $(cat rtl/files_rx.f) tb/*.sv
    build/bench/topaz_tb +test=carrier                   # one run
    for t in workload idle carrier slot_release valid_gap sweep_edges index_wrap replay \
             resets deskew retire registers; do
      build/bench/topaz_tb +test=$t | tail -1             # all runs
    done
    python3 tests/gen_cases.py [NAME ...]                 # regenerate cases after a model change

The build takes about 20 s on four threads. The twelve runs simulate 1993 us together, of which the
preamble ends in the first track window add 70 us and the slot load during an end restart 44 us to
``valid_gap``, the breaks at the largest lane skew 35 us and the report epoch and same-code part 85 us
to ``idle``, and the owner on its own replay 49 us to ``carrier``. The two short lane 0 resets are
2.6 us of those 35 us in ``idle``. The owner's part adds about 1.7 s to ``carrier``, which took 4.4 s
before and 6.0 s after at about 29 us of simulated time per second. Sign-off gives their own time as
``rtl_simulation_s``: 20.2 s at the top and 20.3 s in the partition's run of the same bench, against
22.7 s and 18.9 s with the cases before the end restart checks. The bench check itself took 45 s and
33 s, most of the rest being the build. In the later runs with coverage the runs took
21.8 s and 21.2 s, and the bench check 63 s and 54 s on a busier machine. Earlier figures of 33 to 41 s came from runs
one after another on a loaded machine, and the load set them more than the cases did. With the longer
``slot_release`` the runs took 24.2 s and 26.6 s (bench checks of 60 s and 69 s) in ``rx-func-after`` and
``ctx-func-after``, again on a busy machine. Without the optimisation flags of ``make`` the runs take
about half as long again. With both added parts, sign-off's bench checks at a load of about 10 on 15
cores gave ``rtl_simulation_s`` of 42.7 s at the top and 45.5 s in the partition's run, over the 40 s
of the bench entry; the figure of a quiet machine is in the README. With the breaks at the largest
lane skew in ``idle`` as well, four such checks at a load of 6 to 10 gave ``rtl_simulation_s`` of
52.4 s and 47.7 s at the top and 52.6 s and 41.9 s in the partition's run, of which ``idle`` took 2.7
to 4.1 s. The slot load during an end restart took ``valid_gap`` from 5.7 s to 6.8 s of
simulator time in a run alone beside other work, and sign-off has not yet timed it.

The runs that wait longest are held by figures of the specification. ``workload`` needs its 201 us
interval, and ``slot_release``, ``index_wrap`` and ``carrier`` wait for a replay to catch up, which
takes about 121 us after a load. ``valid_gap`` reaches its index read behind the realignment at
117 us, and its preamble ends in the first track window take 70 us more, most of it the second
detection of context 0. Its slot load during an end restart takes 44 us, of which the sweep and the
detections take 31 us and the wait for the restart replay to carry E + 1024 the rest. The last part of
``carrier`` needs about 34 symbols from its start to the load, and its owner then runs about eight
symbols behind live on its own replay until the packet's end. A ``slot_release`` whose strong owner
accumulates 4 windows would be 12 symbols shorter, but the restarted weak context then no longer
reports the exact-stop first path, so the case stays as it is.

Own checks
----------

Sign-off does not measure every target of the specification. These checks are the project's own. Each
prints one result line, exits with 1 on a miss and with 2 when it cannot judge, and has a fault target
that feeds it a bad input and passes only when the check rejects it with its own verdict.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Method
     - Fault target
   * - ``check-reset-4state``
     - Icarus runs each level from its RTL with every input driven and both resets asserted, and reports
       any control output (valid, ready, acknowledge, busy) that is X or Z in the 50 cycles after the
       resets are released.
     - ``check-reset-4state-fault``: a copy of the RTL whose ``sts_busy`` register in ``ctx_ctrl`` lost its
       reset.
   * - ``check-stage-count``
     - Icarus runs the top with four contexts searching on both streams and records, for each aligned
       word, its first cycle in the aligned word register and at every correlator input register.
     - ``check-stage-count-fault``: a copy with three repeater registers ahead of the correlator inputs in
       ``ctx_input``.
   * - ``power-idle``
     - Verilator writes SAIF activity for the workload and the idle windows of the bench. The activity is
       mapped by register name onto the synthesized netlists of both levels and OpenROAD reports power
       at the typical corner. SRAMs, wire capacitance and the clock tree are left out, so the figure is
       an estimate.
     - ``power-idle-fault``: a copy in which the partition clock gates stay open while idle.
   * - ``scan-sim-ctx``, ``scan-sim-rx``
     - Verilator runs the placed or routed netlist with the kit's cells read from Liberty and shifts a
       pattern through every chain with ``test_mode`` and ``scan_en`` at 1. Each reset synchronizer's
       second stage must hold its reset value while the chains shift (DR-12). This run stands for the
       false path that ``topaz_rx.shift.sdc`` puts on hold from the lane registers into the core
       registers and synchronizers of each lane receiver, inside ``test_clk``: those flip-flops are on
       chains that return the pattern bit for bit, so none samples ``D`` while ``scan_en`` is 1.
     - ``scan-sim-fault``: a partition netlist with a cut chain. ``check-scan-fault`` does the same for
       the chain check of the floorplan script.
   * - ``clock-trees``, ``gray-buses``
     - OpenROAD reads each routed database with its parasitics, one corner per session, and measures core
       and lane clock insertion and skew (the partition's flip-flops seen through the top's copies), and
       each Gray bus bit's delay and the bit-to-bit spread with both trees propagated.
     - ``clock-trees-fault``, ``gray-buses-fault``: a cut clock buffer, a delayed pointer bit.
   * - ``flat-timing``
     - OpenSTA reads both final netlists and each copy's parasitics (``read_spef -path``), and reports
       setup and hold in both modes at the slow and fast corners.
     - ``flat-timing-fault``: a chain of delay cells ahead of a partition input register.
   * - ``ir-current``
     - The static IR drop of each level from OpenROAD's grid analysis, with each layer's and via's
       current density against the DC current limits of the technology LEF.
     - ``ir-current-fault``: a copy of the technology LEF with a Via1 limit a thousand times lower.

``make own-checks`` runs the RTL checks. The physical checks take ``PHYS_STAGE`` (default
``6_final``), and ``make signoff`` runs all of them after the sign-off command.

Points the bench had to decide
------------------------------

These are places where the specification leaves a choice open. The bench accepts each stated outcome or
follows the reading given here.

* The time from the last accumulated dump to the report, the slot load and the replay request is not
  bounded. It sets where a context started on sub begins, so sub reports are compared within four
  symbols of the estimate. The estimate (650 words at ``NUM_CORR`` = 32) was set from the report times
  seen at the ports. A context that skips the replayed words starts eight symbols later and fails.
* A slot that starts a replay subtracts from the start of the replay. The specification states the first
  subtracted boundary only for a slot loaded while a replay runs.
* The restarted weak context of ``slot_release`` can only accumulate after slot 0's release, because its
  sweep alone takes 16 windows, so its CIR is on the clean stream. The replica with E in force reaches
  only its sweep, and the first path is compared within the usual sub tolerances. Its report has no
  deadline, and the case runs on for 50 symbols after E.
* In ``carrier`` the owner of slot 1 is on sub, where its own slot and the phase update times decide
  when it sees its preamble end, so its end report is optional. For the end restart the generator
  takes E at the packet's preamble end as context 2 sees it without its own slot (index 209642, where
  the current RTL writes it). A design that writes E later restarts later, and the ``SLOTS`` reads
  after the release would fail. The model of that owner adds K * a_t back from the first symbol
  boundary that its slot subtracts, not from the window under way at the load as the plan states.
  With the plan's window, the model's replica of slot 1 leaves a residual at lag 314 that context 1
  would find before the weak tag (search magnitude 71 against 53), while the RTL reports the weak
  tag, so the case keeps the later window.
* The last part of ``carrier`` has a context on sub whose own load starts the replay, at the
  estimated load time. The window under way at the load moves the end only without the add-back, so
  the part is generated only when every load within 300 words of the estimate gives the same reports
  in the model. Its loop is held, so that the replica does not depend on when the phase updates reach
  the slot.
* The race at slot 0's load in ``registers`` leaves either context 2 or context 3 with its latest start
  on sub, so the last ``CONTEXTS`` read accepts the stream bit on either.
* The last part of ``idle`` expects context 1 to run the written code. Its scheduler start falls in
  cycle 2 of the ``CODE_POS`` write with the report path of the RTL, so the start reaches the context
  after the write has stored the value (Access timing), and the same-code record must hold that code
  too. A scheduler start cannot be timed from the ports, and a design whose start came two or more
  cycles earlier against its report would run the old code, with no detection by context 1, and fail.
* After a preamble end a context sweeps again and can lock onto its own packet's SFD, whose lag nobody
  holds any more. The model predicts such a detection, so the cases that need clean blinks use packets
  without an SFD.
* Every dropped write into a full buffer can count as an overflow break, so only a nonzero count is
  required after the overflow in ``deskew``.
* A valid gap during track looks like a preamble end, so valid gaps are placed outside tracking windows,
  except the one in ``valid_gap`` that ends a preamble on purpose.
* The interface does not say when E reaches a slot that is loaded after its owner's preamble has
  ended, where the bound of 181 words after word E - 1 cannot hold. ``valid_gap`` takes E as written
  from 40 words before to 100 words after the estimated load. The subtracted stream has carried the
  live words up to the load, so that write makes an end restart, whose replay starts at the 952-word
  limit. The generator's ``restart_at`` takes the newest index carried from the running replay alone,
  which lies before E - 8 there, so this part computes the restart with ``restart_after_load``.
* The cycle in which an end restart reaches a context that has just queued its detection is not fixed
  by the specification, because the time from a detection to its slot load is not bounded. The last
  part of ``valid_gap`` puts context 1's lag 32 words behind context 2's, where the restart takes
  effect 3 cycles after context 1's queueing and 3 cycles before its load of slot 1. A design whose
  restart came 4 or more cycles earlier against the queueing would abandon the detection and fail
  the part. One whose restart came 3 or more cycles later would load slot 1 before the restart and
  pass without reaching the case.
* ``ctl_load`` under Partition ports is acted on while the context runs or makes an end restart, and a
  context whose preamble has ended writes fields 0 to 19 and E when the load reaches it (Contexts and
  slots), so slot 1 must hold E after a load that meets an end restart.
* A released slot's owner bits are not stated. The RTL keeps them, so reads after a release compare
  the loaded bit.
* A retired context whose report words still wait inside it is not idle yet. In ``retire`` the held
  words wait in the top, where the context's idle state does not depend on them, so ``retire`` reads
  ``CONTEXTS`` only after they have left.

Rules without a run
-------------------

A reading of ``doc/interface.rst`` against the runs found these rules with no run that checks them:

* the round-robin order between contexts
* a report word waiting at a core reset, and a register access that a core reset cuts short after it
  has taken effect (``resets`` resets the block before the request is seen)
* a ``CODE_NEG`` write, or a write to another context register, close to a scheduler start
  (``idle`` writes ``CODE_POS``)
* several break causes in one cycle, and a marker mismatch followed by a lane reset
* the state code held while a context retires, and no slot load when both slots are full. In
  ``retire`` both contexts have passed their report words to the top before the retire, so each is idle
  about 12 core cycles after it, and the held state code cannot be read there.
* no idle context in ``sub_contexts`` at a scheduler start
* a stream break that meets a start, retire or detection, or comes during a retire
* the cycles of a register access and of its effects, except the realignment after an ``INDEX``
  write in ``idle``, and ``sts_busy`` while a context runs
* a ``CONTEXTS`` read that follows a start command as fast as the handshake allows, which still shows
  the context idle
* the words that any lane writes until 14 lane cycles after a lane reset is asserted, which the
  break drops, and realignment on the next common marker written after them
* an end restart pulse that takes effect in the cycle a context whose preamble has already ended
  queues its detection report, which leaves that context with the sweep that the end started

The register port's timing and the conditions of the partition's ``sts_busy`` now follow the RTL. In
``doc/interface.rst`` Register port gained the Access timing table and a narrower read-after-write rule,
Partition ports gained Busy with the ``sts_busy`` row pointing to it, and Contexts and slots refers to
both.

Reading the RTL for this found three more places where the text and the RTL differ. The partition
port table now gives the conditions under which ``ctl_load`` is acted on and says that ``ctl_slot`` is
not used. The third, the scheduler's same-code record taken at a start from registers that a
``CODE_POS`` or ``CODE_NEG`` write reaches a cycle before the context's, is repaired, and ``idle``
runs it. A slot loaded after its owner's preamble has ended now takes E after its fields, and the
part of ``valid_gap`` with preamble ends in the first track window runs it. A load that reaches a
context during an end restart is now taken as well, and the last part of ``valid_gap`` runs it.

The core's flip-flops take their reset from the reset synchronizer, which in simulation starts at a
random value. While the bench held ``core_rst_n`` low from time 0, a synchronizer that started low gave
no falling edge, and a flip-flop with an asynchronous reset behind a clock gate that stays closed during
the reset kept its random start value. ``deskew``'s resync index then equalled the word index instead of
running 5 ahead, so a start before the first ``INDEX`` write stopped on ``replica_sub``'s assertion
``resync_index_ahead`` (``registers`` with a start on sub before the index writes, and the code 0 fault
above), and the partition's gate-level sign-off runs of seed 1 stopped on ``end_order_exact`` at 189 ns.
The bench now holds ``core_rst_n`` high for four core cycles before it asserts it, so the synchronizer
falls and every flip-flop takes the reset, and the simulation checks of ``replica_sub``,
``sample_buf`` and the partition's units arm on that falling edge. All 12 runs then pass at gate level with seeds 1 to 3 and with
ones, and the code 0 fault fails on its register reads instead of on the assertion. A copy with
``end_order`` inverted still stops ``slot_release`` on ``end_order_exact``. The start on sub in
``registers`` still follows the index writes, so no run starts a context before the first ``INDEX``
write.

No run writes ``STRONG`` while a detection is pending. The scheduler registers the strength compare a
cycle ahead from the threshold's next value (``37cdb98``), and a copy of the RTL that compares against
the threshold's present value instead, which differs only in the cycle after a ``STRONG`` write, passes
all bench runs. The assertion ``strength_retimed`` holds the registered compare equal to
``peak_q >= strong_threshold`` in every cycle of every run, but no run reaches the cycle where the two
forms would part. This is a weakness of the bench and has no run.
