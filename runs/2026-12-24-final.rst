Final stage, GDS and the clock check
====================================

This record is superseded. The layout that it quotes (51,064 cells, one router marker, no sign-off
run) was replaced by the layout of ``runs/2026-12-24-fixes.rst`` and then by that of
``runs/2026-12-24-closure.rst``, which ``runs/2026-12-24-release.rst`` signs off.

The routed design goes through the ECO stage, which found setup and hold met at both corners and
kept the routed database as it was, and then through the final stage, which checks it again,
extracts it and writes the views. The figures below are from the last run from a clean
floorplan, on the RTL of that day.

.. code-block:: text

   Timing: slow corner, setup worst slack 15.4 ps, TNS 0.0 ps, hold worst slack 11.9 ps, TNS 0.0 ps
   Timing: fast corner, setup worst slack 66.8 ps, TNS 0.0 ps, hold worst slack 1.1 ps, TNS 0.0 ps
   Route: final design with 1 DRC markers, 0 antenna nets and 0 wiring faults
   GDS: fakeregfile_128x64 has no layout, written as an empty cell
   Clock: insertion 266.2 ps at u_codebook.g_macro[0].g_weight_bank[6].bits[28]$_DFF_P_/CLK
   Clock: skew 30.3 ps, earliest at u_ingest.table_group[53][4]$_DFFE_PP_/CLK

=============================================  ==============  ==============
Figure                                         Slow corner     Fast corner
=============================================  ==============  ==============
Setup worst slack (ps)                         +15.4           +66.8
Hold worst slack (ps)                          +11.9           +1.1
Clock insertion, registers and macros (ps)     266.2           158.2
Clock skew, registers and macros (ps)          30.3            20.7
Global route overflow                          0
Router's DRC markers                           1
Antenna violations (no rule in the kit's LEF)  0
Placed cells, utilization                      51,064, 57%
=============================================  ==============  ==============

The slack is the router's own extraction, on one set of rules for both corners; the sign-off's own
extraction and timing were not run on this layout. The clock figures come from the project's
clock check, which reads every register clock pin and the eight macro clock pins in a session
for each mode and corner; the two modes agree, since the tree does not change with the mode.

The GDS holds the cells' layouts from the kit and the macros as empty cells, since the
fakeram and fakeregfile macros ship no layout. The DEF is read with the LEF files named on the
command line, not those of the platform's technology file, whose paths count from the DEF's folder.

The ECO stage
-------------

With nothing failing, the ECO stage copies the routed database, because its extraction drops the
router's patches from the open design. Its repair path was run once by force (``ECO_FORCE=1``) on
the routed database in a scratch folder. It then padded every end under the tree stage's 10 ps hold
margin again: 1,496 hold cells for a worst hold slack that stayed at +1.1 ps. The stage now pads
only the ends that miss hold (margin 0, missed ends only). Forced again, it found no hold
violation, routed the unchanged design in 2.5 minutes, and took back the mending round that left
opens, as the routing stage does.

The clock check on a bad input
------------------------------

The check failed the second tree of the clock-tree record, a database whose north codebook macro
was clocked 85 ps ahead of the registers (skew 116.6 ps). Given a tighter skew limit than the
specification's, it also fails the final layout:

.. code-block:: text

   $ CLOCK_MAX_SKEW=20 make clock_report CLOCK_MODES=func CLOCK_CORNERS=slow
   Clock: skew 30.3 ps, earliest at u_ingest.table_group[53][4]$_DFFE_PP_/CLK
   Clock: FAIL, skew 30.3 ps over 20 ps

Open
----

- One M1 corner-spacing marker is left at the input pin of a delay cell (HB4xp67) beside the 1R1W
  macro's pins. Routing the nets of the cells around it anew cleared it once but left three opens,
  so that round is taken back. A free site on either side of every delay cell gave three such
  markers in place of one and was dropped.
- The sign-off (timing, routing, DRC and LVS decks, IR drop) has not been run on this layout.
- The constraints set no clock-path slew limit, so the clock check reports the slowest edges
  without a bar: 73.7 ps at the slow corner on the extracted layout, at the inputs of the 1R1W
  macro's clock buffers and of leaf buffers that the tree builder drove itself. The sign-off's
  60 ps clock-pin slew at the typical corner was not measured.
