Release 1.2: recovery runs and the release candidate
====================================================

The runs below started from the first 1.2 layout (``runs/2026-12-24-baseline-1.2.rst``) and were
judged at the final layout of the flow. Each ran from a snapshot of the working tree in a folder of
its own, with 4 layout threads; the candidate then ran in ``build/`` with the default 8 threads and
gave the same final DEF byte for byte as its 4-thread snapshot. The last section holds the sign-off
run of the candidate at commit d14e1b0 (``signoff run signoff/bega_bse.toml -j 8 --record``, 24 min):
SIGNOFF PASS, 29 passed.

Runs that decided something
---------------------------

Delay cells and cell area are those of the final layout (``make delay-cells``, cell report); setup
and hold are the flow's own final timing (slow and fast corner). The per-user table gating is in
from run 3 on.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 10 34

   * - Run
     - Change
     - Delay cells
     - Cell area
     - Outcome
   * - base
     - First 1.2 layout, 1.0 flow
     - 4,724
     - 8,121.6
     - sign-off: setup +37.1 ps, hold +8.8 ps
   * - 1
     - Margin 3 ps, HB4 RVT as the only delay cell
     - 847
     - 8,123.6
     - Rejected: the repair padded with 2,760 BUFx2 instead, so the padding area stayed; from here on
       plain buffers are barred while hold is repaired, so every padding cell counts
   * - 3
     - Margin 6 ps (per-endpoint comparison with the sign-off), HB1 to HB4 RVT, chains ordered by
       clock leaf (4,567 hops between leaves fell to about 1,000), macro clock 50 ps early, table gated
     - 2,149
     - 7,958.4
     - Setup +22.2 ps; the route stage padded again many ends that the tree stage had padded
   * - 4
     - As 3, no hold repair at the tree stage, 48 scan-enable pins per buffer (24 before)
     - 2,029
     - 7,917.1
     - Hold repaired once, on the global routes
   * - 5
     - As 4 with the tree-stage hold repair
     - 2,132
     - 7,928
     - Confirms 4
   * - 6
     - As 4 with the tree builder's skew bound at 30 ps (50)
     - 2,029
     - 7,917.1
     - The same layout byte for byte: the bound does not bind here
   * - 7
     - As 4 with a margin of 5 ps
     - 1,979
     - 7,914
     - Not taken: the comparison with the sign-off allows no less than 5.7 ps
   * - 10, 11
     - 96 scan-enable pins per buffer; threshold recovery after routing (9,626 cells to RVT)
     - 1,927
     - 7,897.4
     - The sign-off failed electrical: 454 ps of slew at scan-enable pins against 320 ps (100 to 124 fF
       on a BUFx4); back to 48 pins
   * - 13
     - BUFx8 allowed in the clock tree beside BUFx12
     - 1,987
     - 7,895
     - 612 tree buffers instead of 550, no area gained; not taken
   * - 16, 17
     - 48 pins on BUFx4; 96 pins on BUFx8
     - 2,029; 2,078
     - 7,917; 7,934
     - Both miss both targets
   * - 18
     - As 16, with the threshold recovery also after the tree stage's setup repair, before any hold
       repair (5,666 cells to RVT there, 1,467 more after routing)
     - **1,613**
     - **7,886.9**
     - The candidate: RVT's slower clock-to-output and gates gave short paths the hold that delay
       cells padded before
   * - 19
     - As 18 with the macro clock 60 ps early
     - 1,460
     - 7,907
     - Fewer delay cells, but 20 um2 more elsewhere; not taken

The layout tool's own power-recovery repair (``repair_timing -recover_power``) was tried at the tree
stage and after routing (runs 8 and 9): it changed no cell at the tree stage and, after routing, it
removed the wires of 7 nets, which then overflowed in the ECO's global route. The threshold recovery
is therefore the flow's own procedure (``recover_thresholds`` in ``flow/setup.tcl``). Its first
version moved 11,039 cells with 200 ps of slack in one batch and left -96.9 ps; an RVT cell is 30 to
45% slower at the slow corner, so it now moves in rounds only cells whose worst path keeps its
margin even if every cell on it moves (350 ps), then in batches that are taken back if setup falls
under 5 ps.

Area
----

Of the 234.7 um2 cut from the first 1.2 layout (8,121.6 to 7,886.9 um2): delay cells 195.4 um2
(295.5 to 100.1), repair and scan-enable buffers about 50 um2, and the rest in sizing; the table's
clock gates and enables add about 17 um2 of logic in synthesis (6,605.9 to 6,625.3 um2 with the
eight gates). The margin to the 7,900 um2 target is 13.1 um2, and runs with the same settings but
another placement (16, 17, 19) came out 7 to 34 um2 over it, so the area target holds for this
layout and is sensitive to placement.

The release candidate
---------------------

The candidate is run 18 built in ``build/``. Its sign-off run (at d14e1b0, with the views of the
candidate in ``views/``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_vector=8 synth_cells=43588 die_area_um2=26764 core_area_um2=25351
     cell_area_um2=7886.9 wire_length_um=3.0681e+05 power_mw=39.194 period_ns=1 setup_slack_ns=0.019453
     hold_slack_ns=0.008618 timed_endpoints=61850 exceptions=1 excepted_endpoints=0 cell_power_mw=10.854
   SIGNOFF PASS bega_bse: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own scripts on the candidate: scan shift (16 chains of 741 or 742 flops in the order
of ``4_cts.chains``, 12,132 bits compared), four-state reset on the RTL, the synthesized and the
routed netlist, cell report (SLVT 5.9%), clock report (every mode and corner), fixed paths (valid
copies +42.6 ps over 481 endpoints, codebook read +535.9 ps over 524), ``make delay-cells`` (1,613,
at most 2,000) and ``make cell-power`` (10.854 mW, at most 12.97 mW): all PASS.

Before and after
----------------

Corners are SS for setup and FF for hold unless named; sign-off figures unless the row says
otherwise. Release 1.1 figures are from its ECO run (``runs/2026-12-24-eco.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1
     - First 1.2 layout
     - Release 1.2 candidate
   * - Placed cells
     - 51,811
     - 51,381
     - 47,877
   * - Delay cells (cell report's count of HB1 to HB4)
     - 5,063 (1.0)
     - 4,724
     - 1,613
   * - Cell area
     - 8,153.4 um2
     - 8,121.6 um2
     - 7,886.9 um2
   * - Cells' power (workload, TT)
     - 16.9 mW (1.0)
     - 16.959 mW
     - 10.854 mW
   * - of which clock tree / registers / combinational / delay cells
     - 3.73 / 8.53 / 4.43 / 0.18 (1.0)
     - 3.828 / 8.504 / 4.473 / 0.154
     - 2.232 / 4.087 / 4.440 / 0.096
   * - of which internal / switching / leakage
     - 11.0 / 5.81 / 0.063 (1.0)
     - 11.072 / 5.821 / 0.065
     - 6.136 / 4.671 / 0.047
   * - Macros' power (estimate)
     - 28.3 mW
     - 28.35 mW
     - 28.34 mW
   * - Setup, func, SS
     - +25.7 ps
     - +37.1 ps
     - +19.5 ps, ``u_ranker.final_merge_list[2]`` to ``u_ranker.final_list[1]``
   * - Hold, func and shift, FF
     - +8.6 ps
     - +8.8 ps
     - +8.6 ps, ``g_column[1]...sum_im[6]`` to ``accumulator_im[20]`` (SI)
   * - Hold, func and shift, SS
     - not quoted
     - +26.0 ps
     - +27.6 ps
   * - Setup, shift, SS (``scan_en`` to a clock-gate SE)
     - +7,486 ps
     - +7,509 ps
     - +7,462 ps
   * - Port budgets, worst (``rst_n`` to ``s_axis_tready``), setup SS / hold FF
     - +56.8 / +22.0 ps
     - +60.4 / +20.8 ps
     - +59.7 / +20.8 ps
   * - Clock latency and skew (sign-off, SS)
     - 241 ps, 32 ps (1.0)
     - 260.9 ps, 28.8 ps
     - 254.9 ps, 31.3 ps
   * - Clock script, SS: registers / macro pins / skew
     - 241.1 to 276.4 / 250.5 to 272.9 / 35.3 ps (1.0)
     - not kept
     - 254.8 to 286.4 / 224.7 to 249.0 / 61.6 ps
   * - Clock script, FF: registers / macro pins / skew
     - 144.0 to 164.6 / 149.7 to 163.6 / 20.7 ps (1.0)
     - not kept
     - 149.4 to 170.3 / 136.4 to 149.4 / 33.9 ps
   * - Register clock-pin slew (TT)
     - 39.8 ps (1.0)
     - 38.9 ps
     - 38.4 ps
   * - Threshold flavours: LVT / RVT / SLVT
     - about 31 / 63 / 6% (1.0: SLVT 5.8%)
     - 31.2 / 62.6 / 6.2% (flow)
     - 20.5 / 73.6 / 5.9%
   * - Static IR drop, VDD / VSS
     - 1.28 / 1.07%
     - 1.22 / 1.11%
     - 1.10 / 1.01%
   * - Utilization
     - 57.0%
     - 56.8%
     - 55.9%

"Not kept": the first 1.2 layout's clock-script logs were overwritten by later runs in the same
folder before they were copied; its sign-off figures stand in.

Hold at the macro inputs, before and after
------------------------------------------

``make hold-breakdown`` on the candidate with its sign-off parasitics (compare the table in
``runs/2026-12-24-baseline-1.2.rst``):

.. code-block:: text

   Macro, pin                     Launch Capture  CRPR   C2Q Logic Padding Cells Wire Hold Uncert Slack
   occasion sums, wdata_in[60]     140.7   142.1   5.1  31.7  10.5    30.9     1  1.0 50.0    8.0  19.7
   codebook 0, wd_in[47]           139.7   138.8   5.1  42.7  23.3     0.0     0 23.8 50.0    8.0  38.0
   codebook 1, wd_in[242]          142.2   143.2   5.1  42.8  22.6     0.0     0  4.4 50.0    8.0  15.9
   power bank 0, wd_in[56]         139.8   151.8  14.0  46.2  14.1     0.0     0 10.4 50.0    8.0  14.7
   power bank 1, wd_in[17]         141.5   148.1   5.1  33.0  12.8    34.1     1  3.4 50.0    8.0  23.8
   power bank 2, addr_in[1]        144.8   141.9  13.3  38.4  18.7     0.0     0  0.7 50.0    8.0  16.0
   power bank 3, wd_in[18]         137.0   144.5   8.5  39.9  29.7     0.0     0  4.3 50.0    8.0  16.8

   All macros: 904 timed inputs, worst slack 14.7 ps, mean slack 46.6 ps, mean padding 18.1 ps
   (44.4 before), 505 distinct padding cells (886 before).

Without OCV the macro clock pins now arrive 4 to 29 ps before the registers that feed them at the
fast corner (0 to 17 ps after them before), which is the gain of aiming the macros 50 ps early at
the slow corner (R4-1: about 0.6 of the slow-corner figure). Most launch registers are now RVT, whose
clock-to-output at the fast corner is about 40 ps against about 30 ps. The common-path credit did not
grow (5 to 14 ps): the macros' chains still branch near the root, and no change to the branch point
was made.

Flow against sign-off on the candidate
--------------------------------------

The per-endpoint comparison of the baseline was repeated on the candidate (func, FF and SS, every
endpoint under 30 ps at sign-off): the flow's final hold slack is at most 4.97 ps more optimistic
than the sign-off's (register inputs; scan hops 3.59 ps, macro inputs 3.89 ps), within the 6 ps
margin. The worst sign-off hold is +8.6 ps.

Review finding R4-5
-------------------

A ``git grep`` of the project outside ``tools/`` for the names of the team's four tools and for the
prefixes and texts of their messages and commands that ``tools/README.rst`` quotes finds no line in
the commit that lands this record. A draft of the baseline record named the layout tool once; it was
corrected before it landed.
