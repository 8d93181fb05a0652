Trial synthesis
===============

This record is superseded. Its counts come from the RTL before freeze; the frozen netlist (commit
7279709, 43,541 cells) is given in *Bega-BSE specification*, section Floorplan, and the latest
layout in ``runs/2026-12-24-closure.rst``. The choice of ``COLUMNS`` = 2 still stands.

The whole RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) against the functional
constraints, once at ``COLUMNS`` = 2 and once at ``COLUMNS`` = 1, to count cells and to choose the
number of beam columns. LVT is the base flavour and SLVT was allowed. Every register of the source
is kept under its own name, the valid and reset copies included, and the instantiated clock gates
stay. The netlist at ``COLUMNS`` = 2 was proved equal to the RTL with ``scan_en`` held at 0.

At ``COLUMNS`` = 2 the block has 42,179 standard cells (6,235 um2, 10,572 flops, 161 clock gates)
and the seven macros. The placed count comes to about 50,500, so ``COLUMNS`` stays at 2. At
``COLUMNS`` = 1 the block is larger, not smaller, because the per-user table of measured groups
doubles to 64 bits a user and the ingest grows by 10,400 cells, more than the second column and
correlator cost.

Commands
--------

From the project's root, on the working tree of 2026-12-23 (the RTL was still being edited, so
later runs will differ by some tens of cells)::

    make synth
    make equiv-synth
    make synth COLUMNS=1 SYNTH_DIR=build/synth/columns1 SYNTH_NETLIST=build/synth/columns1/bega_bse.synth.v

The unit table is ``build/synth/units.txt``, and the paths are in ``paths.txt`` and
``endpoints.txt`` beside it.

Cells by unit
-------------

Slack is the worst setup slack of the unit's endpoints at ``COLUMNS`` = 2, timed with ideal clocks
and wire loads by fan-out, before any repair.

==============  ===========  ==========  ======  ===========  ==========  ======  ==========
Unit            Cells (B=2)  Area (um2)  Flops   SLVT share   Slack (ps)  Cells   Flops
                                                                          (B=1)   (B=1)
==============  ===========  ==========  ======  ===========  ==========  ======  ==========
ingest               16,339     2,309.5   4,041         0.5%        -1.9  26,702       6,218
codebook              2,245       409.4   1,214         0.0%       562.8   2,249       1,215
array columns         8,126     1,149.8   1,036        15.4%       -54.8   4,557         518
reference               637        81.6     114         0.0%        57.4     631         114
correlators           2,663       402.4     573         8.2%       -80.4   1,386         313
accumulate            1,200       176.2     308         2.7%        -3.0   1,084         256
filter                2,599       445.2     946         2.7%        -5.9   2,084         896
ranker                6,023       823.6   1,225        12.2%       -80.6   6,002       1,225
report                1,841       411.1   1,103         0.1%        60.7   1,840       1,103
top                     506        26.3      12        16.0%        83.5     389          10
total                42,179     6,235.0  10,572         5.9%       -80.6  46,924      11,868
==============  ===========  ==========  ======  ===========  ==========  ======  ==========

The macros add 6,062 um2 by their Liberty area (6,202 um2 by their outlines). At the starting
utilization of 54%, cells and macro outlines give a core of about 23,000 um2, or 128 by 180 um,
close to the architecture's 127 by 178 um.

Timing
------

By the synthesis estimate of the layout (wires from a rough placement, a clock tree and port
buffers), the 1000 ps clock is met with 2 ps to spare. The plainer timing above, with ideal clocks
and fan-out wires, leaves 837 endpoints below zero, a WNS of -80.6 ps and a TNS of -18,229 ps.
Synthesis trades all spare time for area, so neither figure leaves margin for placement. These
paths are the longest and should be shortened in the RTL before the layout is closed:

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Slack (ps)
     - Suggested change
   * - ranker
     - ``sort_bank[1].sorted`` to ``half_bank[0].merged`` (an earlier RTL showed
       ``octet_bank.sorted`` to ``quad_short`` in the same way)
     - -80.6
     - split the merge of two sorted lists over two stages, or register the compare results first
   * - correlators
     - ``step_copy`` to ``product_high`` and ``product_low`` (operand choice by step, then a 16 by
       8 product)
     - -80.4
     - register the selected operands a cycle ahead, so that the product starts at a register
   * - array columns
     - ``sample_s4_copy`` and ``select_s4_copy`` to ``g_lane[*].product_*`` (weight choice by
       beat, then the 10 by 8 product)
     - -54.8
     - load the 64 selected weight bits into the S4 register, so that S5 holds the product alone
   * - filter
     - ``held_macro`` to ``delta_step``
     - -5.9
     - none needed yet
   * - accumulate
     - ``sum_addend`` to ``write_data`` (64-bit sum)
     - -3.0
     - none needed yet
   * - ingest
     - ``expect_first`` to ``table_measured`` and ``ready_reg``
     - -1.9
     - none needed yet

One more path needs a look although it shows slack here. ``m_axis_tready`` enters at the east
edge and reaches ``u_ingest/ready_reg`` at the west edge through ``report_pop`` and the credit sum,
with no register on the way. Without wires it has 63 ps left after its 500 ps input budget, and
the wire across the core will take most of that. Registering ``report_pop`` in the report unit
(the credit then returns one cycle later) removes the path. The other port-to-port path, from
``rst_n`` to ``s_axis_tready``, has 83.5 ps.

The synthesis also found 98 nets above the slew limit and 3 above the capacitance limit, all in
the ingest's table reads, which are left to the layout's repair.

Threshold flavours
------------------

The library lists put LVT first and SLVT second, and synthesis mixes them by a price on the
leakier cells. With the default price 5.9% of the cells are SLVT, far below the limit of 32%, so no
further limit was set. The script can raise the price if the share grows. An LVT-only build of the
same RTL had 42,795 cells (1.5% more) and met the estimate with 8 ps.

Placed count
------------

The placed count adds to the synthesized cells the scan-enable tree (one buffer for about 22 scan
enable pins, as the first scan insertion on this floorplan gave, since the scan flops replace the
flops one for one), repair and the clock tree (7% of the cells, where the first placement of a
stand-in netlist on this floorplan added 5.5% at placement alone), and five hold buffers for each
of the 968 macro inputs. Tap and fill cells are not counted.

=============================  ===============  ===============
Part                           ``COLUMNS`` = 2  ``COLUMNS`` = 1
=============================  ===============  ===============
synthesized cells                      42,179          46,924
scan-enable buffers                       500             540
repair and clock tree                   3,000           3,300
hold buffers at macro inputs            4,840           4,840
placed estimate                        50,500          55,600
=============================  ===============  ===============

``COLUMNS`` = 2 comes within 1% of the planned 50,000 and ``COLUMNS`` = 1 lies 11% over, so the
default of 2 stands.

Equivalence
-----------

The netlist at ``COLUMNS`` = 2 was proved equal to the RTL in 25 s, with ``scan_en`` held at 0 and
``scan_out`` taken off both sides. The reference holds unknown values, from a constant and from an
index that can pass the end of its range in the flattened top, so an unknown of the RTL was let
match any value. The RTL owners can remove them to make the proof stricter.

Not checked
-----------

- Hold, which synthesis does not time, and the fast corner.
- Layout of this netlist: the slack figures rest on estimated wires and ideal clocks, and the
  macros have a typical view only, so every timing figure here is an estimate.
- The placed-count estimate: the repair share and the scan-enable tree come from a stand-in
  placement, not from this netlist.
- The equivalence of a placed netlist, since no placement of this netlist exists yet.
- The netlist at ``COLUMNS`` = 1 was neither proved nor timed beyond the table above.
- The sign-off early check of the constraints. Both modes were read by the timer on this netlist
  with no warning and a clean setup check in the functional mode. In the shift mode the timer
  leaves 6,034 endpoints behind clock gates untimed, because a gate whose test enable is held at 1
  passes no rising edge there, so the layout flow must time shift paths with ``scan_en`` free.
