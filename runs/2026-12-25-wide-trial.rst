Release 1.4: trial placement and closure of the wide derivative
==============================================================

The wide level ``bega_bse_wide`` lays out ``bega_bse``'s netlist (``make design-inputs``: the design
files are equal) in the die of ``bega_bse`` turned. Five layouts were made, each with
``make final LEVEL=bega_bse_wide`` (about 3 minutes on 8 threads); runs 3 to 5 were built in scratch
folders (``BUILD_DIR=build/wide_b`` and so on) while a sign-off run read ``build/wide``. Figures marked
"flow" come from the layout stages, which load both corners in one session; "sign-off" figures come
from the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 16 44 34

   * - Run
     - Commit
     - Change
     - Result
   * - 1
     - before 72e6e50
     - First arrangement; the two macros of each filtered-power pair placed on their tracks nearest
       to touching (0.064 and 0.016 um apart)
     - 225 router markers, all metal spacing in the slivers between the paired macros'
       obstructions (M1 to M4); flow setup +8.2 ps
   * - 2
     - 72e6e50
     - The pairs 0.5 um apart (``power_pair_gap``)
     - 0 router markers; first sign-off: 28 passed, electrical failed on one pin (below), record
       not yet written; setup +27.6 ps, hold +9.8 ps at FF
   * - 3
     - before 0af124f
     - Each macro's input cone in a 10 um band along its pin edge (``macro_input_band``)
     - write registers beside their macros; 1,862 delay cells (run 2's DEF: 1,586 HB cells)
   * - 4
     - before 0af124f
     - Macro clocks aimed at their own launch registers, chains from a branch 1.5 to 3.5
       stages ahead
     - clock script fails: skew 90.0 ps at SS, 12 tree pins over the 68 ps slew
   * - 5
     - 0af124f
     - The same aim, chains from a branch 1 to 3 stages ahead (``macro_branch_window``)
     - clock script passes (skew 73.6 ps at SS); 1,447 delay cells; flow setup +23.4 ps

Trial placement of the first arrangement (run 2)
------------------------------------------------

Read on ``3_place.def`` before any routing: ``make congestion-map``, ``make trial-paths`` (wires
estimated from the placement, ideal clocks) and the unit picture
(``flow/scripts/floorplan_image.py --placed``). The same readings of ``bega_bse``'s released
placement stand beside them.

.. code-block:: text

   Router's table at placement (make congestion-map)  usage   max H / max V / total overflow
   bega_bse (released)                                11.98%  0 / 0 / 0
   bega_bse_wide, run 2                               11.78%  0 / 0 / 0
   bega_bse_wide, run 5                               12.17%  0 / 0 / 0

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Class (make trial-paths, 3_place)
     - ``bega_bse``: setup / hold / longest
     - wide run 2
     - wide run 5
   * - Valid fan-out (fixed path 1), 481 endpoints
     - +64.5 / +26.5 ps / 58.9 um
     - +112.6 / +28.2 ps / 55.6 um
     - +77.8 / +27.0 ps / 61.7 um
   * - Codebook read (fixed path 2), 512
     - +698.5 / +186.0 ps / 31.3 um
     - +694.7 / +186.0 ps / 45.9 um
     - +694.2 / +186.5 ps / 47.5 um
   * - Codebook write, word register to write registers, 512
     - +749.7 / +29.6 ps / 45.5 um
     - +763.3 / +32.7 ps / 47.9 um
     - +691.9 / +57.6 ps / 72.9 um
   * - Filter reads, four macros to the ranker, 1104
     - +105.2 / +23.7 ps / 81.8 um
     - +102.6 / +23.8 ps / 129.5 um
     - +84.2 / +24.2 ps / 116.1 um
   * - PRB power, correlator 1 to the accumulate unit, 32
     - +838.4 / +26.7 ps / 12.8 um
     - +818.2 / +23.4 ps / 25.7 um
     - +814.5 / +29.1 ps / 28.5 um
   * - PRB power, correlator 0, 67
     - +692.3 / +23.4 ps / 42.8 um
     - +697.1 / +23.3 ps / 26.6 um
     - +713.9 / +23.6 ps / 30.9 um

What the readings showed:

- No class is near failing, and the congestion is that of the released placement. The router's map
  (``doc/images/wide_trial_congestion.png``, run 5, drawn by ``make congestion-map``; red and
  orange cells are full or blocked, as over the macros and the M7 straps) is warmest in the band
  across the south between the codebook macros, where the two array columns and the codebook's read
  and write wiring meet, and along the foot of the north band under the filtered-power macros, and
  the router leaves no overflow anywhere. The unit picture of run 5 is
  ``doc/images/wide_trial_units.png`` (``flow/scripts/floorplan_image.py --placed`` on its
  ``3_place.def``).
- The placer did not follow the planned split of the center line. The ingest's centre stands at
  (134, 61) um, east of the middle, rather than between the columns, and both correlators stand in
  the west half beside the accumulate unit (correlator 1 at (61, 59) um), so the transfer that runs
  about 100 um is the beam sums of column 1 into its correlator, not the PRB power. No class of the
  plan measures that hop; it has one cycle and closed with the rest.
- The filter's longest read runs 129.5 um (power macro 3's read register to ``delta_previous``, hop 2,
  +72 ps); the ranker's own inputs come at most 28.5 um.
- The codebook write registers stood with the ingest, not beside their macros: their medians were
  39 um (macro 0) and 49 um (macro 1) from the macro's pin edge, against at most 1 um in
  ``bega_bse``, and filtered-power macro 3's update registers 38 um from its pins. The macro inputs
  then ran those wires from far registers. The first sign-off found the consequence: a delay cell
  (``hold3613``, HB1) 39 um from codebook macro 0's ``wd_in[68]`` with a 330.9 ps edge against the
  320 ps limit, in both modes at SS.

That last finding is the one that worked against the plan, which has every macro input launched from
a register beside its macro. Run 3 put each macro's input cone (the registers and gates that
``get_fanin`` finds from its input pins: 528 cells for each codebook macro, 162 for the 1R1W and 148
for each filtered-power macro) into a region 10 um deep along its pin edge. The registers then stood
beside the macros (the write registers' medians 6 and 7 um from the pin edge).

Hold at the macro inputs by term, at the clock tree (R7-9)
----------------------------------------------------------

``make hold-breakdown-cts`` reads ``4_cts_tree.def``, the tree as built before any repair, with wires
estimated from the placement, at FF. The worst input of each macro (ps):

.. code-block:: text

                                 run 2            run 3            run 5
   macro                     launch capt slack launch capt slack launch capt slack
   codebook 0 wd_in           138.4 155.7 -4.7  134.9 145.3 -17.3  139.3 126.6  +1.1 (wd_in[173])
   codebook 1 wd_in/addr_in   141.2 139.3 +16.7 137.2 153.3 -21.5  138.2 131.6  +1.1
   filtered power 0 wd_in     142.1 162.0 -8.4   --    --    --    145.6 165.3  -8.4
   filtered power 3 wd_in     134.4 168.9 -16.1  --    --    --    141.7 157.5  -1.4
   1R1W waddr_in/raddr_in     145.0 150.3 -1.6   --    --    --    137.5 149.3  -6.7

Every row has 50 ps of macro hold and 8 ps of uncertainty; clock-to-output is 30 to 57 ps and the
logic 14 to 41 ps. The term that decides is the capture clock against the launch clock. In run 3 the
codebook macros' clock pins arrived only 7 to 16 ps before their own launch registers at FF, though
the tree aims them 50 ps before the mean of all registers at SS: the macro chains landed 20 to 35 ps
after their aim (232.8 to 241.7 ps against 207.6 ps, estimated, at SS), because the macros in the
south corners are far from the branches that the chain may start from. Hold repair then padded
nearly every codebook input (532 of the 1,862 delay cells).

Run 4 aimed each macro 50 ps before the mean of its own launch registers (no earlier than the latest
register less the skew limit and 15 ps) and let a chain start from a branch 1.5 to 3.5 stages ahead.
The chains came in on time at the tree (199.5 to 215.2 ps), but after routing the earliest macro pin
was at 182.1 ps against registers up to 272.2 ps (90.0 ps of skew), and 12 clock pins, the chain
buffers' inputs on long wires from leaf-level branches, were over the 68 ps clock-path slew. Run 5
keeps the aim and starts the chains 1 to 3 stages ahead: the codebook macros arrive 19 to 37 ps before
their launch registers at FF, their inputs need 19 and 155 delay cells instead of 532, and the clock
script passes at every corner. The filtered-power macros 0 and 3, whose pins face the outer edges,
still arrive after their launch registers (no-derate difference -7.8 to +0.9 and -10.0 to -1.0 ps)
and are padded: 26 and 25 delay cells, 19 and 16 of them at ``wd_in``.

Run 5 (commit 0af124f)
----------------------

.. code-block:: text

   flow, 6_final               SS setup +23.4 ps, FF hold +0.3 ps, 0 router markers, 0 antenna nets
   clock script, SS            registers 234.2 to 261.4 ps, macros 187.7 to 224.9 ps, skew 73.6 ps
   clock script, FF            registers 132.3 to 155.0 ps, macros 110.2 to 133.3 ps, skew 44.8 ps
   slowest tree edge, SS       62.6 ps (limit 68)
   delay cells                 1,447: register inputs 734, scan hops 381, macro inputs 326, shared 6

Its sign-off figures are in ``runs/2026-12-25-wide-signoff.rst``.
