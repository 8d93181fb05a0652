Port buffers, grid and pin access after the first sign-off
==========================================================

This record is superseded. The layout of commit f09602a that it built was replaced by the layout of
``runs/2026-12-24-closure.rst``, with the clock-path transition limit. The fixes that it describes
still stand.

The first whole sign-off left five misses in the layout: two ports without a buffer, the VDD drop,
two DRC rules and one router marker. Each was traced to its shapes or cells in the routed layout,
fixed in the flow scripts, and judged by a fresh ``make final`` and a sign-off run of the four
checks concerned, with the timing checks added (``--only drc,routing,ir,electrical,slack``).

Port buffers
------------

``s_axis_tready`` is driven straight by the AND of its register and ``rst_n``, and ``s_axis_tvalid``
feeds the accept gate ahead of the port registers. The flow put no cell on any port. The placement
stage now runs ``buffer_ports`` on the floorplan, before the first global placement, so that
placement, the scan stitching and every repair see the buffers. It puts one on each of the 104
data inputs and 66 data outputs. The clock, ``scan_en`` (under case analysis), the tied scan
outputs and the unconnected scan inputs are left out, and the chain stitching gives each scan
output its own buffer as before. The placed netlist was proved equal to the RTL.

The ``rst_n`` to ``s_axis_tready`` path now runs through two buffers and the AND gate. It is also
the path that sets hold at the fast corner, and the ECO stage met its last 0.5 ps of hold by
sizing the output buffer down, which left the flow's own setup slack on it at +2.2 ps. The sign-off
timing reads +40.0 ps of setup and +27.7 ps of hold there.

IR drop
-------

The VDD peak sat at the macro clock buffer of a filtered-power macro, at the east end of a row that
stops at the macro's halo. In the voltage map of the first run the drop rose from 7.8 mV at x = 107.5
um to 14.3 mV at the row end (117.7 um), within 10 um:

.. code-block:: text

   107.78 0.69223 u_ranker._08607_
   110.81 0.69039 FILLER_311_2001
   117.23 0.68567 FILLER_311_2126

The core's M7 straps, at 10.8 um per rail, are cut where they meet a macro halo. The VDD strap at
118.26 um fell in the halo, so the cells there drew their current from the strap at 107.46 um
along the 18 nm M1 and M2 rails. About half of the peak was that rail run, and the rest the spread
through M8 and M9 from the feed points.

Two changes were made. The core's M7 straps now come every 5.4 um per rail, so that no row end lies
more than 5.4 um from a strap of each rail (10.8 um before), and the M8 and M9 straps are
2.0 um wide in place of 1.6, the widest that the deck allows (M8.W.5, M9.W.5). The strap centres on
M8 and M9 are unchanged, so the feed points stay on straps of their own rails (VDD at x = 20.36,
52.76, 85.16, 117.56 um and VSS at 14.96, 47.36, 79.76, 112.16 um). Both changes went into one run,
so their shares of the gain were not measured apart.

M5 width at the codebook macros
-------------------------------

Every M5.W.3 marker was the M5 pad of one via stack from a macro's M4 supply stripes to the M7
strap over its east edge. The macro grid placed its straps 0.6 um from the macro's edge at a 1.35 um
step, which put the last strap of the 33.25 um codebook macro at 33.0 um, across the stripe ends at
33.154 um. The stack under it was cut to the overlap, a 5-cut M4 to M5 via whose M5 pad is 0.336 um
wide, 14 times the minimum width:

.. code-block:: text

   NEW M5 54 + SHAPE DRCFILL ( 34959 143856 ) ( 35295 143856 )
   NEW M4 0 + SHAPE STRIPE ( 35127 143856 ) VIA45_1_5_78_78

The power grid script now gives each macro master its own grid and centres the straps on the
master's M4 supply stripes, found from its supply pins, so that every strap lies wholly on them.
The codebook macro gets 25 straps from 0.425 um, the filtered-power macro 12 from 0.935 um and the
1R1W 6 from 0.805 um. The floorplan has no cut stack left: every M4 to M5 supply via is the full
7-cut one.

V0 and the M1 corner spacing
----------------------------

The V0 marker lay under the horizontal M1 bar of pin A1 of an AO21x1 cell (``u_ingest._21870_``).
The router had run an M1 jog across that bar between two M2 wires, which widened the M1 around the
V0 beyond the V0's own width. The router's M1 corner-spacing marker at the delay cell's comb pin was
also made by an M1 wire. Signals now route on M2 to M7, the platform's own lowest signal layer, and
M1 carries only the cells' pins and the rails. The routed design has no M1 signal wire (7,743
segments before), and the router's checker found no marker.

Figures
-------

Before is the first whole sign-off run, after is this run. The DRC deck ran on 56 of the 280
windows in both runs.

==========================================  ======================  ======================
Figure                                      Before                  After
==========================================  ======================  ======================
Ports meeting logic without a buffer        2                       0
Static drop, VDD                            14.3 mV, 2.05%          8.29 mV, 1.18%
Static drop, VSS                            12.8 mV, 1.82%          7.50 mV, 1.07%
DRC M5.W.3, V0.M1.AUX.3                     50, 1                   0, 0
Markers in rules that stock blocks break    65,334                  123,712
Router markers (sign-off reading)           1                       0
Setup, func, SS (sign-off)                  +27.0 ps                +31.1 ps
``rst_n`` to ``s_axis_tready``, SS          +53.7 ps                +40.0 ps
Hold, FF (sign-off)                         +7.7 ps                 +8.6 ps
Placed cells, utilization                   51,064, 57%             51,652, 57%
Signal wire length                          303,890 um              299,930 um
Clock skew, insertion, SS (clock check)     30.3 ps, 266.2 ps       39.3 ps, 280.4 ps
==========================================  ======================  ======================

The VDD peak now lies on the 1R1W macro (87.04, 96.53 um), and the VSS peak there too.

The markers in the rules that stock blocks also break nearly doubled. They are the via rules of
the supply stacks (V2.M3.AUX.2 to V7.M8.AUX.2 and M5.W.2), which grow with the number of M7 strap
crossings and with the wider M8. They are not judged.

Checks of the flow
------------------

The floorplan and scan check of the placed design passed all 50 items (routing layers M2-M7), the
placed netlist was proved equal to the RTL, and the early sign-off on the placed DEF passed. The
flow was run a second time from a clean folder with the final scripts and gave the same DEF. A
second draw of 56 DRC windows (``--seed 2``) found no marker in a judged rule.

Not checked
-----------

The DRC deck has not seen every window of the die. The whole sign-off (bench, equivalence of the
routed netlist, LVS, power, clocks and the rest) was not run on this layout, nor the scan shift and
four-state simulations.
