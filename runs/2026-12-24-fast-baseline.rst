Release 1.3 baseline: the 1.1 GHz grade through the released flow
==================================================================

The baseline of ``bega_bse_fast`` builds the RTL of release 1.2 with the scripts and settings of
``bega_bse``, commit ba95a64, and changes only the constraints: the func SDC
``flow/constraints/bega_bse_fast.func.sdc`` has a period of 909 ps and 455 ps on the reset and scan
ports. It is synthesized for 909 ps, placed on the released floorplan (the same outline, macros and
pins) and taken through the clock tree. The classes below come from ``make endpoint-classes
LEVEL=bega_bse_fast`` (``flow/scripts/endpoint_classes.tcl``), which reads a stage's DEF in a session
with one corner loaded, as the sign-off does, and sorts each endpoint's worst path by unit and cause. It failed, as it should, on a missing DEF
and on ``CLASS_CHECK=bogus``.

A path's cause is the first that fits: port budget (it starts or ends at a port), macro (it starts or
ends at a macro pin), fan-out (a net on it drives 16 pins or more), wire (wires take at least a quarter
of its delay), and otherwise logic depth. For hold, the classes are port inputs, macro inputs, scan
hops (the SI pin of a scan flop) and register inputs.

Synthesis and placement
-----------------------

Synthesis at 909 ps gave 43,945 cells and 6,667.2 um2 (43,588 and 6,625.3 um2 at 1.0 GHz), with the
worst setup slack at -58.1 ps with ideal clocks, in the array columns. After placement and its
repair the slow corner read -1.7 ps with ideal clocks, on 45,995 placed cells.

Clock tree, before setup repair
-------------------------------

A copy of ``flow/cts.tcl`` that stops ahead of ``repair_timing`` wrote the tree as built (not
committed, run in ``build/fast/exp_tree``). 46 endpoints fail at the slow corner:

.. code-block:: text

   unit           cause     count  worst_ps  stages  fanout  endpoint
   array_column   fanout       33     -62.1      24      16  g_column[0].u_array_column.g_lane[2].product_qi[16]
   array_column   depth         9     -24.7      23      15  g_column[1].u_array_column.g_lane[1].product_iq[16]
   correlator     depth         1      -7.1      29       3  g_column[1].u_correlator.product_low[23]
   accumulate     depth         1      -7.0      29       7  u_accumulate.write_data[57]
   top            port          1      -1.9       3       2  s_axis_tready (from rst_n)
   report         port          1      -0.5      10       5  u_report.count[4] (from m_axis_tready)

The worst class is the complex multiply of the array column. Its paths start at one
``select_s4_copy`` flop, which drives 16 to 19 pins of the partial-product selection, and run through
24 cells to the upper product bits. The cause is logic depth with a fan-out stage at its head. The
three classes that the architecture document's section Release 1.3 expected from the 1.2 layout do
not fail here:

- The ranker's final merge is not within 100 ps. The worst ranker endpoint has +98.1 ps.
- No valid copy of the ingest is within 100 ps. The worst ingest endpoint has +28.5 ps.
- ``m_axis_tready`` into the report counter has -0.5 ps. Its path takes 333 ps of the 379 ps.

Those figures came from layouts that had moved about 7,000 cells to RVT. Here the netlist is
synthesized for 909 ps and the repair runs before the threshold recovery.

Endpoints within 100 ps, in bins of 10 ps:

.. code-block:: text

   -70 to -60      1        0 to 10     38
   -60 to -50      3       10 to 20     21
   -50 to -40      2       20 to 30     31
   -40 to -30      4       30 to 40    133
   -30 to -20      8       40 to 50     89
   -20 to -10      9       50 to 60    124
   -10 to   0     19       60 to 70    169
                           70 to 80     82
                           80 to 90     81
                           90 to 100   280

After setup repair and threshold recovery
-----------------------------------------

``flow/cts.tcl`` as released repairs setup at margin 0 and then moves 3,390 cells with at least
350 ps of slack to RVT. At the stage's end (``4_cts``), no endpoint fails at the slow corner, and the
worst is +0.4 ps, at ``g_column[0].u_array_column.g_lane[0].product_qq[16]``. 505 endpoints lie
within 100 ps (10 within 10 ps, 80 from 10 to 20 ps, 93 from 20 to 30 ps). The threshold mix is LVT
31.0%, RVT 59.3% and SLVT 9.7% of 46,450 cells.

The stage's own report, with both corners loaded, gives -26.0 ps at ``s_axis_tready``. Both port
budgets of that path count from the same reference register, whose clock arrives late at launch and
early at capture, and in that session the timer gives the path no common-path credit (0.0 ps in the
report, against 9.8 to 15 ps on register paths). With the slow corner alone the credit is given, and
the same path from ``rst_n`` has +15.7 ps: 455 ps outside, 58 ps inside, 350 ps to the neighbour and
30 ps of uncertainty in 909 ps.

Hold by class, before any padding
---------------------------------

At the fast corner of ``4_cts`` (``CLASS_CHECK=hold``), 224 endpoints fail hold and 460 have less
than the 6 ps margin:

.. code-block:: text

   class            failing  worst_ps  under 6 ps  worst path
   port inputs          117     -39.9         118  scan_in[7] to a product flop's SI
   macro inputs          59     -13.7         142  u_filter.power_bank[3] update to wd_in[51]
   scan hops             46     -14.8         136  codebook weight bit to a select copy's SI
   register inputs        2      -0.4          64  codebook stage bit to a sample copy's D

The port class holds the stream inputs (80 ``s_axis_tdata``, 20 ``s_axis_tuser``, one
``s_axis_tlast``) into the port bank and the 16 scan inputs into the first flop of each chain, which
have no minimum input delay.

What follows
------------

The released flow took the same layout through routing, recovery and the ECO stage and met every
timing check of the sign-off (``runs/2026-12-24-fast-closure.rst``). No class was left for SLVT
selection, placement or RTL. The one setting that the fast grade adds keeps the reset-to-ready port
path out of the flow's own decisions, for the reason above.
