Mutants of the derivative's pair logic
======================================

Release 1.5 left five hand-written mutants of the pair logic of ``bega_bse_256x128`` and one drawn
mutant of ``write_next`` (seed 3) alive, because no port of the block sees them. Each of them
changes the accesses of the two 128-bit macros, which the specification now states as rules
(section *Release 1.5: the 256x128 derivative*, Macro accesses). The macro-access bench
``tests/pair_access_tb.sv`` checks those rules at the macro pins. The RTL, the locked bench and the
draw were not changed. Every run below is of the RTL of release 1.5 (54561c5), which is unchanged at
f5d14a2, where the bench and the probe landed.

Probe
-----

The 28 mutants are the diffs in ``tests/cases/pair_mutants``, one replacement each in
``rtl/bse_filter.sv`` or ``rtl/bse_sram_power_pair.sv``. ``make pair-mutants`` applies each diff to a
copy of the RTL, builds every bench of ``signoff/bega_bse_256x128.toml`` in the simulator's
Verilator-compatible mode and runs all their runs with ``+verilator+seed+1 +verilator+rand+reset+2``.
It was run twice. The first run used the configuration of release 1.5, with the locked bench and the
replay bench. It finished in 70 s at four mutants at a time. The second run added the macro-access
bench, with the runs ``reset_beats`` and ``table_blocks``, and took 106 s at three at a time.

==============================  =======================  =====================  ==================================
Mutant                          Locked bench (11 runs)   Replay bench           Macro-access bench (2 runs)
==============================  =======================  =====================  ==================================
06_load_always                  passes                   passes                 idle address changes, both runs
09_ce_always                    passes                   passes                 access sequence, counts and
                                                                                accesses in reset, both runs
14_enables_no_reset             passes                   passes                 accesses in reset (12),
                                                                                ``reset_beats``
26_wrapper_address_bit0_inv     passes                   passes                 access sequence and macro
                                                                                contents, both runs
28_wrapper_ce_1                 passes                   passes                 access sequence, counts and
                                                                                accesses in reset, both runs
24_wrapper_read_bit127_0        ``back_to_back``         passes                 passes
25_wrapper_address_bit7_0       ``workload`` and two     fails                  ``table_blocks`` only
                                more
the other 21                    ``workload`` and more    fails                  both runs, mostly on a report
                                                                                mismatch or the access sequence
==============================  =======================  =====================  ==================================

========================  ==============  ==============
Benches                   Caught          Survivors
========================  ==============  ==============
Locked and replay         23 of 28        5
With macro access         28 of 28        0
========================  ==============  ==============

The first failing lines of the five former survivors in the new bench were:

::

   06_load_always    ACCESS FAIL idle address changes: macro 0: addr_in changed from 197 to 20 at edge 608, and ce_in is low after it
   09_ce_always      ACCESS FAIL access sequence: macro 0 at edge 10: read of word 112 (user 28, word 0), the model expects the write of word 20 ...
   14_enables_no_reset  ACCESS FAIL accesses in reset: macro 0: read of word 7 (user 1, word 3) at edge r+4 of the reset at edge 2875
   26_wrapper_address_bit0_inv  ACCESS FAIL access sequence: macro 0 at edge 613: write of word 21 (user 5, word 1), the model expects the write of word 20 ...
   28_wrapper_ce_1   reset_beats: accesses in reset failed 880 times

At e4fa79d, where the replay bench also runs ``reset_restart``, ``report_full`` and ``long_occasion``
(``runs/2026-12-25-drawn-survivors.rst``), the probe still catches 28 of 28 and passes, in 467 s at four
at a time, since the 5 s run of ``long_occasion`` is repeated for every mutant.
``build/256x128/pair_mutants/summary.tsv`` holds every verdict by bench. ``expected.tsv`` now
expects all 28 to be caught, so a later change that lets one survive fails ``make pair-mutants``.

The mutant without reset on the enables was expected to be out of reach under the minimum reset
length. It is not. At edge r + 3 the enables load from the state that the same edge clears, so
an occasion end whose accesses are in flight at that edge gets one more access, which the macro
samples at edge r + 4. Of the 88 resets of ``reset_beats``, 6 land with accesses still due after
edge r + 3, and this mutant makes 12 accesses at r + 4 there. The specification's window, edges
r + 4 to h + 4, comes from the same reasoning. The clean RTL makes 12 accesses at edge r + 3 (the
last edge at which the enables are still set) and moves the address at 12 such edges, because the
address register, which has no reset, still loads for the access that the reset cancels. The
specification states this exception, and the bench counts those loads apart.

Drawn mutants
-------------

``signoff run signoff/bega_bse_256x128.toml --only mutants`` was run with the default draw and with
``--seed 2`` and ``--seed 3``, each with the configuration of release 1.5 (before) and with the new
bench (after). The default draw after the change was part of the function run
``--only lock,design,bench,mutants,coverage``, which passed, with coverage at 100% of lines and
99.4% of branches. The default draw before is that of the release 1.5 record run.

=============  =====================  =====================  ==========================
Draw           Before: all, control   After: all, control    Locked bench alone, after
=============  =====================  =====================  ==========================
default        29/30, 19/20           29/30, 19/20           29/30, 17/20
seed 2         27/30, 18/20           27/30, 18/20           27/30, 18/20
seed 3         27/30, 18/20           28/30, 19/20           27/30, 18/20
=============  =====================  =====================  ==========================

With seed 3 the new bench catches the drawn mutant of ``write_next``
(``'delta_word == held_word'`` stuck at 1, which writes every word of the user back unchanged) in
``table_blocks`` on the access sequence and counts. It also catches ``reset_report`` stuck at 0
(``rtl/bega_bse.sv``) in ``reset_beats``. That mutant is not part of the pair logic. No pair-logic
mutant survives any of the three draws.

Survivors that no rule can see
------------------------------

The seed-3 survivor ``u_filter.issue_word[0]`` inverted on the hold path of
``if (issue_next) issue_word <= issue_word_next;`` changes ``issue_word`` only while
``issue_valid`` is 0. Every cycle in which ``issue_valid`` is 1 follows one with ``issue_next`` set,
in which the register reloads. The address register does not load while the macros are idle, and
the words that follow ``issue_word`` through the pipeline are used only with their valid bits.
No sequence of inputs tells the mutant apart at a port or at a macro pin, so no check of a stated
rule can see it. This was reasoned, and also run: the same change, written into a copy of the RTL,
passed both runs of the macro-access bench and the two other benches.

The other survivors of the three draws are outside the pair logic. The default draw's two
survivors, ``u_codebook.read_request[0]`` and ``g_column[1].u_correlator.partial_load``, are
explained in ``runs/2026-12-24-mutants.rst``. Seeds 2 and 3 left seven more, which
``runs/2026-12-25-drawn-survivors.rst`` works through: three now have runs of the replay bench that
catch them, three can be shown by no input, and one needs an occasion of 2^20 PRBs.

Netlists and checks seen failing
--------------------------------

The monitor finds its macro from ``power_pair[0]`` or ``power_pair[1]`` in its instance path, so the
bench runs unchanged on the netlists. ``make macro-accesses LEVEL=bega_bse_256x128`` ran both runs in
the simulator on the RTL, the synthesized netlist (sha256 ``3a540c2e4ba63e9b``, 43,500 cells) and the
routed netlist of release 1.5 (``35c3ba8b9bbdc93b``, 47,146 cells). All six passed in 12.5 s. Each
gave the same counts:

::

   table_blocks: macro 0 enabled at 1371 edges (603 writes, 768 reads), the model gives 1371 (603 to 603 writes, 768 to 768 reads)
   table_blocks: macro 1 enabled at 1381 edges (613 writes, 768 reads), the model gives 1381 (613 to 613 writes, 768 to 768 reads)
   reset_beats: macro 0 enabled at 454 edges (339 writes, 115 reads), the model gives 356 to 565 (244 to 445 writes, 112 to 120 reads)

In ``reset_beats`` the counts are a range, because a reset cuts the occasion ends in flight after a
prefix of their accesses. The access sequence still checks every access.

Each new check was seen failing once on a bad input:

- the monitor bound also to a codebook macro cannot tell its macro, and the run fails;
- without the bind, the bench reports 0 monitors on each macro;
- a flipped ``cleared`` digit in ``macro_accesses.hex`` fails the access sequence;
- one changed power in ``filtered_power.hex`` fails the macro contents;
- a moved word and a missing data file are refused;
- ``make model-test`` fails on one changed line of ``macro_accesses.hex``;
- ``make pair-sim`` fails with a case that has no data files and with a missing netlist;
- ``make pair-mutants`` fails on a diff that does not apply and on a verdict that differs from
  ``expected.tsv``.

In Verilator the bench also passed both runs once on the synthesized netlist, in 33 and 36 s after a
build of 26 minutes. That is too slow for CI, so CI runs the simulator on the synthesized netlist
(``make pair-sim``, 1.4 s a run), and ``make signoff`` runs it on all three. The sign-off's own
gate-level check runs only the locked bench, so the extra benches are not run there.
