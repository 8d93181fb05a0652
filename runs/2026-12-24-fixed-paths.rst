Fixed paths on the final layout
===============================

The specification holds two paths to one cycle with no multicycle exception (Timing plan, Fixed
paths). The valid group runs from the S1 valid of the ingest (``u_ingest.beat_valid``) and its
pipelined copies to every clock-gate enable and register input that they drive in the array
columns and the correlators. The codebook group runs from the address registers beside each
codebook macro to its address pins, and from the macro's read data to the weight registers at the
column edge. ``flow/scripts/fixed_paths.tcl`` times both groups in OpenROAD on the final layout,
with the sign-off's parasitics, at the slow corner in the func mode, with the SDC's derates and
uncertainty.

The script finds its registers by the RTL names and follows them with fan-out queries of the
timer. Each copy must be fed by another valid register, and every clock gate of the array columns
and correlators must be reached. It then times each endpoint from the group's start points. It
fails on a missed setup, an empty group or a pattern that matches no register, an endpoint with
no timed path, a path not timed over one cycle or under a path delay, a pin of a group held
constant, and any exception command of the func or the shift SDC that names a start point, a pin
on the paths or an endpoint of either group. Each SDC is run for this audit in a child interpreter
that answers the queries from the design and records the exception commands, so the shift mode's
constraints are read without replacing the func mode's.

Run
---

The check ran as ``make fixed-paths``, the last part of ``make signoff`` with ``--record`` at commit
70f8b77, on ``build/layout/6_final.def`` with that sign-off run's ``parasitics/SS.spef``, in the
stock ``openroad`` binary. It passed in 1 minute 41 seconds, and the release run at 8df093f gave the same lines. The worst setup slack of the whole
design in the same session is +25.7 ps, the figure of the sign-off's func-mode slow-corner setup
report.

================================================  =========================================
Figure                                            Value
================================================  =========================================
Valid group, start points                         46 registers: the ingest's S1 valid, 3 in
                                                  the codebook, 5 in each column, 16 in each
                                                  correlator
Valid group, endpoints                            481: 46 clock-gate enables, 435 register
                                                  inputs
Clock gates of the columns and correlators        46 of 46 reached
Valid group, worst slack, clock-gate enables      +551.1 ps
Valid group, worst slack, register inputs         +56.7 ps
Largest fan-out of a copy                         14 loads on its net
                                                  (``g_column[1].u_array_column.sum_valid_copy``)
Most endpoints reached by a copy                  188 (``g_column[0].u_correlator.step_copy[3]``)
Codebook group, start points                      12 address registers, 2 macros
                                                  (``fakeram7_64x256``)
Codebook group, endpoints                         524: 12 address pins, 512 weight register
                                                  inputs
Codebook group, worst slack, address to macro     +551.6 ps (estimate)
Codebook group, worst slack, read data to weight  +675.7 ps (estimate)
Exception commands on either group                none (func SDC 13 watched commands, shift
                                                  SDC 5)
================================================  =========================================

The codebook figures rest on the macros' typical-only view, derated by 10% in the SDC, and are
estimates. The derated clock to output of the macro is 239.8 ps, the figure that the
specification derives from 218 ps, and the read data then crosses 4.7 ps of wire to the weight
register. The register inputs are the data inputs of the next valid copies and of the correlator
registers that the copies select or enable. The worst of them runs from ``step_copy[6]`` of
column 1 through the coherent-sum adder to ``coherent_im[24]``. The loads count the pins on the
copy's own net after the layout's buffering, and the endpoints count every enable and register
input that the copy reaches through that buffering and its logic. The address path to the macro
holds a delay cell (``hold4181``, 167 ps) for the macro's input hold.

.. code-block:: text

   Fixed paths: valid group, 481 endpoints in the array columns and correlators: 46 clock-gate enables, 435 register inputs
   Fixed paths: valid group, largest fan-out 14 loads on the net of g_column[1].u_array_column.sum_valid_copy$_DFF_P_
   Fixed paths: valid group, 46 of 46 clock gates of the array columns and correlators reached
   Fixed paths: valid group, clock-gate enables, worst slack 551.1 ps, required 1104.4 ps, arrival 553.3 ps
   Fixed paths: valid group, register inputs, worst slack 56.7 ps, required 1178.3 ps, arrival 1121.6 ps
   Fixed paths:   startpoint g_column[1].u_correlator.step_copy[6]$_DFF_P_/QN
   Fixed paths:   endpoint g_column[1].u_correlator.coherent_im[24]$_DFF_P_/D
   Fixed paths: codebook group, address to macro, worst slack 551.6 ps, required 1157.2 ps, arrival 605.5 ps
   Fixed paths: codebook group, read data to weight registers, worst slack 675.7 ps, required 1180.6 ps, arrival 504.9 ps
   Fixed paths: func SDC, 13 watched commands (set_case_analysis 1, set_input_delay 6, set_output_delay 6), checked against both groups
   Fixed paths: shift SDC, 5 watched commands (set_case_analysis 1, set_input_delay 2, set_output_delay 2), checked against both groups
   Fixed paths: PASS

The full worst paths and an endpoint listing of each group are in ``fixed_paths_valid.rpt`` and
``fixed_paths_codebook.rpt`` of ``build/checks/fixed_paths``.

The check on bad inputs
-----------------------

These runs were made on the layout of commit f09602a with the parasitics of its sign-off run. Each
is the passing command with one input changed, and each exited 1. A copy of the
func SDC with one added line relaxes the sum gates of both columns to two cycles:

.. code-block:: text

   set_multicycle_path -setup 2 -to [get_pins g_column*.u_array_column.u_sum_gate.u_cell/ENA]

   $ ... FIXED_SDC_FUNC=build/checks/bad/mcp.func.sdc FIXED_RESULTS=build/checks/bad/mcp openroad ... flow/scripts/fixed_paths.tcl
   Fixed paths: FAIL, valid group, clock-gate enables, 2 paths are not timed over one clock cycle;
   set_multicycle_path at mcp.func.sdc:57 (func SDC) touches the valid group at
   g_column[0].u_array_column.u_sum_gate.u_cell/ENA

A copy of the func SDC with a period of 800 ps in place of 1000 ps:

.. code-block:: text

   $ ... FIXED_SDC_FUNC=build/checks/bad/period.func.sdc FIXED_RESULTS=build/checks/bad/period openroad ... flow/scripts/fixed_paths.tcl
   Fixed paths: valid group, worst slack -112.8 ps over 481 endpoints
   Fixed paths: codebook group, worst slack 380.9 ps over 524 endpoints
   Fixed paths: FAIL, valid group, register inputs, worst slack -112.8 ps, 149 endpoints miss setup

A copy of the script in a scratch folder that looks for the address registers under a wrong name
(``u_codebook.g_macro*.address_reg*``) leaves the codebook group empty:

.. code-block:: text

   $ ... FIXED_SDC_FUNC=flow/constraints/bega_bse.func.sdc FIXED_RESULTS=build/checks/bad/pattern openroad ... build/checks/bad/fixed_paths_pattern.tcl
   Fixed paths: FAIL, no register matches u_codebook.g_macro*.address_reg*; codebook group, no address
   register reaches u_codebook.g_macro[0].u_sram.u_macro; codebook group, no address register reaches
   u_codebook.g_macro[1].u_sram.u_macro; codebook group, 512 weight registers are not loaded from the
   macro read data; codebook group has no start points; codebook group has no endpoints

A copy of the func SDC with a false path named by string patterns, a disabled arc on a library cell
and a case value on a scan-enable pin shows the audit on each kind of object:

.. code-block:: text

   set_false_path -through u_codebook.array_valid*/QN -to u_reference_table*
   set_disable_timing -from A -to Y [get_lib_cells */HB2xp67_ASAP7_75t_R]
   set_case_analysis 0 [get_pins u_codebook.g_macro*.address*/SE]

   $ ... FIXED_SDC_FUNC=build/checks/bad/audit.func.sdc FIXED_RESULTS=build/checks/bad/audit openroad ... flow/scripts/fixed_paths.tcl
   Fixed paths: FAIL, codebook group, address to macro, 1 of 12 endpoints have no timed path (first
   u_codebook.g_macro[0].u_sram.u_macro/addr_in[1]); set_false_path at audit.func.sdc:57 (func SDC)
   touches the valid group at u_codebook.array_valid$_DFF_P_/QN; set_disable_timing at audit.func.sdc:58
   (func SDC) touches the codebook group at HB2xp67_ASAP7_75t_R; set_case_analysis at audit.func.sdc:59
   (func SDC) touches the codebook group at u_codebook.g_macro[0].address[0]$_DFF_P_/SE

Not checked
-----------

- Only setup is timed, at the slow corner in the func mode. Hold and the fast corner are left to
  the sign-off's own timing.
- The script reads the kit's Liberty files as ``flow/setup.tcl`` does. The sign-off times with a
  copy of the sequential libraries in which the clock gates' clock-to-output arc has no ``when``
  condition. The whole-design worst slack agrees with the sign-off's, but the group figures were
  not compared with the sign-off's own session.
- The fan-out of about 32 loads per copy in the specification is reported, not enforced.
- Endpoints of the valid chain outside the array columns and correlators (the codebook's stage and
  address gates, the reference table) are not part of the valid group. The codebook group covers
  the address pins and not the chip and write enables of the macros.
- The layout and the parasitics were taken as given, and the script does not check that the SPEF
  was extracted from this DEF beyond failing on any warning while reading it.
