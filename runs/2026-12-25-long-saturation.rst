Long saturation run
===================

The seed-3 draw of the sign-off's mutant check on the derivative left mutant 28,
``u_accumulate.normalized[51]`` stuck at 0 in the accumulate unit's saturation test, as a survivor
(``runs/2026-12-25-drawn-survivors.rst``). Only an occasion sum of at least 2^51 shows it, so the
case ``long_saturation`` holds one: one user at normalization shift 0 sends an occasion of 2^20 PRBs of
power 2^31 in the strong beam, so that the sum is exactly 2^51. The design then reports S = 65535 for
that beam and the mutant reports 0. A one-vector occasion of the same group follows, after a history
clear, and reports 16,381, which shows that the sum starts again. The RTL, the locked bench, the draw,
every constraint and the layouts were not changed. The runs below are of the RTL of release 1.5
(54561c5), which is unchanged at f97d3db, where the case and its make targets landed.

The case and its model
----------------------

``model/generate_cases.py`` writes the case last, so the 15 earlier cases regenerate byte for byte
(45 files compared). Repeat lines play its 192,938,010 beats from 61 lines. The plain model would take
about half an hour for it, so the generator plays this case with the model's shortcut for long loops
(``Player`` in ``model/bse_model.py``): once three consecutive plays of a loop body leave every state
but the occasion sums equal, with no report, reset or open packet, it adds the last play's change of
each sum once for each play left. The generator then writes the case in 0.3 s.

``make model-test`` compares the shortcut with the plain model on the same case at 4, 64 and 200 PRBs
(at shifts that leave the long occasion's level unsaturated, and at 64 PRBs also at shift 0), and on
loops with occasion ends, a cut packet and resets, which it must play in full. It compares the reports,
the model state and the vector count, and demands that the comparison finds one PRB fewer and a jump
one play short. All 91 checks of the self-test pass. It also regenerates ``long_saturation`` and fails
unless its three files equal the committed ones.

Runs
----

``make long-runs`` at f97d3db runs ``make long-sim`` and ``make long-mutant`` for the RTL of
``bega_bse`` (which the fast and wide levels share) and for that of ``bega_bse_256x128`` (define
``BSE_POWER_256X128``), one after the other. Each run is the replay bench in the simulator's four-state
mode with four threads pinned and ``+beat_limit=268435456``. The machine has 15 cores and 47 GB; two
sign-off function runs of four jobs each ran beside it, so the run times vary.

=================  ============================  ============  =====================  ===========  =======
Configuration      RTL                           Verdict       Beats taken            Cycles       Time
=================  ============================  ============  =====================  ===========  =======
bega_bse           clean                         BENCH PASS    192,938,010            203,093,573  39 s
bega_bse           mutant 28                     BENCH FAIL    192,938,010            203,093,364  104 s
bega_bse_256x128   clean                         BENCH PASS    192,938,010            203,093,573  45 s
bega_bse_256x128   mutant 28                     BENCH FAIL    192,938,010            203,093,364  32 s
=================  ============================  ============  =====================  ===========  =======

``make long-runs`` passed in 232 s. Both mutant runs fail on the long occasion's report::

   MISMATCH segment 0 report 0 (expected.hex line 1)
     expected: user 38 group 6 ranks 12 13 0 1 power0 65535 power1[15:4] 4095 (98630d001fffffff)
     observed: user 38 group 6 ranks 13 0 1 2 power0 65535 power1[15:4] 0 (986340042ffff000)

In the mutant, beam 12 falls behind beams 0 to 2, whose filtered power is 0 after the clear, so its
level is 0. That level is the sum's low 16 bits, and it can be 0 with S = 65535 in the clean RTL only
if the sum is exactly 2^51 (bits 0 to 50 and 52 to 63 clear). So the simulation played every one of
the 2^20 PRBs. The mutant's cycle count is that of the failing report, 209 cycles before the clean run
ends.

The drawn mutant counts stay as drawn: the long run is outside the sign-off configurations, so the
seed-3 draw of the derivative still counts mutant 28 as a survivor (28/30 and 20/20, as run at
04a73b2). It is caught by
this run, which the draw does not include. The replay bench's new option changed no other run:
``signoff run --only lock,design,bench,mutants,coverage`` with the replay bench of 070994f passed for ``bega_bse`` (378 s)
and ``bega_bse_256x128`` (415 s), with the default draw at 29/30 and 19/20 (17/20 by the locked bench
alone) and coverage at 100% of lines and 99.4% of branches, as before.

Checks seen failing
-------------------

- ``make long-sim LONG_BEAT_LIMIT=4194304``: ``BENCH FAIL long_saturation: stimulus.hex plays more
  than 4194304 beats``, so the other runs keep the guard of 2^22 beats.
- ``LONG_BEAT_LIMIT=0``: ``beat_limit 0 is not in 1 to 2147483647``.
- ``LONG_CASE=no_such_case``: ``LONG FAIL: missing tests/cases/no_such_case/count.hex``.
- ``long-mutant`` with a diff that does not apply: ``does not apply``.
- ``long-mutant`` with a diff that changes only a comment: ``FAIL, the mutant passes long_saturation``.
  The first such run failed on report 1 instead, because it read ``expected.hex`` while that file was
  changed for the next check. So ``long-mutant`` now demands the mismatch at report 0, the long
  occasion's, and the comment-only run was repeated with the case unchanged.
- ``make model-test`` with one digit of the second report line changed: ``Model test: FAIL,
  tests/cases/long_saturation/expected.hex differs from what the generator writes``.

Not run
-------

The case runs on the RTL only. No netlist ran it, and neither CI nor the sign-off configurations run it.
