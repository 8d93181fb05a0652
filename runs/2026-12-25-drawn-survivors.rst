Drawn survivors of seeds 2 and 3
================================

The probe of the derivative's pair logic (``runs/2026-12-25-pair-mutants.rst``) also ran the sign-off's
mutant check with ``--seed 2`` and ``--seed 3``. It left seven survivors outside the pair logic, in RTL
that every level shares. Each was worked through against the specification and the RTL, and each was
then written as a one-line edit into a copy of the RTL and run on the locked bench, the replay bench
and the macro-access bench, from both start states that the benches use (``+verilator+rand+reset+1``
and ``+2``). The RTL and the draw were not changed.

===========  ====================================================================  ===========================
Mutant       Change                                                                Verdict
===========  ====================================================================  ===========================
seed 2, 2    ``g_column[0].u_correlator.partial_load`` stuck at 1                  no input shows it
seed 2, 7    ``u_accumulate.write_data[43]`` stuck at 0                            caught by ``long_occasion``
seed 2, 14   ``u_ingest.reset_table_copy[0]`` stuck at 0, user 57's measured bits  no input shows it
seed 2, 103  ``valid_s5_copy`` of ``g_column[1].u_array_column`` without reset     no input shows it
seed 2, 107  ``u_ingest.reset_local`` stuck at 0 for ``expect_first``              caught by ``reset_restart``
seed 3, 28   ``u_accumulate.normalized[51]`` stuck at 0 in the saturation test     needs 2^20 PRBs, no run
seed 3, 92   ``result_valid`` stuck at 1 in the load of report FIFO entry 2        caught by ``report_full``
===========  ====================================================================  ===========================

Caught by new runs
------------------

**107.** Without its reset, ``expect_first`` keeps its value over a reset, while the position and type
registers are reset. After a reset that cuts a vector, the first beat is then taken as position 0 of a
sample vector without a table read. The specification requires that beat to be a first beat (Reset),
and the source may start a new packet there. The case ``reset_restart`` does so twice. After a vector
of user 5 cut after position 3 comes a configuration of user 5 with pointer 7, whose next occasion
reports group 7. The mutant discards the configuration as an early vector and reports group 0. After a
vector of user 6 cut after position 5 comes a one-vector occasion of user 9. The mutant reuses the cut
vector's table read and reports user 6 and group 11. ``reset_beats`` could not see it, because it
always sends the rest of the cut vector, which both designs discard. The existing runs catch the
mutant from some power-up states, where ``expect_first`` starts at 0, but not from the all-ones start
that the sign-off's mutant runs use. The replay bench runs the case in all four configurations
(``+test=reset_restart``, 1,036 cycles, under 0.05 s).

The replay bench of all four configurations now has the runs ``+test=reset_restart``,
``+test=report_full +hold_until_full=1`` and ``+test=long_occasion`` beside ``table_blocks``. Each new
case was written by ``model/generate_cases.py`` as the last case, so every earlier case regenerates
byte for byte (45 files compared), and each earlier case replays with the same log. Each new option
and encoding was seen failing on a bad input: a hold count of 0 or beyond the case's reports, a case
that never fills the FIFO, a repeat line that reaches above the first line, repeats 0 times or cuts a
repeat inside it, and a repeat that plays more than 2^22 beats.

======================  ======================  ======================  ======================
Draw of the derivative  Before these runs       After                   Locked bench alone
======================  ======================  ======================  ======================
seed 2                  27/30, 18/20            28/30, 19/20            27/30, 18/20
seed 3                  28/30, 19/20            28/30, 20/20            27/30, 18/20
======================  ======================  ======================  ======================

The before column already includes the macro-access bench. ``bega_bse``'s function checks
(``--only lock,design,bench,mutants,coverage``) passed with the new runs on the default draw, at
29/30 and 19/20 as before, in 417 s at four jobs (348 s before the runs).

**92.** FIFO entry 2 loads the ranker's output register in every cycle in which the write pointer is
2. That entry is read while it is still the write target only when the FIFO is full with both
pointers at 2. The same fault on entry 10 is caught by the locked bench's ``back_to_back`` run, whose
400-cycle stall fills the FIFO at that pointer. The replay bench's new option ``+hold_until_full=N``
holds ``m_axis_tready`` low after the Nth report is taken, until ``s_axis_tready`` has stayed low for 128
cycles outside reset, which is more than the 112-cycle latency that the specification allows at depth
16. The case ``report_full`` then has 18 occasion ends taken, and the bench checks from the ports alone
that the FIFO holds 16 reports with both pointers at 2 before it resumes:

::

   report_full: s_axis_tready low for 128 cycles at cycle 858, 18 occasion ends taken, 1 reports taken, 1 waiting, so the report FIFO holds 16 with write pointer 2 and read pointer 2

The mutant then hands out report 18 in place of report 3 (``MISMATCH segment 0 report 2``). Resuming at
the first low cycle of ``s_axis_tready`` left the FIFO at 10 entries, with reports still in flight,
and did not catch it. The run takes 1,158 cycles.

**7.** Bit 43 of the occasion sum is set only when the sum reaches 2^43. A PRB adds at most 2^31, and
only after 23 full-scale vectors, because a beam sum is at most 32,768 in magnitude and both coherent
parts must pass -2^28. The shortest sequence is one occasion of 4,096 such PRBs, about 754,000 beats.
The specification does not bound the length of an occasion, so the input is legal. The case
``long_occasion`` writes beam 6 as (-128, -128) and beam 7 as (127, 127) on every antenna, configures
the user with normalization shift 28 and sends that occasion. The design ranks beam 6 first with
P = 32768, and the mutant ranks beam 7 first with 32766. The stimulus holds each PRB once and a new
repeat line (bits 102:101 at 01) that the replay bench plays N more times, so the case has 70 lines
instead of 754,000. The run takes about 5 s, which the sign-off's mutant check spends only on mutants
that the shorter runs leave.

No input shows it
-----------------

**2.** In column 0 the correlator's partial-sum register is read only in cycles 4, 6 and 10 of a
vector's slot, counting the input cycle as 0. It loads at the ends of cycles 3, 5 and, for a vector
that closes its PRB, 8. With its enable stuck at 1, the extra loads at the ends of cycles 4, 6 and 7
are overwritten at the ends of cycles 5 and 8 before the next read. The load at the end of cycle 9
stores the square of the I part again, because the product register still holds it, so the power
read in cycle 10 is unchanged. For a vector that does not close its PRB, the value read in cycle 10
reaches no register, and the next vector, 8 cycles later at the earliest, loads before its own first
read. This is the reason given for the column-1 twin in ``runs/2026-12-24-mutants.rst``.

**14.** The fault drops the reset only from the term that sets user 57's measured bits. It differs
from the design only at an edge e where ``reset_table_copy`` is high and an occasion end of user 57
commits. ``reset_table_copy`` at edge e holds ``rst_n`` low as sampled at edge e - 3, and a commit at
edge e needs a beat taken at edge e - 1, so ``rst_n`` is high at e - 1. A reset of at least 4 edges
that ends at e - 3 or e - 2 also covers edge e - 5, so ``reset_local`` was high at edge e - 2 and had
cleared the ready register, and no beat is taken at e - 1. At edge r + 3 of every reset both designs
clear the bits, with no commit, so the first reset also removes any difference that the power-up
state left.

**103.** Column 1's ``valid_s5_copy`` keeps following ``valid_s4_copy``, which is cleared from edge
r + 3, so the designs differ only in the cycle after edge r + 3. There the mutant's S5 valid can be 1.
It only opens the S6 gate at edge r + 4, which loads the lane sums and the first and vector-end flags,
while ``valid_s6_copy`` is cleared at that same edge. Those registers are read only at S7 under
``valid_s6_copy``, and the first beat after the reset reloads them at S6 before S7 reads them.

**28.** With bit 51 taken out of the saturation test, S changes only when the normalized sum holds
bit 51 and no other bit from 16 to 63. That needs an occasion sum of at least 2^51, which is at least
2^20 PRBs of the largest PRB power, 2^31: about 2.4 x 10^7 vectors, or 1.9 x 10^8 beats. The
specification does not bound the length of an occasion, so the input is legal, and with shift 0 the
design gives S = 65535 where the mutant gives 0. A run of that length would take about 23 minutes, so
no run was written, and the mutant stays a survivor.
The case was written later: ``long_saturation`` catches the mutant in a run outside CI and outside
the draw (``runs/2026-12-25-long-saturation.rst``, f97d3db).

Each of 2, 14 and 103 also passed every run of the three benches from both start states, as the
reasoning says.
