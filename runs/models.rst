Protocol model runs
===================

``make model`` (``make -C murphi``) runs the link and reorder models with rumur on 4 threads, each
verifier limited to 300 s. ``make -C murphi mutants`` undoes one rule in each mutant and requires a
check to fail. The figures below are from the fourteenth session's run at commit 352a004 with the
C19 mend (``make -C murphi -j 2``, beside the partition's flow), which passed every run.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Verifier time
     - Result
   * - ``link``
     - 571,577
     - 24 s
     - pass
   * - ``link_drop``
     - 1,827,968
     - 66 s
     - pass
   * - ``link_faults``
     - 3,989,265
     - 109 s
     - pass
   * - ``link_heads``
     - 36,957
     - 1 s
     - pass
   * - ``epoch_pclk``
     - 9,210,422
     - 122 s
     - pass
   * - ``epoch_event``
     - 11,247,836
     - 161 s
     - pass
   * - ``epoch_same``
     - 9,946,505
     - 138 s
     - pass
   * - ``epoch_each``
     - 13,285,185
     - 194 s
     - pass
   * - ``epoch_restart``
     - 1,815,808
     - 23 s
     - pass
   * - ``epoch_dead``
     - 185,481
     - 3 s
     - pass
   * - ``epoch_same_event``
     - 12,387,657
     - 226 s
     - pass
   * - ``reorder``
     - 2,917,342
     - 123 s
     - pass
   * - ``reorder_tail``
     - 304,512
     - 8 s
     - pass

Of the 26 mutants, 22 are caught. The four that pass their runs are ``epoch_up_without_echo`` and
``epoch_up_after_change`` (argued in the specification, Link model) and the two echo rules of C15,
``epoch_echo_replaced`` and ``epoch_no_echo_report``, which ``epoch_same_event`` now passes as
well. The new mutant ``epoch_held_across_change`` fails ``epoch_same_event``::

   Assertion failed: mutant_epoch_held_across_change.m:544.11-78: the peer adopted the epoch that this count replaces

The models were finished after the first RTL of the link layer and of the reorder units, which
was written from the same protocol rules in parallel. Their counterexamples (link cases C1 to C6,
reorder cases R-C1 to R-C4, listed in the specification) were then checked against the RTL: each
has a fix in the RTL and a covering run, except R-C1 and R-C2, which only the reorder model covers.

The first link model used a 2-bit phase id that advanced on every entry to INIT, where the design
keeps a 1-bit id that changes only after the peer has echoed it. The model was then brought to the
design's rule (the link figures above) and found case C7: the ID hold was counted from the first
INIT of a phase, so a port that had kept its id could leave DOWN while an answer to that id was
still on the link. The RTL now restarts the hold at every INIT; the model's mutant
``link_hold_from_first_init`` keeps the old rule and fails the liveness check.

The run ``epoch_same_event`` (two core resets of A, events crossing at any later time) failed on
the tunnel epoch protocol of commit fc1994c, at 2,910,985 states after 41 s, with the assertion
above. An old request that carries B's echo still waited at B's port 1 when B counted A's reset
over link 0. The waiting event held back the report of the echo that port 1 then took at the new
epoch, so B's link echo bit 1 stayed clear while the port was UP with its echo. After A's second
reset B's port 0 offered the epoch that the request on link 1 then replaced (case C19 of the
specification). Since commit 352a004 a waiting event with the echo is kept only while its epoch is
the port's valid copy, in ``port_rx`` and in the model, and the run passes.
