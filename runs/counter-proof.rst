Proof of the 32-bit counters
============================

The bench reads the counters across carries only up to bit 16 of STALLS and
bit 13 of the others, because a run of the bench's length cannot count further.
The counters of ``mts_counters`` are therefore proved with SymbiYosys
(``make prove-counters``, ``formal/counters.sby``), on smtbmc with z3. Yices
is not used, since the installed one can pass a false property on wide sums.

The property module ``formal/counters_proof.sv`` drives every input of
``mts_counters`` freely and lets all its registers start anywhere, so the
proof holds for every counter value and not only those reached from reset.
From the third step on it checks each of CHUNKS, FRAMING, RAW_FAULTS,
ORDER_FAULTS and STALLS at every edge:

- after a core reset or a CLEAR (a change of the CLEAR toggle while cfg is out
  of reset) the counter is 0;
- otherwise it is its old value plus its increment, modulo 2^32. The
  increment is one for a chunk end, a framing fault or a stall cycle, and the
  number of flagged rows in the beat taken one edge before for RAW_FAULTS and
  ORDER_FAULTS;
- for each bit b from 1 to 31, an increment of one with bits b-1 to 0 all
  ones flips bit b and clears the bits below it.

The cover task reaches, for each counter, a carry into each of bits 1 to 31,
a CLEAR of a nonzero count and a wrap from 0xFFFFFFFF.

Results
-------

=========================== ============================================ ======
Run                         Result                                       Time
=========================== ============================================ ======
``prove``, depth 4          pass in the basecase and in the induction    2 s
``cover``, depth 4          165 of 165 covers reached, each at step 2    13 s
``prove`` on the fault      fail at step 2, 13 assertions of FRAMING     0 s
=========================== ============================================ ======

The times are SBY's clock times on two threads, and neither target runs in
CI. Tool lines of ``make prove-counters`` (SBY v0.68, Z3 4.13.3):

::

   summary: engine_0 (smtbmc z3) returned pass for basecase
   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   summary: engine_0 (smtbmc z3) returned pass
   DONE (PASS, rc=0)
   prove-counters: 165 of 165 covers reached

The planted fault is ``tests/cases/counters_carry_bit20.patch``, in which
FRAMING carries no further than bit 19. ``make prove-counters-bad`` runs the
same proof on it and must see it fail:

::

   summary: engine_0 (smtbmc z3) returned FAIL for basecase
   summary:   failed assertion mts_counters_proof.framing_check._witness_.check_assert_counters_proof_sv_133_483 at counters_proof.sv:133.11-133.70 step 2
   DONE (FAIL, rc=2)
   prove-counters-bad: fails as it should, on FRAMING

Its counterexample adds one to a FRAMING of 0x7FFFFFFF and gets 0x7FF00000.

What the proof leaves out
-------------------------

- The proof covers ``mts_counters`` alone. Which events reach it (the egress
  handshake, the framing fault of the ingress, the global stall), the CLEAR
  toggle's sender in the register file and the read of the counters through
  AXI4-Lite are covered only by the bench, up to the carries above.
- The 11-bit per-chunk sums of LAST_CHUNK are not in the proof.
- The proof is on the RTL. The netlist's counters are tied to it by the
  sign-off checks ``equiv`` and ``rtl``, which run in a whole sign-off run
  and not in CI.
