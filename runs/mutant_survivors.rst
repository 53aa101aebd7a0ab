Mutant survivors
================

The mutant check of the sign-off command draws 30 mutants over all modules and 20 in control logic.
At the release commit 60e6986 the testbench catches 29 of 30 and 18 of 20, against bars of 26 and 14.
Of the five survivors of run 4, two are now caught by directed tests and three survive.

=====================================================================  ========  ==========================================
Mutant (place and change)                                              Run 4     Now
=====================================================================  ========  ==========================================
``rtl/fms_match.sv``, bit 12 of the forwarded last-seen time stuck     survived  caught by the ``aging`` run (038916e)
``rtl/fms_clock_gate.sv:8``, clock of class entry 11's gate inverted   survived  caught by the ``testmode`` run (2adc6c4)
``rtl/fms_hash.sv:19``, ``u_hash.partial[26]`` inverted                survived  survives, no finished proof
``rtl/fms_match.sv``, ``sweep_write`` stuck at 0 in the row-age gate   survived  survives, no finished proof
``rtl/fms.sv``, ``~core_rst_n`` inverted in the S2 gate enable          survived  survives, no finished proof
=====================================================================  ========  ==========================================

Caught
------

The forwarded-entry mutant needs a third-ahead entry that is already aged. A ``time_shift`` write from
12 to 11 at the widest age limit takes the core time from 33,768 to 2,000 in one cycle and wraps the
age window through 0, so the entry of a flow sent again three slots behind itself is aged only by the
wrapped window compare. The ``aging`` run now does that and fails with the mutant in.

The class-gate mutant clocks the gate of class entry 11 on the inverted clock. The ``testmode`` run now
applies a core reset in test mode that spans a falling edge of ``clk`` and no rising edge, and reads
the class entries, the aging register and both secrets back around it. No register may change, and
with the mutant in, class entry 11 does.

Survivors
---------

Each of the three is read as invisible at the ports. This is a reading, not a proof:

* ``u_hash.partial[26]`` inverted changes one fingerprint bit for every flow alike, so matches,
  buckets and outputs are read as unchanged.
* ``sweep_write`` stuck at 0 takes the sweep's term out of the row-age gate enable. A visit resets a
  row's age before the row is used, so the ages that the sweep would have written are read as never
  reaching an output.
* ``~core_rst_n`` inverted in the S2 gate enable changes when the stage-2 registers load outside the
  cycles with a valid descriptor. Their values are used only with the valid chain, so the changed
  loads are read as unused.

Proofs
------

``make mutant-proofs`` (``tests/mutants``) builds a miter of the RTL and a copy with the mutant's
one-line patch, every output port compared in every cycle from a shared power-up state and a core
reset, with the time base, the reset synchronizers, the hash's parity stage and the macros cut out as
inputs held equal in both copies, and proves it by k-induction. ``make mutant-proofs-selftest`` runs
the same harnesses on changes that do reach a port, each of which must fail. On the RTL of commit
efe3648, before the third review, the three proofs finished and the three bad inputs failed:

.. code-block:: text

   m7: PASS in 572 s
   m94: PASS in 632 s
   m108: PASS in 877 s
   MUTANT PROOFS PASS: 3 of 3 bad inputs failed

On the release RTL (commit 5595e11 and later) the harness stops before any proof, because the time
base that it replaces has other ports since the third review:

.. code-block:: text

   register listing failed, see /var/cache/fms-build/mutant_proofs/m108/registers.log
   ERROR: Design elaboration failed

That is a listed miss. The three mutants therefore stay survivors at the release, with the readings
above and proofs that hold only for the RTL before the third review. The design was not changed.
