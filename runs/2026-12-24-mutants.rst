Mutants and their survivors
===========================

The sign-off's mutant check (``signoff run signoff/bega_bse.toml --only mutants -j 8``, the
default draw) first caught 24 of 30 mutants over all modules and 18 of 20 in control logic. Each
first-run survivor changed one user's copy of the per-user table (a measured bit, the reset value
of a filter shift, the has-sum update on a configuration) or a tie-break bit of the ranker, and the
cases had exercised only a few users and few ties. Two cases were added: ``sweeps`` runs all 64
users from their reset defaults and after a clear, with the measured beams ranking first so that
their filtered powers show in the reports, and ``ties`` puts equal powers across every word, macro
and merge of the ranker. ``reset_beats`` gained resets at every distance behind an occasion end.

==========  ==============  ==============
Run         All modules     Control logic
==========  ==============  ==============
First       24 of 30        18 of 20
Now         29 of 30        19 of 20
==========  ==============  ==============

Two survivors are left, and no input can show either at an output:

- ``u_codebook.read_request[0]`` stuck at 1 (``bse_codebook.sv``, the macro's access request):
  macro 0 then reads in every idle cycle and its weight register reloads, but the address is the
  one that the beat three cycles earlier set, which is the same beat's, and no write can land
  inside a vector. Every beat that reaches the array therefore sees the word of its own group and
  half.
- ``g_column[1].u_correlator.partial_load`` stuck at 1 (``bse_correlator.sv``): the partial sum is
  read only in cycles 3, 5 and 8 of a vector's slot. The extra loads in cycles 3 and 5 come after
  the normal ones and are overwritten before the next read, and the one in cycle 7 stores the
  square of the I part again, because the product register still holds it. The power of cycle 8
  is unchanged, and vectors are at least 8 cycles apart.

Both were also built into a patched copy of the RTL, and no bench run caught either, as the
reasoning says. The draw was not changed.
