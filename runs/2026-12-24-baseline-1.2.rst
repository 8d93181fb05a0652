Release 1.2 baseline: the folded sources through the 1.0 flow
=============================================================

The first 1.2 layout is the "before" of the area and power recovery. It builds the sources of
commit e964ebc, which fold the 1.1 change into ``rtl/``, ``tb/`` and ``flow/constraints/``, with
the layout scripts and settings of release 1.0. The only flow change is that the floorplan keeps
the released outline and places each signal pin where the committed LEF has it: sized from the
folded netlist, the die came out 138.78 by 192.51 um instead of 138.834 by 192.78 um, and the
pin placer moved 150 pins. With the change the rebuilt LEF equals that of release 1.1 byte for
byte.

``make final views`` took 3 min 27 s (synthesis included). ``signoff run signoff/bega_bse.toml -j 8``
on that layout took 24 min 25 s:

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed, 0 s
           fail views/bega_bse_ss.lib: 1 entries differ from build/views/bega_bse_ss.lib: (its groups)
           fail views/bega_bse_ff.lib: 1 entries differ from build/views/bega_bse_ff.lib: (its groups)
   FAIL  record       14 of 15 items passed, 0 s
           fail wire_length_um: 3.0894e+05, recorded as 3.0211e+05 (within 6.04e+03)
   figures: bench_cycles_per_vector=8 synth_cells=43547 die_area_um2=26764 core_area_um2=25351
     cell_area_um2=8121.6 wire_length_um=3.0894e+05 power_mw=45.312 period_ns=1 setup_slack_ns=0.037095
     hold_slack_ns=0.008767 timed_endpoints=61826 exceptions=1 excepted_endpoints=0
   SIGNOFF FAIL bega_bse (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen,
     antenna, levels, faults

Both failures are expected of a new layout: the Liberty models in ``views/`` are still those of
release 1.1 (the LEF item passed), and the wire length is 2.3% over the figure recorded for the
1.1 ECO. Every other check passed, among them setup (+37.1 ps at SS) and hold (+8.8 ps at FF) in
both modes, the port budgets, the clocks, the IR drop (1.22%) and the DRC deck. The layout has
51,381 placed cells.

Delay cells by the check that they serve
-----------------------------------------

``make delay-cells`` (``flow/scripts/delay_cells.py``) follows each delay cell's output through
buffers, inverters, other delay cells and logic to the register, macro or port pins that it
reaches:

.. code-block:: text

   class                                          cells   area um2  endpoints  padded
   scan hops (SI of a scan flop)                   3156     185.30      11868    2765
   register data inputs                             719      45.68      11868     652
   codebook macro 1, write data (wd_in)             241      19.60        256     240
   codebook macro 0, write data (wd_in)             172      10.38        256     172
   occasion-sum macro, all input groups             116      10.29        144      80
   filtered-power macros 0 to 3, write data         219      16.78        256     216
   filtered-power macros, address and enables        45       3.77         40      40
   codebook macros, address and enables              13       1.01         16      13
   shared by register inputs and scan hops           44       2.70         92      92
   shared by a clock-gate enable and registers        1       0.06         12      12
   total                                           4724     295.54      37014    4249

So 67% of the delay cells pad scan hops, 15% other register inputs and 17% the 968 macro inputs
(the architecture document's section Release 1.2 expected most of them ahead of the macros). The
cells are 3,949 HB1, 341 HB2, 269 HB3 and 165 HB4, all RVT.

An analysis of the tree stage (the stage's database read in a session of its own at the fast
corner, func constraints, scan hops only) found that 2,484 of the 2,540 padded hops joined flops
on different leaf nets of the tree, and that about 2,200 of them had between 0 and 10 ps of hold
slack before the padding: they were padded for the repair margin of 10 ps alone.

Hold at the macro inputs, term by term
--------------------------------------

``make hold-breakdown`` (``flow/scripts/hold_breakdown.tcl``) reads the layout with the sign-off
run's parasitics and breaks down the worst hold path of each input group at the fast corner, func
mode. One row for each macro (ps; Launch is the early clock at the launch register, Capture the
late clock at the macro pin):

.. code-block:: text

   Macro, pin                     Launch Capture  CRPR   C2Q Logic Padding Cells Wire Hold Uncert Slack
   occasion sums, raddr_in[0]      137.8   173.0   5.9  30.2   6.9    73.7     2  0.9 50.0    8.0  24.4
   codebook 0, wd_in[66]           145.8   168.1   5.9  49.3  37.9     0.0     0 10.7 50.0    8.0  23.5
   codebook 1, wd_in[91]           142.7   175.6   9.4  38.0  21.0    32.5     2  7.1 50.0    8.0  17.1
   power bank 0, wd_in[62]         144.8   168.6  14.6  47.5  20.4     0.0     0  9.8 50.0    8.0  10.6
   power bank 1, addr_in[0]        141.2   173.5  18.4  27.4   6.7    55.7     1  0.8 50.0    8.0  18.7
   power bank 2, addr_in[4]        142.6   175.1  13.7  28.6   8.1    56.6     1  0.8 50.0    8.0  17.4
   power bank 3, wd_in[60]         140.7   163.0  13.9  32.9   9.8    39.3     1  0.8 50.0    8.0  16.5

Over all 904 timed macro inputs (64 mask pins are tied and have no check) the padding averages
44.4 ps and the slack 39.1 ps. The terms, from the largest: the macro's 50 ps hold (typical-only
view, so an estimate), the padding, the launch register's clock-to-output (about 30 ps, every
launch register is an LVT ``SDFHx1``), the capture clock coming 22 to 35 ps after the launch clock
(early against late, OCV included), the 8 ps uncertainty, and a common-path credit of only 6 to
18 ps. Without OCV the macro clock pins arrive 0 to 17 ps after their registers at the fast corner,
so most of the skew term is OCV on paths that part near the root of the tree. The padding
overshoots: the mean slack is four times the repair margin, because one delay cell gives more
than most inputs need.

Power of the workload at the typical corner
--------------------------------------------

``make cell-power`` (``flow/scripts/power_groups.py``) sums the sign-off run's power of each
instance on the sustained workload (typical corner) by group and kind, in mW:

.. code-block:: text

   group                      instances   internal  switching    leakage      total
   clock tree                       730      1.452      2.372      0.003      3.828
   registers                      11868      7.907      0.564      0.034      8.504
   delay cells                     4724      0.081      0.073      0.000      0.154
   combinational                  34059      1.632      2.813      0.028      4.473
     buffers and inverters        11457      0.258      1.282      0.009      1.548
     other logic                  22602      1.374      1.531      0.019      2.924
   cells                         119532     11.072      5.821      0.065     16.959
   macros, models                     7     21.535      0.116      0.902     22.553  estimate
   macros, stated figures             7                                       5.800  estimate
   total                         119539                                      45.312

The macros' share (28.4 mW) is an estimate: their typical-only models charge clock-pin energy at
every edge, and the stated figures come from the limits. The cells took 16.959 mW.

Read by register, the 3,556 flops of the ingest that take the free-running clock drew 4.479 mW,
almost all of it internal (clock-pin) power, while their outputs switched for 0.002 mW. 3,520 of
them are the per-user table, which changes only on the last beat of a good configuration or
vector packet of its user. The other 36 are the ingest's port, reset and control flops, which load
in most cycles.

Power target
------------

The target is this layout's 16.959 mW of cells less the cuts that the report names:

- **Clock gates on the per-user table, 3.90 mW.** The table's flops drew 4.43 mW (3,520 of the
  4.479 mW above, pro rata), almost all clock-pin energy. A gate for each block of eight users
  opens in reset and for a commit to one of its users, about one cycle in eight for one block at
  most, so about 0.5 mW is left for the flops that still clock, the eight gates and their enables.
- **Delay cells, 0.08 mW.** From 4,724 to at most 2,000 of the 0.154 mW.

Target: 16.959 - 3.90 - 0.08 = **12.97 mW**, 23.5% below this layout and more than the 5% that
the release asks for. Threshold recovery is not counted: at the typical corner the cells' leakage
is 0.065 mW, and an RVT flop saves only 3 to 7% of clock-pin energy (library tables). The clock
tree behind the new gates was not counted either, for want of an estimate before the change.
``make cell-power`` fails above ``CELL_POWER_TARGET`` (12.97).

Flow timing against the sign-off's, endpoint by endpoint
--------------------------------------------------------

The hold repair margin may come down only as far as the flow's timing and the sign-off's differ.
The final database was read in layout-tool sessions of one corner each (func and shift constraints,
extracted parasitics), and the hold slack of every endpoint compared with the sign-off's per
endpoint figures (``timing/MODE/CORNER/sta.tsv`` of the run above), for the endpoints under 30 ps
at sign-off:

.. code-block:: text

   mode, corner   class                    endpoints   flow minus sign-off, ps: max / min / mean
   func, FF       scan hops                    11158    4.59 / -1.87 / 0.45
   func, FF       register data inputs          2637    4.22 / -8.37 / 0.68
   func, FF       macro inputs (estimate)        299    5.67 / -1.27 / 2.02
   func, SS       scan hops                       30    2.79 / -1.15 / 0.76
   shift, FF and SS                            the same endpoints and figures as func

The one port (``s_axis_tready``) differs by 21.5 ps, because the sign-off times the port budgets
from its own reference pins; no repair reaches a port path. The flow's timing is therefore at most
5.7 ps more optimistic than the sign-off's on any endpoint, and a margin of 6 ps on the flow's
final timing keeps every endpoint met at sign-off.
