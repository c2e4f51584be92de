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
