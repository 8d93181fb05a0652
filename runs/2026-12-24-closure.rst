Closure under the frozen outline
================================

The layout of commit f09602a passed the sign-off, but its constraints set no clock transition
target and its layout scripts called options that only the layout tool has. This record covers
the clock-path limit, the move of the tool's own options behind ``tools/``, the layout that
``make final`` now builds, and the worst paths of that layout. The whole ``make signoff`` run on it
is recorded in ``runs/2026-12-24-release.rst``.

Clock transition limit
----------------------

The sign-off holds register clock pins to 60 ps at the typical corner. The clock script was run
on the routed tree of f09602a at the slow and typical corners, and the ratio of the two slews was
taken at each of its 13,344 pins. It lies between 1.14 and 1.51, with a median of 1.38. The ratio
is lowest where a long wire sets the edge (``clkbuf_1_0__f_clk/A``, 39.2 ps against 34.4 ps),
because wire delay does not change with the corner. *Bega-BSE specification*, section Clock
transition, takes that lowest ratio, 60 ps x 1.14 = 68 ps, and both SDCs now set
``set_max_transition -clock_path 68``.

The clock script now reads the limit from the mode's SDC, fails where the SDC sets none or sets
it in a form that the script does not read, and fails where any pin of the tree is over it. It
runs in both modes at the slow, typical and fast corners. On the layout of f09602a it failed at
the slow corner:

.. code-block:: text

   Clock: 13344 pins on the tree, slowest edges:
   Clock:   68.3 ps at clkbuf_leaf_66_clk/A
   Clock:   68.0 ps at clkbuf_leaf_65_clk/A
   Clock: FAIL, 1 tree pins over the clock-path slew limit of 68 ps

The tree builder takes the SDC's clock-path limit as its aim, and it aimed the leaves at 52.4 ps
at the register clock pins. No other setting changed. Synthesis reads the func SDC too, and its
netlist stayed the same file (sha256 ``cfd99aaa``).

========================================  ===================  ===================
Figure (own clock script, routed layout)  f09602a              this layout
========================================  ===================  ===================
Slowest edge on the tree, SS              68.3 ps              54.9 ps
Slowest edge on the tree, TT              55.7 ps              40.7 ps
Slowest edge on the tree, FF              50.9 ps              33.9 ps
Pins on the tree                          13,344               13,296
Insertion, SS (registers and macros)      280.4 ps             276.4 ps
Skew, SS                                  39.3 ps              35.3 ps
Placed cells                              51,652               51,810
========================================  ===================  ===================

The slowest edges moved from the inputs of leaf buffers at the end of long wires to the clock
pins of one register bank of the filter, at 54.9 ps. The slow corner's setup slack fell from
+31.1 ps to +25.7 ps in the sign-off's timing, and hold at the fast corner stayed at +8.6 ps.

Layout tool options
-------------------

Every command and option of ``flow/``, the clock script and the views was read against stock
OpenROAD's own help and run in stock OpenROAD on a small design with six flops and one macro.
Ten were not OpenROAD's. Those that have a stock form now use it: ``initialize_floorplan`` with
die and core areas in place of row and site counts, ``-scenes`` for the path and latency reports,
``write_timing_model -scene``, ``report_cell_usage -file`` and the pin's ``liberty_port`` method.
The rest come from ``tools/layout_hooks.tcl``, which ``tools/layout.mk`` and ``tools/views.mk``
hand to each session and which ``flow/setup.tcl`` sources after giving each step a stock
default: the placer's seed, the tree's skew bound, the extraction model for timing, the ECO's
repair of missed hold ends only, marker mending, the wiring check, one library message that the
constraint check passes over, and the first line that the tool writes into a view.
``tools/README.rst`` lists them. The stock defaults were not run on this block: without the
wiring check, the routing stage stops there.

``make final`` in a folder of its own with the hooks gave the same floorplan, placement, tree,
routing, netlist and SPEF as the run before the change (equal checksums with dates taken out),
so the flow repeats exactly from the floorplan on. The report of ``check_setup``, which was
never written, is now written by the constraint check.

Layout
------

``make final`` at commit 74f174a ran from synthesis to GDS in 3 minutes 10 seconds on 8 threads, and
gave the layout that later commits rebuild unchanged.

=============================  ==============  ==============  ===========
Stage (router's extraction)    Setup, SS       Hold, FF        Cells
=============================  ==============  ==============  ===========
Placement, ideal clocks        +38.3 ps        --              46,017
Tree, after repair             +14.1 ps        -0.8 ps         50,335
Routing, after repair          +20.9 ps        +1.6 ps         51,810
ECO (nothing to repair)        +20.9 ps        +1.6 ps         51,810
Final                          +20.9 ps        +1.6 ps         51,810
=============================  ==============  ==============  ===========

Global routing had no overflow, and the router's checker, the antenna check and the wiring check
found nothing. The router's hold figure at FF is 7 ps under the sign-off's, which reads its own
extraction. ``signoff run --only slack,electrical,clocks,goals`` on this layout (9 minutes 16
seconds, ``-j 6``) passed slack, electrical and clocks. Goals could not be judged in that run,
because their figures come from checks that it left out.

Worst paths
-----------

The paths below come from the sign-off's own timing of this layout, in the ``make signoff`` run
with ``--record`` at commit 70f8b77 (``build/signoff/bega_bse/timing``, the files ``setup.rpt`` and
``hold.rpt`` of each mode and corner). Slacks are after 5% OCV and the 30 ps setup or 8 ps hold
uncertainty.

.. code-block:: text

   func SS setup
   +25.7 ps  g_column[1].u_array_column.first_s6_copy     -> g_column[1].u_array_column.accumulator_re[23]
   +26.9 ps  g_column[1].u_array_column.first_s6_copy     -> g_column[1].u_array_column.accumulator_re[22]
   +34.1 ps  g_column[0].u_correlator.high_rows[0]        -> g_column[0].u_correlator.product_high[22]
   +39.7 ps  m_axis_tready (input, 500 ps external delay) -> u_report.count[4]
   +41.7 ps  g_column[1].u_array_column.g_lane[2].select_s4_copy[0]
                                                          -> g_column[1].u_array_column.g_lane[2].product_qq[16]

   func FF hold (shift FF gives the same three)
    +8.6 ps  u_ingest.g_beat_bank[1].bits[30]  -> u_codebook.g_stage_bank[1].bits_s3[10] (SI)
    +9.2 ps  u_ingest.g_beat_bank[1].bits[28]  -> u_codebook.g_stage_bank[1].bits_s2[16] (SI)
    +9.2 ps  g_column[1].u_correlator.coherent_im[8] -> g_column[1].u_correlator.partial[9]

The two worst setup paths are the lane-sum accumulator of column 1. The first flag of the stage
(``first_s6_copy``) chooses between loading the lane sum and adding it to the running sum, and
the path then ripples through the full adders of the 24-bit carry chain. The carry chain limits
it, and the next thing to try would be a faster adder form for that chain in synthesis, or SLVT
on its full adders, which are mostly LVT now. The third is the sum of the correlator's two high
partial-product rows (``product_high <= high_rows[0] + high_rows[1]``), again a 24-bit ripple
chain of full adders, with the same remedy. The fourth is a port path: ``m_axis_tready`` arrives
500 ps after the clock, as its budget allows, and the report FIFO's count takes it as the
decrement of a five-bit add. The budget limits it, and computing both outcomes of the count ahead
of the ready would take the adder off the port path. The fifth is a lane product of the array,
from the replicated select copy through the operand mux into the multiplier's adder tree. The
select copy drives few loads, so the multiplier itself limits it.

The worst hold paths in both modes are scan hops at the fast corner: the inverted output of one
flop drives the scan input of the next in the chain with no cell between them, and both flops
hang on the same leaf buffer behind their clock gates. The 8 ps hold uncertainty and the
library's hold time limit them. The third is a data path of the correlator between neighbouring
registers. Hold repair in the tree and routing stages keeps a margin that leaves these at
+8.6 ps; a larger margin for the scan hops alone would be tried next, at the cost of a delay cell
on each hop that comes near it.

Not checked
-----------

The stock defaults of the hooks ran only on the small design. The clock limit is derived from
the ratio on the tree of f09602a, and the ratio on the new tree was not taken again.
