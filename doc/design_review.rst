Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases
through it. A second review of the plan followed. Each row gives the failing case in short, its
severity, the fix now in the specification (or the reason for none) and the testbench run or flow run
that covers it. Run names are the ``+test`` names of the testbench (``doc/verification.rst``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A tag 10 ppm off turns 23 degrees a symbol. A slot of fixed taps leaves a residual above the
       packet itself after three symbols.
     - high
     - A slot holds the carrier phase at a reference symbol and the step per symbol from its owner's
       carrier loop, and the replica is rotated per symbol.
     - ``carrier``
   * - DR-02
     - A slot left loaded after the preamble subtracts a replica from the SFD and data, and two strong
       packets hold both slots for good.
     - high
     - The owner tracks its packet and sets the slot's end index when the preamble ends. The slot is
       released 1024 words after both streams pass it.
     - ``slot_release``
   * - DR-03
     - A core reset alone lets a lane's write pointer run on, so the read side sees more entries than
       the buffer holds. A lane reset alone drops several Gray bits at once.
     - high
     - Each reset is asserted in every domain it clears. The write side is held by its lane reset or the
       lane copy of the core reset. In the core a lane reset acts only through a synchronizer.
     - ``resets``
   * - DR-04
     - Lanes lap a held buffer after a lane reset, lock a whole marker period apart, or slip a word
       across an all-lane valid gap.
     - high
     - Entries are written every lane cycle, a full buffer breaks the stream, alignment needs all four
       markers within W = 8 cycles, and P = 64 words is far above twice the lane skew.
     - ``deskew``
   * - DR-05
     - An index that counts valid words only loses 5 ms of time over a 5 ms valid gap, and a lane reset
       shifts kept contexts by the words it drops.
     - high
     - The index counts every word slot. A reset or overflow is a stream break that bumps the epoch,
       aborts contexts, releases slots and empties the sample buffer.
     - ``valid_gap``
   * - DR-06
     - A partition's gate closes while a report waits, so its word is sent again on every grant and old
       dumps land in the next CIR.
     - high
     - ``sts_busy`` holds the partition's gate open, and a retire is acknowledged by the partition once
       nothing is in flight.
     - ``retire``
   * - DR-07
     - At 48 correlators the last group runs to lag 527, and lags 512 to 527 alias to lags 16 early.
     - medium
     - In the last group only offsets up to 495 dump.
     - ``sweep_edges``
   * - DR-08
     - A 32-bit index wrap moves the symbol phase by four words every 34.4 s.
     - medium
     - The index wraps at 124 x 2^25 and its start value can be written.
     - ``index_wrap``
   * - DR-09
     - A second replay rewinds the subtracted stream under a context that accumulates on it, so its
       symbols enter the CIR twice.
     - medium
     - One replay at a time. A context ignores words whose index is not newer than its last.
     - ``replay``
   * - DR-10
     - A replay that starts more than 32 words late reads rows that have been overwritten.
     - medium
     - A replay starts 992 words back, rounded down to a row, within 16 cycles of the request.
     - ``replay``
   * - DR-11
     - A peak at lag 480 with a tail wrapping to lags 0 to 14 is reported at lag 0.
     - medium
     - The CIR is searched over bank positions, backward from the peak, with the noise floor outside
       the window.
     - ``sweep_edges``
   * - DR-12
     - A shift through a reset synchronizer resets the core during scan shift.
     - medium
     - While ``test_mode`` is 1 each domain takes its reset from its port.
     - ``make scan-sim-ctx`` and ``make scan-sim-rx``, which shift a pattern through every chain of the
       placed netlists with each reset synchronizer's second stage held
   * - DR-13
     - A throughput figure taken from dump times counts detect gaps and fails a correct design.
     - medium
     - ``stream_msps`` comes from the word index read through the register port over at least 200 us,
       and the run checks one window per 124 indices for each running context.
     - ``workload``
   * - DR-14
     - The first top outline gives about 28% utilization.
     - high
     - The band height follows the top's own cell area at 50%, and the aspect ratios are balanced.
     - Floorplan check in CI
   * - DR-15
     - Partition SRAMs turned R90 put their Metal4 supply pins parallel to the Metal5 straps.
     - high
     - Both SRAMs stay unrotated and stacked, the lower in MX and the upper in R0.
     - Floorplan check in CI, sign-off ``macros`` and ``grid``
   * - DR-16
     - A top grid on TopMetal2 alone reaches the rails and the SRAM straps badly.
     - medium
     - Vertical TopMetal1 straps join the rails, the SRAM straps and TopMetal2.
     - Sign-off ``grid`` and ``ir`` on the top (not run yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A context sent to the subtracted stream when a replay starts ignores the replayed words, because
       its record of the last index taken still holds a later live index.
     - high
     - The record is cleared at every start, so the first word offered after a start is always taken.
     - ``replay``
   * - SR-2
     - The owner of a slot that follows the subtracted stream loses its own packet once the slot is
       loaded, ends its preamble early and lets the packet return.
     - high
     - In track the owner adds ``K * a_t`` back to each dump at a tap's lag before the loop and the
       end test.
     - ``carrier``
   * - SR-3
     - A ring that stores valid words only gives replayed words wrong indices after a valid gap.
     - high
     - The ring is addressed by word index and every slot is written, invalid words as a reserved code.
     - ``replay``
   * - SR-4
     - A lane reset cleared core flip-flops asynchronously while the core runs.
     - high
     - In the core a lane reset acts only through a two-flop synchronizer.
     - ``resets``
   * - SR-5
     - The end index is known one symbol after the preamble ends, so for that symbol the subtracted
       stream carries an inverted copy of the strong packet.
     - medium
     - An end restart: once the stream has carried word E - 8, E starts a replay seven symbols back
       with E in force, and every context on sub that took a word at or after E - 8 and is not in
       track restarts its search (review of the change below).
     - ``slot_release``, ``carrier``

Review of the SR-5 change
-------------------------

The end restart changes the replay rules, so it was given one independent reading from the
specification, the change and the requirements alone, before any run covered it. The reading gave
nine items. They are listed with what was done about each, and with the run that covers each one
where the ports can show it.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - A context on sub in detect or report whose CIR ended before E is restarted, so a clean
       detection is lost when less than about 30 symbols of its preamble remain.
     - high
     - The scheduler keeps, for each context on sub, the newest index carried since its last start,
       frozen in detect and report, and restarts only contexts whose record is at or after E - 8.
     - ``carrier`` (the weak context, context 1, is not restarted at slot 1's end), ``slot_release``
       (context 3, in detect at slot 0's end while slot 1 holds no end index, is not restarted)
   * - R5-2
     - With E more than 868 words back, the restart replay starts at live - 868, and the words between
       the newest carried index and that start never reach sub.
     - medium
     - The restart replay starts at the older of live - 868 and the next word a running replay owes,
       within 952 words. Beyond that a gap remains, and every context in search or accumulate that
       would see it is restarted; only a context in track can see an index jump (stated).
     - The start at live - 868 is covered by ``carrier`` and ``slot_release`` (restarted contexts'
       windows and the ``SLOTS`` reads). The start at an owed word, and the gap beyond 952 words, need
       an E write within about 1,500 core cycles of a slot load's replay request, and the time from a
       detection to its slot load is not bounded, so the ports cannot place it.
   * - R5-3
     - Retiring the former owner during the restart replay releases its slot, so replayed words before
       E reach the restarted contexts unsubtracted.
     - medium
     - A slot whose end index is set outlives a retire of its owner and takes no further field writes.
     - ``slot_release`` (the former owner is retired after the latest E write, and ``SLOTS`` still
       shows the slot loaded with E set)
   * - R5-4
     - The newest carried index is cleared only by a break, so an E on the other slot shortly after a
       restart triggers a second restart that nothing needs.
     - low
     - The record is re-based to the replay's first index at each end-restart replay.
     - Not visible at the ports. A second restart that nothing needs starts at the word that the first
       replay owes, so sub goes on with no word skipped or repeated, and no context can have taken a
       word at or after the second E - 8 since the first restart, because a context in track waits
       until the replay passes its last word.
   * - R5-5
     - An end restart that replaces a slot load's replay shortens that load's look-back to about 5.5
       symbols.
     - low
     - Stated in the specification (868 to 955 words).
     - Not placeable from the ports. The restart must come within about 170 core cycles of a load's
       replay request, and the time from a detection to its slot load is not bounded. ``carrier``
       replaces a load replay that is already running.
   * - R5-6
     - A slot load in the cycle of a replacing restart lets the new sub context take the old replay's
       word of that cycle and skip about 370 words of the restart replay.
     - low
     - No word is offered on sub in the start cycle of an end restart.
     - Not placeable from the ports. A slot load in the start cycle of a restart needs the cycle of the
       scheduler's load, which the ports do not show in advance.
   * - R5-7
     - The stated lag of sub behind live leaves out the rotation fill; a fill over about 180 cycles
       would replay overwritten rows.
     - low
     - Stated: about 927 words and 113 us, with the fill bound. The fill with phase exports running is
       not measured.
     - ``slot_release``, ``carrier`` (the ``SLOTS`` reads after E + 1024 bound when the restart replay
       reaches that word, with 170 core cycles of fill). The lag itself is not read at the ports.
   * - R5-8
     - A context in track on sub keeps the words it took before the restart, with the replica still
       subtracted after E.
     - low
     - Stated in the specification.
     - ``carrier`` (context 3 tracks a code 5 packet on sub across the restart and reports its
       preamble end from the restart replay's words)
   * - R5-9
     - The ``ctl_start`` row, a break one cycle before the restart, the dump count of a restarted
       context and the port of the restart pulse were not stated.
     - low
     - Stated in the specification.
     - ``slot_release`` (the restarted context reads state 1 on sub, and ``WINDOWS`` goes on from its
       count before the restart). The break one cycle before the restart cannot be placed from the
       ports, and ``ctl_start`` is a partition port.

One case is still open after the fixes: a second E older than the first, written within about 40
cycles of the first restart, can leave a context in detect whose CIR ended between the two thresholds
unrestarted. The reading also found that a slot loaded after its owner's preamble had ended got no end index. The
context now writes E after the slot's fields in that case, and ``valid_gap`` runs it.
