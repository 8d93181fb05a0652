Clock tree: hanging the macro clock pins
=========================================

This record is superseded. Its layouts came before the clock-path transition limit, and
``runs/2026-12-24-closure.rst`` gives the tree that replaced them. The way the macro clock pins are
hung on the register tree, as described here, still stands.

The first runs of ``make cts`` built the register tree from the north-center ``clk`` pin with
BUFx12 (LVT) cells, clock wires estimated on M5 and a skew bound of 50 ps, with the eight macro
clock pins taken off the clock net beforehand. The tree itself came out well at the slow corner:

.. code-block:: text

   [INFO CTS-0901]  Latency 239.8 - 266.4 ps, skew 26.6 ps, largest slew at a register 43.8 ps, wire 17014 um
   [INFO CTS-0100]  Leaf buffers 436

The runs differed in how the macro clock pins were put back on the tree. All figures are late
arrivals of the rising edge at the slow corner, on placement estimates, from the clock check.

First, each macro pin got a buffer of its own, fed by the input net of the nearest ungated leaf
buffer and standing at the macro. Skew was 30.2 ps, but the nearest ungated leaf of the north-east
filtered-power macro lay 66.7 um away, and that stub gave a 75.5 ps edge at the new buffer's input.
Most registers near the filtered-power macros sit behind clock gates, so ungated leaves are far.

Second, the feed was taken from any pin of the ungated tree, with as many buffers in a chain as
the mean arrival called for at the delay of a loaded leaf stage (45.9 ps). The north codebook
macro was hung on the root net through six lightly loaded buffers and arrived at 173.0 ps, far
ahead of the registers. The clock check failed it, as it should:

.. code-block:: text

   Clock: registers 258.2 to 289.6 ps, macros 173.0 to 283.0 ps
   Clock: skew 116.6 ps, earliest at u_codebook.g_macro[0].u_sram.u_macro/clk
   Clock: FAIL, skew 116.6 ps over 80 ps

The script now hangs each pin on one buffer at the nearest pin of the ungated tree (clock-gate
inputs included) that arrives one to two leaf stages ahead of the registers' mean, and stands the
buffer halfway to the macro, so that a long way is split into two short wires. While a macro is
still clocked more than a quarter stage early, one more buffer is put in at its macro end.

=====================================  =========  =========  ============
Figure (slow corner, placement)        First      Second     Kept
=====================================  =========  =========  ============
Insertion (ps)                         282.1      289.6      281.8
Skew (ps)                              30.2       116.6      30.0
Macro arrivals (ps)                    258-277    173-283    258-279
Slowest edge on the tree (ps)          75.5       75.5       69.5
Clock check                            pass       fail       pass
=====================================  =========  =========  ============

The slowest edge left (68.9 ps) is at the clock-gate inputs of the north filtered-power macro's
logic, which the tree builder drove itself. No limit binds it, since the constraints set no
clock-path slew limit; the sign-off reads clock-pin slew at the typical corner, which was not run.

After the tree, the port budgets were timed against it and setup and hold were repaired at both
corners. Hold repair added about 4,500 buffers, most of them ahead of the macro inputs and their
50 ps hold; the routing record shows what that did at the codebook macro's pins.
