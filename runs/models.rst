Protocol model runs
===================

``make model`` (``make -C murphi``) runs the link and reorder models with rumur on 4 threads, each
verifier limited to 300 s. ``make -C murphi mutants`` undoes each of the ten fixes in turn and
requires a check to fail, so every property has been seen to fail once.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Verifier time
     - Result
   * - ``link``
     - 5,629,390
     - 130 s
     - pass
   * - ``link_faults``
     - 2,021,354
     - 38 s
     - pass
   * - ``link_heads``
     - 36,957
     - under 1 s
     - pass
   * - ``reorder``
     - 2,917,342
     - 117 to 128 s
     - pass
   * - ``reorder_tail``
     - 304,512
     - 9 s
     - pass

Compiling each generated C file takes another 20 to 60 s, so ``make model`` takes about seven
minutes.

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

The run ``epoch_same_event`` (two core resets of A, events crossing at any later time) fails on
the tunnel epoch protocol as built, at 2,910,985 states after 41 s::

   Assertion failed: epoch_same_event.m:544.11-78: the peer adopted the epoch that this count replaces

An old request that carries B's echo still waits at B's port 1 when B counts A's reset over link
0. The waiting event holds back the report of the echo that port 1 then takes at the new epoch, so
B's link echo bit 1 stays clear while the port is UP with its echo. After A's second reset B's port
0 offers the epoch that the request on link 1 then replaces (case C19 of the specification). The
case needs the event to wait for a link round trip and two epoch crossings. It is not fixed, and
the two mutants of the echo rules come from this run, so neither counts as caught.
