Mutant survivors
================

The mutant check of the sign-off command draws 30 mutants over all modules and 20 in control logic.
At the release commit 60e6986 the testbench catches 29 of 30 and 18 of 20, against bars of 26 and 14.
Of the five survivors of run 4, two are now caught by directed tests and three survive. The three are
proved invisible at the ports on the release RTL.

=====================================================================  ========  ==========================================
Mutant (place and change)                                              Run 4     Now
=====================================================================  ========  ==========================================
``rtl/fms_match.sv``, bit 12 of the forwarded last-seen time stuck     survived  caught by the ``aging`` run (038916e)
``rtl/fms_clock_gate.sv:8``, clock of class entry 11's gate inverted   survived  caught by the ``testmode`` run (2adc6c4)
``rtl/fms_hash.sv:19``, ``u_hash.partial[26]`` inverted                survived  survives, proved invisible at the ports
``rtl/fms_match.sv``, ``sweep_write`` stuck at 0 in the row-age gate   survived  survives, proved invisible at the ports
``rtl/fms.sv``, ``~core_rst_n`` inverted in the S2 gate enable         survived  survives, proved invisible at the ports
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

Each of the three is invisible at the ports for the reason below, and the proofs that follow show it
on the release RTL:

* ``u_hash.partial[26]`` inverted changes one fingerprint bit for every flow alike, so matches,
  buckets and outputs are unchanged.
* ``sweep_write`` stuck at 0 takes the sweep's term out of the row-age gate enable. A visit resets a
  row's age before the row is used, so the ages that the sweep would have written never reach an output.
* ``~core_rst_n`` inverted in the S2 gate enable changes when the stage-2 registers load outside the
  cycles with a valid descriptor. Their values are used only with the valid chain, so the changed
  loads are unused.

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

Time base cut
-------------

On the release RTL (commit 5595e11 and later) the harness stopped before any proof:

.. code-block:: text

   register listing failed, see /var/cache/fms-build/mutant_proofs/m108/registers.log
   ERROR: Design elaboration failed

The stub of ``fms_timebase`` in ``proof_cells.sv`` still had the ports of efe3648, where the time base
took ``rst_n`` and ``time_shift`` and held the sliced time in a register of its own. Since 5595e11 it
slices the synchronized time with ``time_shift_next`` in the same cycle and gives the synchronized
``time_valid`` out, and the S4 time and the time-known flip-flop are registered in ``fms_match``. The
elaborator therefore stopped at the two new ports. Yosys ran with ``-q``, so the log kept only the last
line, and the messages were:

.. code-block:: text

   gold/rtl/fms.sv:357:6: error: port 'time_shift_next' does not exist in 'fms_timebase'
   gold/rtl/fms.sv:359:6: error: port 'time_valid' does not exist in 'fms_timebase'

From commit 4e0ab33 the harness writes the stub of each cut module from the RTL's own header, and the
Yosys logs keep every message. The cut is the same as before with the new ports:

================================  =============================================================
Port of ``u_timebase``            In the harness
================================  =============================================================
``now``, ``time_valid``           free inputs, the same in both copies
``time_shift_next``               asserted equal in both copies (was ``time_shift``)
``time_known`` (release 1.1)      asserted equal in both copies
``tb_rst_n``, ``tb_clear_n``      asserted equal in both copies, driven by the cut synchronizer
``clk``, ``tb_clk``, ``tb_time``  ports of the top, the same in both copies
================================  =============================================================

The sliced time now follows ``time_shift_next`` within the cycle, and the cut still holds for it.
Until the first cycle in which the copies feed the time base differently, the free time can take the
value that both would have, and in that cycle the assertion on the input fails in the model too. The
S4 time and the time-known flip-flop stay in both copies, and the proofs compare them like every other
register that the mutant leaves alone.

Release RTL
-----------

Both targets ran at commit 4e0ab33 on the RTL in ``rtl/``, pinned to two cores:

.. code-block:: text

   m108: PASS in 567 s
   m94: PASS in 559 s
   m7: PASS in 492 s
   MUTANT PROOFS PASS: 3 of 3 proved

.. code-block:: text

   m108-bad: FAIL in 15 s
   m94-bad: FAIL in 26 s
   m7-bad: FAIL in 27 s
   MUTANT PROOFS PASS: 3 of 3 bad inputs failed

==============  ====================================================================
Bad input       First failed assertion
==============  ====================================================================
``m108-bad``    ``time_shift_next`` equal at the time base's input (``cuts.svh``)
``m94-bad``     ``mir_data`` equal (``proof_top.sv:80``)
``m7-bad``      ``mir_data`` equal (``proof_top.sv:80``)
==============  ====================================================================

Release 1.1 RTL
---------------

The release 1.1 RTL is a copy of the project at 4e0ab33 with ``eco/rtl.patch`` of the main tree
applied by ``patch -p1`` (SHA-256 1194f09f98a9a8e0...). It makes ``time_known`` an output of
``fms_match`` and an input of the time base, where it is synchronized into ``tb_clk``, and it adds the
registers that keep the corrected time in the ``tb_clk`` domain inside ``fms_timebase``. The proofs
read the copy with

.. code-block:: text

   make mutant-proofs MUTANT_RTL=<copy>/rtl MUTANT_BUILD=build/mutant_proofs_1_1

and the same for ``mutant-proofs-selftest``. The stub takes the new port from the header, the harness
asserts ``time_known`` equal in both copies, and the new registers are cut out with the module. The
six one-line patches of the harness, m94's too, still apply with their context, so no line had to be
found by content. Pinned to two cores:

.. code-block:: text

   m108: TIMEOUT after 3600 s
   m94: PASS in 541 s
   m7: PASS in 550 s
   MUTANT PROOFS FAIL: m108 TIMEOUT, not PASS

.. code-block:: text

   m108-bad: FAIL in 14 s
   m94-bad: FAIL in 25 s
   m7-bad: FAIL in 25 s
   MUTANT PROOFS PASS: 3 of 3 bad inputs failed

The bad inputs fail at the same assertions as on the release RTL. An earlier version of the patch
(SHA-256 4467b4bac63bc2eb...), which differed only inside ``fms_timebase.sv``, gave equal models
apart from source locations and the same verdicts: m108 TIMEOUT after 3600 s, m94 PASS in 591 s,
m7 PASS in 519 s, and the three bad inputs failed.

Open
----

On the release 1.1 RTL the proof of m108 is undecided. Its inductive step had no answer from the
solver within the harness's limit of 3600 s, where the same proof on the release RTL takes under
10 minutes, so m108 has no proof there. The model has the same cells as the release RTL's apart
from the assertion on ``time_known`` at the time base's input, and a few net names. That assertion
repeats the comparison of ``u_match.time_known`` that the register list already makes. A side run
without it passed in 1135 s, twice the time on the release RTL, and ABC's ``&scorr`` and ``ind``, as
used for m7, gave no answer in 3600 s. The solver's time therefore moves a lot with small changes of
the model. Neither side run is part of the harness, and the design, the mutant and the property were
left as they are.

The bad input of m108 closes the stage-2 gate, which reaches the aging write and so the time base's
input before it reaches a port. Its failure therefore does not exercise the port compare of the m108
harness. The same case failed at ``time_shift`` on efe3648. The other two bad inputs fail at
``mir_data``.

The proofs take the time base's outputs as free, so they hold for any time that reaches the core and
say nothing about the time base itself. A mutant inside a cut module is outside their reach.

Release 2.0
-----------

On the release 2.0 RTL the mutant check (``make grade-mutants``) catches 29 of 30 and 17 of 20, over all twelve runs since the correction of ``reset_interplay`` (``release_2_0_signoff.rst``) and without that run before it. The four survivors are the three above, drawn under other numbers (10: ``u_hash.partial[26]`` inverted, as m7; 92: the sweep term of the row-age gate, as m94; 105: the reset term of the S2 gate, as m108), and a new one, 110: the reset term of the S0 key gate stuck at 0. The key registers have no reset and are read only behind the valid chain, so while the core is in reset the mutant only leaves them holding their old value. No test can see that at the ports, so the survivor is answered by a proof, as the others are.

``tests/mutants/proofs_1g2.toml`` holds the four proofs and four bad inputs for the release 2.0 tree (``make grade-mutant-proofs``, ``make grade-mutant-proofs-selftest``). The m110 harness lets the two copies hold different keys (``keys_apart``): while they differ, the mutant's hash stage takes a free value of its own, and the assertions compare only what a valid slot carries. Its bad input closes the key gate outside the reset too, and fails at ``mir_data``. The harness now reads the file list of the tree's own ``design.json``, since release 2.0 adds ``fms_counter.sv``, tells a repeated patch line apart by its context, and ends a timed-out solver with its whole session.

==========  ==============================  ==============================  ==============================
Proof       Release 1.0 RTL                 Release 1.1 RTL                 Release 2.0 RTL
==========  ==============================  ==============================  ==============================
m7          PASS, 444 s                     PASS, 550 s                     PASS, 625 s
m94         PASS, 526 s                     PASS, 541 s                     PASS, 849 s
m108        PASS, 509 s                     TIMEOUT, 3600 s (undecided)     TIMEOUT, 3600 s (undecided)
m110        (not drawn)                     (not drawn)                     TIMEOUT, 3600 s, twice (undecided)
bad inputs  3 of 3 fail                     3 of 3 fail                     4 of 4 fail
==========  ==============================  ==============================  ==============================

The release 1.0 column is the final harness (commit 52d662c), run one proof a process. The release 1.1 figures are those of the previous harness. The release 2.0 proofs ran while the machine was loaded with a whole sign-off run and CI. For m110, ABC's ``&scorr`` and ``ind`` (as for m7) gave no answer in 3600 s, PDR none in 45 minutes, and a one-step induction fails, since the invariants need two steps. m108 and m110 therefore have no proof on release 2.0 and stand as survivors.

Release 1.2
-----------

Release 1.2 keeps the function of release 1.1 and splits the row-age bank of ``fms_match`` into 32 groups of eight rows, 16 per table, each clocked by a gate of its own (``g_age_table[t].g_age_group[g].u_gate_age``). The mutant check on the 1.2 RTL leaves one new survivor in these gates: ``~rst_n`` inverted in the enable of table 1, group 4 (``fms_match.sv:200``), so that this gate alone opens on ``rst_n``. Outside the core reset the mutant opens the gate in more cycles, and the group's rows then load ``add_epochs(age, 0)``, which is their own value. In the reset the gate can stay closed and the eight rows keep their ages, but every reset edge sets up a sweep from row 0, whose first edge after the reset clears every row, and no row is read before it.

The proof ``lp1`` (``tests/mutants/proofs_lp.toml``, ``make lp-mutant-proofs`` and ``make lp-mutant-proofs-selftest``) reads the release copy as it stands. Its harness allows the two copies' row ages to differ only in that group, only while the sweep is at row 0 with no visit, and only where the gold copy holds 0. The stage 4 flags that the reset reads from those rows may then differ while stage 4 is empty, and so may the near and far registers of ``fms_update`` and the rule register, which are used only behind a valid slot. A list without the near and far flags does not hold, because in the bounded check ``near_full`` differs after a reset of three cycles. The write ports of a table load only for a sweep or a valid stage 4 slot, so the proof holds them equal in both copies. The bad input of m94 applies to the 1.2 tree with an offset and is the bad input of ``lp1``.

m7, ``u_hash.partial[26]`` inverted, survives on the 1.2 RTL too. Its release 2.0 harness compares the write port's entry (``u_update.port_data``) as one word, as release 2.0 keeps it once for both tables. Release 1.2 keeps one entry per table, so that compare takes in the entry of the table not written, and it is not an invariant of the 1.2 RTL: with it, ABC's ``ind`` ended after 6 iterations with no decision (156 s), and k-induction of depth 2 with the smtbmc engine failed its inductive step at that assertion (134 s). ``m7_lp.svh`` is the release 2.0 harness with the entry compared per table, for the table whose way is written, and its entry in ``proofs_lp.toml`` keeps the engine of release 2.0. ``make lp-mutant-proofs`` and ``make lp-mutant-proofs-selftest`` on the 1.2 copy:

.. code-block:: text

   lp1: PASS in 237 s
   m7: PASS in 639 s
   MUTANT PROOFS PASS: 2 of 2 proved

.. code-block:: text

   lp1-bad: FAIL in 19 s
   m7-bad: FAIL in 25 s
   MUTANT PROOFS PASS: 2 of 2 bad inputs failed

==========  ==============================  ==============================================
Proof       Release 1.2 RTL                 Bad input, first failed assertion
==========  ==============================  ==============================================
lp1         PASS, 237 s                     ``mir_data`` equal (``proof_top.sv:83``)
m7          PASS, 639 s                     ``mir_data`` equal (``proof_top.sv:83``)
==========  ==============================  ==============================================

The bad input of m7 is the secret read with the shadow and active secrets swapped, as in release 2.0. The reset term of the S2 gate (m108), which also survives on release 1.2, was not run there: its proof gave no answer in 3600 s on releases 1.1 and 2.0, and it stands as a survivor. The fourth survivor of the 1.2 check, the row compare of table 1's row 43, changes the block, and the row-age test beside the locked bench catches it (release 1.2 record).

Release 1.3 RTL
---------------

The release 1.3 RTL is the release 1.2 tree with ``eco/mode3.patch`` applied, which changes only the
mirror rule of ``fms_decide``. m108 still survives there, and its line (``fms.sv:185``) takes the
patch of the harness with an offset of two lines, as does its bad input. The proof read a copy of that
tree, with the file list of its own ``design.json``.

Why the old harness does not close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The old harness was run on the 1.3 copy at depth 1, so that the solver returns a counterexample to the
inductive step instead of running on, and so was each change of it after the counterexample. The three
counterexamples showed three gaps in the assertions:

* The first state of the step was the reset step after power-up, where the harness checks only the
  registers that it holds equal at all times, and the mutant's ``near_full`` differed there (26 s). In
  that step both copies still hold the one free power-up value, so the new harness asserts every
  register pair equal in it.
* Next, stage 4 held a valid slot behind an empty stage 5, whose ``near_full`` may differ, and that value
  reached the next stage 5 result through the forwarding flags of stage 4 (``ahead_row``) (54 s). A flag
  is set only behind a valid slot, which moves to stage 5 at the same edge, so the new harness asserts
  that ``s4_valid`` with a flag set implies ``s5_valid``.
* Then the write port compare of ``pipeline_equal.svh`` failed (51 s). It takes in the entries of both
  tables while one way writes whole, but release 1.2 keeps one entry per table, and a scrub that clears
  a way loads its table's entry with the scrub's own fingerprint, which the mutant may hold differently.
  The entry then stays while the other table writes, so the new harness compares each table's entry
  alone, as ``m7_lp.svh`` does.

With these changes the one-step induction of the two-copy model had no answer in 2400 s. PDR on the
model of the old harness (ABC ``&scorr`` and ``pdr``) had none in 3000 s. The old harness at depth 2 was
not run on the 1.3 RTL.

Registers shared by both copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the two-copy model the solver must show, for each of the 425 registers (3453 bits) that the mutant
leaves equal, that two separate copies of its input logic give one value. ``prove_shared.py`` therefore
keeps each of these registers once. The gold register is read by both copies, and an assertion requires
both copies' next values (the D input where the enable is high, and the register itself where it is
low) to be equal in every cycle. Until the first cycle in which such an assertion fails, every trace of
this model is a trace of the two-copy model, so a proof of its assertions is a proof of the two-copy
model. The logic that both copies now read from the same registers merges into one copy:

================================  ======================  ======================
Model                             Two copies              Registers shared
================================  ======================  ======================
Cells after ``prep``              9267                    6584
Assertions after ``prep``         291                     270
Latches, and after ``&scorr``     8635, 6844              4856, 4742
AND nodes, and after ``&scorr``   128,669, 95,088         89,627, 78,711
================================  ======================  ======================

On the shared model the one-step induction still had no answer in 1200 s, and ABC's ``ind`` at depth 2
after ``&scorr`` ended undecided after 22 s. Side runs that kept one group of assertions and took the
others as assumptions, which proves nothing, closed every group within three minutes but the stage 4
compare of ``way_match``, which had no answer when it was stopped after five minutes.

The conditional assertions (``m108_lp.svh``) are the old ones with the three changes above, and the
registers that may differ are those of the old list. The proof is ABC's signal correspondence
(``&scorr``) followed by PDR, which answers from the power-up state itself, so no base case and no
induction depth are involved. Every lemma is one of the model's assertions and is proved with it, and no
assumption is added. A time-out or an undecided PDR is a failure.

Verdict
~~~~~~~

On the 1.3 copy, one process:

.. code-block:: text

   python3 tests/mutants/prove_shared.py --config tests/mutants/proofs_lp_eco.toml --rtl-dir <copy>/rtl \
     --build <build>/proof --timeout 3000 m108

.. code-block:: text

   3453 register bits of 425 registers shared by both copies
   Invariant F[8] : 8420 clauses with 0 flops (out of 4742) (cex = 0, ave = 4.81)
   Verification of invariant with 8420 clauses was successful.  Time =    95.51 sec
   Property proved.  Time =  1531.14 sec
   m108: PASS in 1548 s
   MUTANT PROOFS PASS: 1 of 1 proved

m108 is therefore proved to change no port of the release 1.3 RTL, in 1548 s. PDR found an inductive
invariant of 8420 clauses at frame 8 and checked it again before the verdict. An earlier run of the
same commands by hand on the same model gave the same invariant in 1473 s.

The bad input closes the stage 2 gate outside the core reset, as before. Both its runs use the harness
of m108 with all of its assertions:

.. code-block:: text

   python3 tests/mutants/prove_shared.py --config tests/mutants/proofs_lp_eco.toml --selftest \
     --rtl-dir <copy>/rtl --build <build>/selftest --timeout 1800

   m108-bad: FAIL in 28 s
   m108-bad-pdr: FAIL in 153 s
   MUTANT PROOFS PASS: 2 of 2 bad inputs failed

==================  ===================================================================================
Bad input           First failed assertion
==================  ===================================================================================
``m108-bad``        ``u_hash.fingerprint`` equal while ``s2_valid`` (``m108_lp.svh:56``), in step 5
``m108-bad-pdr``    the model's one output, in frame 5 (PDR gives no assertion name)
==================  ===================================================================================

The targets ``make lpeco-m108-proof`` and ``make lpeco-m108-proof-selftest`` run the same commands on
the release's own copy in ``build/lpeco/src`` and build in ``build/mutant_proofs_1_3``. They were not
run, because that copy had not been made, and both stop with ``missing input`` without it.

=====================  =============================================  ========================================
Attempt                Method                                         Result
=====================  =============================================  ========================================
Release 1.1 RTL        k-induction at depth 2, two copies             TIMEOUT, 3600 s
Release 2.0 RTL        k-induction at depth 2, two copies             TIMEOUT, 3600 s
Release 1.3 RTL        shared registers, ``&scorr`` and PDR           PASS, 1548 s
=====================  =============================================  ========================================

The bad inputs ran with the files of commit ce8e303 on the copy of the release 1.3 tree, while other
work loaded the machine. The verdict ran with the same files before one condition of the script changed,
which picks the engine of a bad input and leaves the proof's path as it was. The side runs above used
the same model, or that of the old harness, before the commit. ``make lpeco-m108-proof`` on the release
copy (``build/lpeco/src``), with the committed files, then gave "m108: PASS in 1419 s" (PDR 1403 s),
and ``make lpeco-m108-proof-selftest`` failed both bad inputs as it must: ``m108-bad`` in 26 s and
``m108-bad-pdr`` in frame 5 after 142 s.
