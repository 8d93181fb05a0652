==========================
Bega-BSE integration notes
==========================

Bega-BSE is delivered as one hard macro, ``bega_bse``, for the massive-MIMO
radio unit chip, which places two instances, one for each polarization. This
note gives what you need to place, clock, feed, time and test the macro at the
chip level. The ports and the stream protocols are in *Bega-BSE interface*, and
the timing plan in *Bega-BSE specification*, section Timing plan. The macro
comes in a 1.0 GHz and a 1.1 GHz grade (see Speed grades). The figures below
the section Speed grades are those of the 1.0 GHz grade of release 1.2, from
the layout that ``make final`` builds and the runs that
``runs/2026-12-24-recovery.rst`` records, unless a figure is marked as another
release or grade.

Speed grades
============

From release 1.3 the macro comes in two grades from the same RTL, with the
same LEF and the same ports, pins, outline and power pins (release 1.4 adds a
third level with another footprint, below). Pick the grade by
the chip's clock and use its timing models:

.. list-table::
   :header-rows: 1
   :widths: 18 14 38 30

   * - Grade
     - Clock
     - Timing models
     - Layout
   * - ``bega_bse``
     - 1.0 GHz
     - ``views/bega_bse_ss.lib``, ``views/bega_bse_ff.lib`` (libraries
       ``bega_bse_ss``, ``bega_bse_ff``)
     - that of release 1.2, byte for byte
   * - ``bega_bse_fast``
     - 1.1 GHz (909 ps)
     - ``views/bega_bse_fast_ss.lib``, ``views/bega_bse_fast_ff.lib``
       (libraries ``bega_bse_fast_ss``, ``bega_bse_fast_ff``)
     - its own, behind the same abstract

Both sets of models describe a cell named ``bega_bse``, and both grades use
``views/bega_bse.lef``, so a chip can change grade without moving the macro or
a wire to it. Do not mix the models of the two grades. The GDS, netlist,
parasitics and applied constraints of each grade are in its own views folder
(``build/views`` and ``build/fast/views``).

The fast grade keeps the stream budgets of the 1.0 GHz grade in absolute time
(350 ps on ``s_axis``, 500 ps on ``m_axis``), because they follow from where the
neighbours stand. The reset is different. The fast grade needs ``rst_n`` at the
macro's pin 455 ps after the clock edge at the latest, 45 ps earlier than the
500 ps of the 1.0 GHz grade. The path from ``rst_n`` to ``s_axis_tready`` takes
about 60 ps inside the macro, and ``s_axis_tready`` must still be out 350 ps
before the next edge, so 909 - 455 - 350 = 104 ps less 30 ps of uncertainty
leave 74 ps for it. A chip that keeps the 1.0 GHz reset timing with the fast
grade gets ``s_axis_tready`` too late at the extraction block, while both
grades' own sign-offs pass. The scan ports have 455 ps in the func mode too,
and the shift mode is the same for both grades.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (workload, typical corner)
     - ``bega_bse``
     - ``bega_bse_fast``
   * - Power of the macro
     - 39.2 mW (cells 10.9 mW)
     - 43.0 mW (cells 12.5 mW)
   * - Static IR drop at the feed points, VDD and VSS
     - 1.10% and 1.01%
     - 1.19% and 1.09%
   * - Clock at SS: registers, macro pins, skew
     - 254.8 to 286.4 ps, 224.7 to 249.0 ps, 61.6 ps
     - 263.6 to 305.7 ps, 240.0 to 257.5 ps, 65.7 ps
   * - Clock at FF: registers, macro pins, skew
     - 149.4 to 170.3 ps, 136.4 to 149.4 ps, 33.9 ps
     - 156.3 to 182.3 ps, 143.4 to 155.7 ps, 39.0 ps

The macros' share of the power, and so the IR drop, are estimates for both
grades. The fast grade's power is that of the workload at 909 ps, and the
figures come from its sign-off run (``runs/2026-12-24-fast-closure.rst``,
``runs/2026-12-24-release-1.3.rst``). Its clock tree is built as the 1.0 GHz
grade's, with the macro clock pins 50 ps early; balance the chip's tree to
the registers' range of the grade that you place.

The wide derivative
===================

From release 1.4 a third level, ``bega_bse_wide``, lays out the same RTL at
1.0 GHz in another footprint, for a chip that places two instances side by
side in one row with the extraction block south of the row and the
beam-management processor north of it. Its function, ports, port names, clock,
port budgets (350 ps on ``s_axis``, 500 ps on ``m_axis``, 500 ps on ``rst_n``
and the scan ports in func, 2 ns in shift) and constraints are those of
``bega_bse``; only the footprint and the pin edges differ.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``bega_bse``, ``bega_bse_fast``
     - ``bega_bse_wide``
   * - Footprint
     - 138.834 x 192.78 um
     - 192.78 x 138.78 um
   * - Abstract
     - ``views/bega_bse.lef``
     - ``views/bega_bse_wide.lef``
   * - Timing models
     - per grade (above)
     - ``views/bega_bse_wide_ss.lib``, ``views/bega_bse_wide_ff.lib``
       (libraries ``bega_bse_wide_ss``, ``bega_bse_wide_ff``)
   * - South edge
     - scan pins
     - ``s_axis_*`` (103) and ``rst_n`` beside ``s_axis_tready``, in the middle
   * - North edge
     - ``clk`` at the centre
     - ``clk`` at the centre, ``m_axis_*`` (66) beside it, and east of those
       ``scan_en``, ``scan_in[*]``, ``scan_out[*]`` (33)
   * - West and east edges
     - ingest and report pins
     - no pins

The signal pins are on M5, 0.024 x 0.084 um at the die edge: the ingest pins
0.384 um apart around the middle of the south edge, the report pins 0.384 um
apart around ``clk`` at the north centre, and the scan pins 2.304 um apart from
about 113 um east. The east and west edges carry no pins, so the row can abut
one instance's east edge to the other's west edge; the abstract blocks every
layer over the footprint, as ``bega_bse``'s does.

**Cell name.** Both abstracts and all three sets of timing models describe a
cell named ``bega_bse``, because a chip holds one footprint of the block. A
library that holds both footprints, such as a shared IP folder, must keep them
apart (separate folders or library lists per chip): reading
``views/bega_bse.lef`` and ``views/bega_bse_wide.lef`` into one session
defines ``bega_bse`` twice, and the second definition wins. Use the wide
level's abstract only with its own models, and the released abstract only with
the models of its grade.

**Power.** The supply pins VDD and VSS are the M9 straps, 2.0 um wide and
10.8 um apart per rail, running north to south. The IR analysis feeds the block
where the derivative chip lands on them, by the rule of ``bega_bse``: every
third strap of each rail, starting with the second from the west, at 24, 72
and 120 um above the die's south edge, 18 points a rail:

.. code-block:: text

   VDD straps at x = 20.36, 52.76, 85.16, 117.56, 149.96, 182.36 um
   VSS straps at x = 14.96, 47.36, 79.76, 112.16, 144.56, 176.96 um
   points on each at y = 24, 72, 120 um

``signoff/bega_bse_wide.toml`` holds the same points, and ``make power-sources``
checks them against the floorplan. Fed there, the block's own static drop is
1.46% on VDD and 1.37% on VSS (limit 2%), with the worst point at the 1R1W on
the west edge. On the workload at the typical corner the macro takes
38.93 mW, of which the cells take 10.57 mW and the macros 28.36 mW (an
estimate, as for the other levels). Budget the chip's grid to keep the
rest of the 2% from the bumps to these points. Figures from the record run of
commit 0af124f (``runs/2026-12-25-wide-signoff.rst``).

**Clock.** ``clk`` enters at the north centre. At SS the registers see the
clock 234.2 to 261.4 ps after the pin and the macro clock pins 187.7 to
224.9 ps (73.6 ps of skew); at FF 132.3 to 155.0 ps and 110.2 to 133.3 ps.
Balance the chip's tree to the registers' range.

**Scan.** The 16 chains start and end at the north edge, next to their pins;
the order of each chain is written to ``build/wide/layout/4_cts.chains``.

The 256x128 derivative
======================

From release 1.5 a fourth level, ``bega_bse_256x128``, serves a chip whose
memory set holds the filtered-power memory as a 256 x 128 macro
(``fakeram_256x128``). It has the function, ports, clock, port budgets and
constraints of ``bega_bse`` and its footprint, pins and abstract, so you place
it where ``bega_bse`` would stand. Inside, two 128-bit macros hold the filtered
power instead of four 64-bit ones, five macros in all.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``bega_bse``
     - ``bega_bse_256x128``
   * - Footprint and pins
     - 138.834 x 192.78 um
     - the same
   * - Abstract
     - ``views/bega_bse.lef``
     - ``views/bega_bse.lef``, the same file
   * - Timing models
     - ``views/bega_bse_ss.lib``, ``views/bega_bse_ff.lib``
     - ``views/bega_bse_256x128_ss.lib``, ``views/bega_bse_256x128_ff.lib``
       (libraries ``bega_bse_256x128_ss``, ``bega_bse_256x128_ff``)
   * - Cell name
     - ``bega_bse``
     - ``bega_bse``
   * - Macros inside
     - 2 ``fakeram7_64x256``, 4 ``fakeram_256x64``, 1 ``fakeregfile_128x64``
     - 2 ``fakeram7_64x256``, 2 ``fakeram_256x128``, 1 ``fakeregfile_128x64``

The abstract is the same file, so a chip that holds either level reads the
same LEF. Read the derivative's timing models with it, never ``bega_bse``'s:
the two levels are different layouts with different arcs.

**Power.** The supply pins and the IR feed points are those of ``bega_bse``:
16 points a rail, every third M9 strap of each rail at 24, 72, 120 and
168 um. Fed there, the block's own static drop is 1.03% on VDD and 0.95% on
VSS (limit 2%). On the workload at the typical corner the block takes
33.43 mW: the cells 10.71 mW, and the macros 16.91 mW by their typical-only
models and 5.8 mW by the figures that the limits state. The macro figures are
estimates. Each 128-bit macro is stated at 0.6 mW, the 0.3 mW of each of the
two 64-bit macros that it replaces, so the filtered power stays at 1.2 mW. Per
occasion the two macros read the same 1,024 bits as the four of ``bega_bse``,
in 8 accesses instead of 16, and the measured write takes 128 bits instead of
64, because the macro has no write mask; no memory model of the kit gives the
energy of either. Figures from the record run of commit 4f8139e
(``runs/2026-12-25-256x128-signoff.rst``).

**Clock.** ``clk`` enters at the north centre, as for ``bega_bse``. At SS the
registers see the clock 254.6 to 288.7 ps after the pin and the macro clock
pins 211.1 to 230.3 ps; at FF 151.0 to 172.7 ps and 129.4 to 138.5 ps.
Balance the chip's tree to the registers' range.

**Scan.** 16 chains, as in ``bega_bse``; the order of each chain is written to
``build/256x128/layout/4_cts.chains``.

Changes in release 1.2
======================

Release 1.2 is a new layout of the release 1.1 function, for area and power.
For the chip nothing changes at the boundary: ports, pins, pin order, outline,
power pins and the LEF in ``views/`` are those of releases 1.0 and 1.1, byte
for byte, and so are the port budgets and the reset behaviour.

- **Timing models.** ``views/bega_bse_ss.lib`` and ``views/bega_bse_ff.lib``
  are new; use them in place of those of release 1.1. The arcs are the same
  and their values move by a few ps: at SS, for example, ``s_axis_tready`` is
  out about 395 ps and ``m_axis_tdata`` about 405 ps after the edge at
  ``clk`` (390 and 440 ps in release 1.1).
- **Power.** On the sustained workload at the typical corner the macro takes
  39.2 mW, against 45.2 mW in release 1.1: 10.9 mW in the cells (16.9 mW
  before) and 28.3 mW in the seven macros, which is an estimate, as before.
  Most of the cut comes from clock gates on the per-user table, which holds
  its value in almost every cycle, and from the clock tree behind them. The
  static IR drop at the feed points below is 1.10% on VDD and 1.01% on VSS.
- **Clock.** The macro clock pins now come before the registers inside the
  macro (see Clock): at 224.7 to 249.0 ps at SS, against 254.8 to 286.4 ps
  at the registers. The insertion delay that the chip balances against is the
  registers', 255 to 286 ps at SS; the skew over registers and macro pins is
  61.6 ps, within the 80 ps of the plan. The tree has the same root at the
  north pin.
- **Inside.** 1,613 delay cells instead of 5,063 in release 1.0, 7,887 um2 of
  cells instead of 8,153 um2, and 74% of the cells in RVT. The scan chains are
  the same 16 chains of 741 or 742 flops, in a new order (see Test).

Changes in release 1.1
======================

Release 1.1 is a functional ECO on the routed layout of release 1.0, so
outline, pins, pin order, placement, clock tree and power grid are those of
release 1.0. It is rebuilt from commit a4aa925 (``make signoff`` there builds
both releases), and ``runs/2026-12-24-eco.rst`` records its sign-off.

- ``m_axis_tvalid`` is low after every edge at which ``rst_n`` is sampled low
  (*Bega-BSE interface*, section Reports during reset). In release 1.0 it
  could stay high for three cycles after the first such edge. A report can
  still be taken at the first edge of the reset. Nothing else changes at the
  ports.
- Inside the macro, ``rst_n`` now also reaches the report unit, through one
  isolation buffer beside its port buffer, so the port's existing paths keep
  their timing. The Liberty models of release 1.1 carry the new setup and hold
  arcs of ``rst_n``. Its port budget (500 ps) is unchanged.
- The shift-mode constraints of release 1.1 no longer hold ``scan_en`` by
  case analysis, so its tree to every scan flop and clock gate is timed from
  its port budget at the shift clock. The chip's own shift constraints can do
  the same.
- Three cells are added (two gates and the isolation buffer) and two removed.
  No cell of release 1.0 moved, and nine nets were routed again.

Use the LEF in ``views/`` for every release and both grades (it is the same
file). The Liberty models of each release and grade are those in ``views/`` at
its commit.

Views
=====

``make views`` writes the hand-off views into ``build/views`` from the final
database (``make views LEVEL=bega_bse_fast`` into ``build/fast/views`` for the
fast grade). The abstract and each grade's two timing models are also
committed in ``views/``, and the sign-off compares them with each rebuild. The
LEF is that of every release and both grades; the timing models of
``bega_bse`` are those of release 1.2, and the fast grade's are
``bega_bse_fast_ss.lib`` and ``bega_bse_fast_ff.lib``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``bega_bse.lef`` (also ``views/``)
     - Abstract: outline, pins and blockages
   * - ``bega_bse_ss.lib``, ``bega_bse_ff.lib`` (also ``views/``)
     - Timing models at SS (0.63 V, 100 C) and FF, func mode
   * - ``bega_bse.v``
     - Routed netlist without taps and fillers
   * - ``bega_bse.func.sdc``, ``bega_bse.shift.sdc``
     - Constraints of each mode, as applied to the final layout
   * - ``bega_bse.spef``
     - Parasitics of the router's extraction
   * - ``bega_bse.gds``
     - Layout, with the macros as empty cells

Placement
=========

The macro is 138.834 by 192.78 um, with its long edges on the west and east.
The LEF is the reference for every pin position. Abut the sample extraction
block on the west edge, where the ``s_axis_*`` pins and ``rst_n`` lie between
the two codebook macros. The report pins (``m_axis_*``) lie in the middle of
the east edge, between the two pairs of filtered-power macros. ``clk`` is at
the middle of the north edge and the scan pins are spread along the south
edge.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Edge
     - Pins
     - Layer
   * - West
     - ``s_axis_*``, ``rst_n``
     - M4
   * - East
     - ``m_axis_*``
     - M4
   * - North
     - ``clk``
     - M5
   * - South
     - ``scan_in[15:0]``, ``scan_en``, ``scan_out[15:0]``
     - M5

Signals use M2 to M7 inside the macro, and M1 only within the cells. M8 and
M9 carry its power grid, and the abstract blocks M1 to M9 over the whole
macro, so route chip signals over the macro on the layers above M9 only.

Power
=====

The macro has VDD and VSS pins on M9: vertical straps 2.0 um wide, one of each
rail every 10.8 um. The horizontal M8 straps below them are 2.0 um wide at the
same pitch. Connect the chip's grid to the M9 straps at least at the points
below, which the static IR analysis of the macro uses as its feed. Each point
lies on an M9 strap of the rail, on every third strap (32.4 um apart), at a
pitch of 48 um along it. Coordinates are in um from the macro's lower-left
corner.

.. list-table::
   :header-rows: 1

   * - Rail
     - x
     - y
   * - VDD
     - 20.36, 52.76, 85.16, 117.56
     - 24, 72, 120, 168
   * - VSS
     - 14.96, 47.36, 79.76, 112.16
     - 24, 72, 120, 168

With these feed points the macro's own static drop at the workload's power
(39.2 mW) is 7.68 mV (1.10% of 0.7 V) on VDD and 7.09 mV (1.01%) on VSS, so the
chip's grid must bring its own drop to those points within the rest of the 2%
limit.
Feeding the macro at more points, or at every strap, lowers its own drop. The
macro powers in the analysis are 2.0 mW for each codebook macro, 0.6 mW for
the occasion-sum register file and 0.3 mW for each filtered-power macro.

Clock
=====

``clk`` is the only functional clock. ``clk`` may stop in either phase, and it
may run slower than its period. The macro's tree reaches every register and
all eight macro clock pins from the north pin, so the chip sees one
insertion delay to balance against the neighbours that share the clock without
synchronizers. Every edge of the tree is within 68 ps at the slow corner. The
macro clock pins are tapped early on purpose: the macros' 50 ps input hold then
needs fewer delay cells, and the macros' outputs, whose setup has room, take
the difference.

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Macro clock pins
     - Skew
   * - SS
     - 254.8 to 286.4 ps
     - 224.7 to 249.0 ps
     - 61.6 ps
   * - TT
     - 187.6 to 212.2 ps
     - 168.3 to 185.2 ps
     - 43.9 ps
   * - FF
     - 149.4 to 170.3 ps
     - 136.4 to 149.4 ps
     - 33.9 ps

The ranges come from the project's clock script on the final layout. The
Liberty models give the same tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``. Balance your tree to the middle of the
range at the corner that you close on. The limit at the slow corner is 350 ps
of insertion and 80 ps of skew.

Port timing
===========

The port budgets count from the mean clock arrival at the port registers, and
each data port has its own register beside its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the macro
     - What the chip must give
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``
     - 650 ps from the pin to the register
     - data valid 350 ps after the clock edge at most
   * - ``s_axis_tready``
     - out 350 ps before the next edge
     - 650 ps to the extraction block's register
   * - ``m_axis_tvalid``, ``m_axis_tdata``
     - out 500 ps before the next edge
     - 500 ps across the die to the beam-management processor
   * - ``m_axis_tready``
     - 500 ps from the pin
     - ready valid 500 ps after the edge at most
   * - ``rst_n``
     - 500 ps from the pin
     - low for at least 4 clock edges (see Reset)

The Liberty models do not hold the budgets themselves. They give what the
macro needs at each pin, against ``clk`` at the macro's pin and with its own
tree inside: a setup and a hold constraint for each input, and a clock to
output delay for each output, as tables over the input slew and the load. Your
timing of the paths to and from the macro then shows whether the chip keeps
to the budgets. At SS, for example, ``s_axis_tready`` is out about 395 ps and
``m_axis_tdata`` about 405 ps after the edge at ``clk``, both with the macro's
tree. The models cover the func mode only, leave out the 5% derates, which the
chip applies itself, and were written from constraints without the driving
cell of the clock port, so no arc counts a driver twice. Time them with
propagated clocks. ``scan_en`` has no arc in them, because the func mode holds
it low.

Reset
=====

``rst_n`` is synchronous and active low, and it must be low for at least 4
consecutive rising edges of ``clk``. It is registered three times inside the
macro, so the control state clears at the fourth edge after ``rst_n`` is first
sampled low, and leaves reset at the third edge after it is first sampled
high. ``s_axis_tready`` goes low as soon as ``rst_n`` falls. In
release 1.1 ``m_axis_tvalid`` goes low at the first edge at which ``rst_n`` is
sampled low. A reset discards
every vector and report in flight and returns each user to its reset values
with its history cleared. The codebook macros keep their contents, and a
codebook write whose last beat was taken before ``rst_n`` fell always
completes. After power-up or a scan test (shift or capture), the codebook is
undefined until you write it.
*Bega-BSE specification*, section Reset, gives the cycle-by-cycle behaviour.

Test
====

Every flop is a scan flop in one of 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. Four chains hold 741 flops and twelve hold 742, 11,868 flops
in all. The kit's scan flop has only an inverted output, so each chain inverts
at every flop. ``scan_en`` is not registered: it reaches every scan flop and,
as test enable, every clock gate through a buffer tree. Shift at up to
100 MHz with ``scan_en`` high, and capture with ``scan_en`` low at the
functional clock. The macros are not in the chains. The layout flow writes the
order of each chain to ``build/layout/4_cts.chains``: the chains are stitched
by location after placement and ordered again by clock leaf once the tree is
built (release 1.2), which changes the order but not the flops of a chain. Connect the 16 inputs
and outputs to your test controller as 16 chains, or join them in series in
the order of their index.

Figures that are estimates
==========================

The seven macros have typical-only timing views. The paths that start or end
at a macro pin are timed with that view at every corner and derated by 10%,
twice the figure of the cells, so they are estimates, and so are the macros'
clock pins in the ranges above. The macro powers are the figures that the
limits state, not a characterisation, so the IR drop is an estimate too.
