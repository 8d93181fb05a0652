Routing: macro pin edges and the hold cells
===========================================

This record is superseded. Its layouts (up to 51,064 cells, one router marker) were replaced by the
layout of ``runs/2026-12-24-fixes.rst`` and then by that of ``runs/2026-12-24-closure.rst``. The
changes that it decided still stand.

The routing stage routes globally on M1 to M7 and stops there on any overflow, repairs setup
and hold on the global routes, fills the rows, routes in detail and counts the markers of the
router's own checker. Global routing never overflowed in the runs that reached detailed routing
(usage 12%), and setup was met at every stage. The markers left by detailed routing decided the
changes below.

First run
---------

Detailed routing left 391 markers, 340 of them along the west pin edge of the 1R1W occasion-sum
macro, 45 at the lower end of the north codebook macro's pin edge and 4 where the filtered-power
macros abut:

.. code-block:: text

   violation type: Short
           srcs: net:u_accumulate._0253_ net:VSS
           bbox = (81.3180, 77.7120) - (81.3370, 77.7360) on Layer M4
   [WARNING DRT-9957] 2 pair(s) of macros abut, and their pins or obstructions meet or are too near

The 1R1W's pins are 24 nm squares at its west edge, and its M4 supply stripes begin 48 nm inside
it. The macro stood on the site grid, which put the nearest M5 track 6 nm inside the pins, so the
M4 pad of each via reached within 19 nm of a stripe (24 nm are needed), and the router also ran
metal into the gap behind the pins. The floorplan now places every macro so that the outer edge
of its pins lies on an M5 track, and the filtered-power macros of a stack stand 0.5 um apart.

Crowding at the codebook pins
-----------------------------

The second run left 21 markers: 4 between the abutting macros (fixed by the gap, which was not in
that run yet) and 15 beside the lower end of the north codebook macro's pin edge, where global
routing reported its tightest spot:

.. code-block:: text

   [INFO GRT-9011] Tightest area (37.6, 133.4) (39.9, 135.7) um: 110% of what detailed routing can fill

Two changes of global routing capacity were tried and dropped, since both left overflow and
stopped the stage before detailed routing: a quarter of every layer held back (overflow 47 tracks,
mostly on M3 and M6), and 30% held back within 6 um of the codebook pin corners (92 tracks, since
those corners also carry the pin access).

The cells there told the cause. In the window from 33 to 42 um by 128 to 141 um, 118 of 503 cells
were hold buffers (23%, against 9.4% over the die): the 50 ps input hold of the codebook macro
had drawn about five buffers to each of its inputs. Hold repair now frees the delay cells (HB1 to
HB4), which the placement's dont-use list bars with the other weak cells, and takes them away
again afterwards. The tree stage then added 3,366 hold cells in place of 4,599, and detailed
routing left one marker.

Last markers
------------

A marker or two remained in each later run, each an M1 corner spacing at the input pin of a delay
cell (HB4xp67), whose pin is drawn as a notched comb, among the delay cells beside the 1R1W macro's
pins. Mending on the standing wires did not clear it. Routing the nets of every cell on the marked
net anew did once, in a separate session, so the stage now does that for up to three rounds after
its in-place mending. In the flow such a round cleared the last marker but left three nets open
(two delay-cell outputs walled in), so a round that leaves more faults than it found is now taken
back, and the one marker stands. A free site on either side of every delay cell was tried as
well: it gave three markers of the same kind and was dropped.

Figures
-------

Setup and hold are worst slacks on extracted parasitics after detailed routing (slow corner for
setup, fast for hold). The RTL changed between the second and the fifth run, so the cell counts
differ by more than the hold cells.

===  ===============================  =========  ========  ========  ========  ======
Run  Change                           Overflow   Setup     Hold      Markers   Cells
===  ===============================  =========  ========  ========  ========  ======
1    first pass                       0          +10.6     +3.0      391       49,938
2    pins on M5 tracks                0          +15.8     +0.5      21        49,573
3    plus a quarter of each layer     47         stopped   stopped   .         .
4    corner capacity held back        92         stopped   stopped   .         .
5    delay cells for hold             0          +18.8     +0.5      1         49,197
6    new RTL, mending on the wires    0          +15.4     +1.1      2         51,064
7    rerouting the cells' nets        0          +15.4     +1.1      1         51,064
8    a site beside each delay cell    0          +18.8     +1.1      3         51,044
===  ===============================  =========  ========  ========  ========  ======

Run 7 is the one kept: its reroute round left three opens and was taken back.

Not checked here: the sign-off's own reading of the routing (it runs the router's checker without
tile-edge markers) and its LVS, which have not been run on these layouts. The router also warns of
13 pins of the 1R1W macro where no wire ends half a width inside the pin (DRT-9999, first
``wmask_in[58]``), which a merge with the macro's layout may not join; the fake macros have no
layout, so this stays unchecked.
