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
     - 3,722,297
     - 88 to 94 s
     - pass
   * - ``link_faults``
     - 1,605,595
     - 28 s
     - pass
   * - ``link_heads``
     - 36,957
     - 1 s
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
The link model uses a 2-bit phase id that advances on every entry to INIT, where the design keeps
a 1-bit id that changes only after the peer has echoed it, so that rule is checked by the bench
(``core_reset``) and not by the model.
