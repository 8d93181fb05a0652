=============================
Bega-BSE integration notes
=============================

Bega-BSE is delivered as one hard macro, ``bega_bse``, for the massive-MIMO
radio unit chip, which places two instances, one for each polarization. This
note gives what you need to place, clock, feed and test the macro at the chip
level. The ports and the stream protocols are in *Bega-BSE interface*, and
the timing plan in *Bega-BSE specification*, section Timing plan.

Placement
=========

The macro is a rectangle about 139 by 193 um, with its long edges on the west
and east. Abut the sample extraction block on the west edge, where the
``s_axis_*`` pins and ``rst_n`` lie between the two codebook macros. The report
pins (``m_axis_*``) lie in the middle of the east edge, between the two stacks
of filtered-power macros. ``clk`` is at the middle of the north edge and the
scan pins are spread along the south edge.

Signals use M2 to M7 inside the macro, and M1 only within the cells. M8 and
M9 carry its power grid, so route chip signals over the macro on the layers
above M9 only.

Clock
=====

``clk`` is the only functional clock. The macro's tree reaches every register
and all eight macro clock pins from the north pin, so the chip sees one
insertion delay to balance against the neighbours that share the clock without
synchronizers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Routed layout
   * - Insertion delay, slow corner
     - 350 ps
     - 252 ps
   * - Insertion delay, typical corner
     -
     - 187 ps
   * - Insertion delay, fast corner
     -
     - 150 ps
   * - Skew over all registers
     - 80 ps
     - 35 ps

The figures come from the sign-off run recorded in
``runs/2026-12-24-signoff-2.rst``. Over every register and the eight macro
clock pins, the project's clock script reads 280 ps of insertion and 39 ps of
skew at the slow corner.

The block is one level with no hardened block inside it, so its sign-off
timing is already flat: every path, the macros' included, is timed on the
extracted layout in one session per mode and corner.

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
     - 500 ps from the pin, and 150 ps from ``rst_n`` to ``s_axis_tready``
     - a synchronous reset, low for at least 4 clock edges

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

With these feed points the macro's own static drop at the workload's power is
8.3 mV (1.18% of 0.7 V) on VDD and 7.5 mV (1.07%) on VSS, so the chip's grid
must bring its own drop to those points within the rest of the 2% limit, about
5.7 mV on VDD. Feeding the macro at more points, or at every strap, lowers its
own drop.

The macro powers in the analysis are 2.0 mW for each codebook macro, 0.6 mW for
the occasion-sum register file and 0.3 mW for each filtered-power macro.

Test
====

Every flop is a scan flop in one of 16 chains of 741 or 742 flops, from
``scan_in[i]`` to ``scan_out[i]``. The kit's scan flop has only an inverted
output, so each chain inverts at every flop. ``scan_en`` is not registered: it
reaches every scan flop and, as test enable, every clock gate through a buffer
tree. Shift at up to 100 MHz with ``scan_en`` high. The macros are not in the
chains. The chain order is written by the layout flow to
``build/layout/3_place.chains``.

Views
=====

``make views`` writes the hand-off views into ``build/views`` from the final
database: the GDS, the abstract (``bega_bse.lef``), Liberty timing models at
the slow and fast corners (``bega_bse_ss.lib``, ``bega_bse_ff.lib``), the
routed netlist, the SPEF and the SDC as applied. Each Liberty model is written
in a session with its corner alone, from constraints without the driving cell
of the clock port.

Time the Liberty models with propagated clocks, because they hold the macro's
own clock tree delay. They leave out the 5% derates, which the chip applies
itself, and cover the functional mode only. The abstract has no antenna
figures, and it blocks M1 to M9 over the whole macro.
