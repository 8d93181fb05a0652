Tests for the table gate
========================

The clock gates that release 1.2 put on the per-user table left two control mutants alive in the
sign-off's mutant check (``signoff run signoff/bega_bse.toml --only mutants -j 4``, the default
draw). Each changes one user's slot of one table block, and no case drives that user in the order
that shows it:

- Mutant 90 (``bse_ingest.sv``, ``g_table_block[3].pointer``) gives user 29 a pointer of group + 1
  at every one of its vectors, not only at the vector that opens the occasion. A configuration
  inside an open occasion is then lost when a later vector of the occasion commits, and the next
  occasion is measured on group + 1. The cases configure a new pointer inside an open occasion
  only for users 1 and 3, and ``sweeps`` restates the value that the entry already holds.
- Mutant 93 (``bse_ingest.sv``, ``g_table_block[7].has_sum``) lets the has-sum bit of user 63
  follow the PRB and occasion ends of every commit that opens block 7. It shows only when another
  user of block 7 ends a PRB or an occasion between two PRBs of user 63, so that the occasion sum
  restarts, or between two of its occasions, so that the first PRB adds to the old sum.

The new case ``table_blocks`` (``python3 model/generate_cases.py table_blocks``) writes the
codebook and one occasion of every user. Then, for each of the 64 users, it clears the history,
sends the first PRB of an occasion, configures a pointer other than the next group, sends a
one-vector occasion of another user of the same block, ends the occasion, sends a PRB end of the
other user and an occasion on the configured group. The generator runs two altered copies of the
reference model for every user, one whose pointer advances at every vector and one whose has-sum
bit follows the rest of the block, and stops unless each changes a report. The case has 5,056
beats, 544 vectors and 320 reports, and it runs in 0.11 s.

The testbench accepts only its eleven run names and stops with ``unknown run`` for any other. A
run ``+test=table_blocks`` added to ``design.json`` therefore failed the bench check:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 28 s
         fail run/test=table_blocks: BENCH FAIL table_blocks: unknown run

The first figures with the case came from a copy of the tree whose testbench took the name with
the settings of ``occasions``. The case now runs in a second testbench of the same top,
``tests/table_blocks_tb.sv`` (module ``bega_bse_table_tb``). Both sign-off configurations add it
as an extra bench with the one run ``+test=table_blocks``. It was written from the interface and
the case format, and it replays any case folder. It presents the beats with 5% input gaps, stalls
the reports now and then for up to 16 cycles, and holds ``rst_n`` low for 4 edges at each reset
mark. Every report must equal the next expected one of its segment. The bench stops with
``BENCH FAIL`` and an error on a mismatch, an extra or missing report, a report that changes
while it waits, its watchdog, and a missing or short case file. Run directly in the simulator,
it passed all twelve cases on the RTL at 1.0 ns, and ``table_blocks`` also at 0.909 ns.
The run of ``table_blocks`` takes 0.09 s.

The sign-off runs an extra bench in its coverage and mutant checks, not in its bench check. A
copy of the tree whose ``table_blocks`` expects group 28 in report 182 therefore passed the bench
check and failed the coverage check:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 54 s
         error run: run test=table_blocks of bega_bse_table_tb does not pass: BENCH FAIL
         table_blocks: report mismatch in segment 0, report 182 (cycle 3151, 2979 of 5056 beats
         taken, 182 of 320 reports checked)
     expected: user 29 group 28 ranks 20 21 59 58 power0 3130 power1[15:4] 119 (75c515efa0c3a077)
     observed: user 29 group 29 ranks 20 21 59 58 power0 3130 power1[15:4] 119 (75d515efa0c3a077)

In the sign-off (``signoff run signoff/bega_bse.toml --only design,bench,coverage,mutants -j 4``)
the new bench caught both mutants:

.. code-block:: text

   90  MISMATCH segment 0 report 182 (expected.hex line 183)
         expected: user 29 group 29 ranks 20 21 59 58 power0 3130 power1[15:4] 119
         observed: user 29 group 11 ranks 20 21 22 23 power0 3130 power1[15:4] 119
   93  MISMATCH segment 0 report 317 (expected.hex line 318)
         expected: user 63 group 15 ranks 30 31 0 1 power0 7237 power1[15:4] 110
         observed: user 63 group 15 ranks 30 31 0 1 power0 3574 power1[15:4] 21

An extra bench does not count at a release. A release run's coverage and mutants use the eleven
runs of the locked testbench alone. The sign-off gives them 96.7% of all modules (29 of 30) and
85.0% of control logic (17 of 20), above the bars of 85% and 70%, with mutants 90 and 93 alive.

``bse_ingest.sv`` also carries an assertion in each table block, ``g_hold[slot].closed_gate_holds``.
A reset of the block, a configuration of the slot's user or a vector commit of that user must
find the block's gate enable high. The table registers take the gated clock and hold by
construction whenever the enable is low, so a comparison of the registers with their value
before a closed edge cannot see an enable that misses a user. Such a comparison also failed on
the unchanged RTL in the simulator, at 558 ns of ``occasions``, one cycle after a configuration
of user 8 had opened the gate. The simulator took the enable and the registers at different
points of that gated edge, so the comparison was not kept. A copy of the RTL whose enable leaves
out the vector commits of user 29 fails ``back_to_back``, ``sweeps`` and ``ties``:

.. code-block:: text

   [825000] %Error: bse_ingest.sv:256: Assertion failed in
     bega_bse_tb.dut.u_ingest.g_table_block[3].g_hold[5].closed_gate_holds:
     table block 3 is closed for a commit to user 29

The four-state reset simulation stops on the same copy with the same message and passes on the
RTL. Synthesis ignores the assertion: ``make synth`` gives the netlist of release 1.2 again
(sha256 a7746721ca07ffce), and the equivalence checker's reference is unchanged.

==================================  =============  =============  ==============  ===========
Run                                 All modules    Control logic  Lines           Branches
==================================  =============  =============  ==============  ===========
Release 1.2 sign-off                29 of 30       17 of 20       746 of 746      178 of 179
With the assertion, eleven runs     29 of 30       17 of 20       745 of 745      176 of 177
Copy with ``table_blocks`` added    29 of 30       19 of 20       745 of 745      176 of 177
With the extra bench                29 of 30       19 of 20       745 of 745      176 of 177
==================================  =============  =============  ==============  ===========

With the assertion compiled in, the simulator no longer counts the line that selects the read
user and its two branches, which were covered before. The survivors 8 and 95 are those of
``runs/2026-12-24-mutants.rst``.

The 1.1 GHz level passes its eleven bench runs at 0.909 ns (``signoff run
signoff/bega_bse_fast.toml --only design,bench -j 4``), and its coverage check ran the extra bench
at 0.909 ns with ``BENCH PASS``. Its mutant check, the gate-level, equivalence and layout checks
were not run again.
