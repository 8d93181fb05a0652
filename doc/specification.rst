======================
Bega-BSE specification
======================

Overview
========

Bega-BSE measures the received power of each beam of a 64-beam codebook for up
to 64 sounding users of a 32-antenna array. It takes one subcarrier vector of
32 antennas in 8 cycles and forms B beams of it at once. Each beam sum is
correlated with the sounding reference, the power is summed over the occasion,
and a first-order filter smooths it per user and beam. At each occasion end the
block reports the four strongest beams of that user.

The block is one flat ASAP7 hard macro, ``bega_bse``, clocked at 1.0 GHz. The
chip of a 64T64R radio unit holds two instances, one for each polarization of
the array. Each instance receives its samples from the extraction block, which
abuts its west edge, and sends its reports east to the beam-management
processor on the far side of the die.

You drive the block through one AXI4-Stream input, which carries the sample
vectors and, in band, the codebook writes and the per-user configuration. You
receive one 64-bit report per occasion end on an AXI4-Stream output. The ports
and packet layouts are given in *Bega-BSE interface*.

One vector in 8 cycles is 125 M vectors/s. A 100 MHz carrier at 30 kHz
spacing needs 273 PRBs x 12 subcarriers x 28,000 symbols/s = 91.7 M vectors/s,
which leaves 36% of headroom.

Parameters and sizing
=====================

The package ``bse_pkg`` holds the constants. The top-level parameter
``COLUMNS`` is the number of beams formed at once, called B below.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Name
     - Value
     - Meaning
   * - ``COLUMNS`` (B)
     - 2
     - Beam columns of the combining array. B = 1 also builds and works.
   * - ``GROUPS``
     - 64 / B
     - Beam groups. Group g holds beams g x B to g x B + B - 1, and one
       occasion measures one group.
   * - ``USERS``
     - 64
     - Users, each with a table entry and a history.
   * - ``BEAMS``
     - 64
     - Beams of the codebook.
   * - ``REPORT_DEPTH``
     - 16
     - Entries of the report FIFO (see Report credit and FIFO depth).

A full sweep of the codebook takes 64 / B occasions of one user.

Memories
--------

Seven macros of the PDK hold the state that does not fit in flops. Each one is
used through a wrapper (``bse_sram_codebook``, ``bse_sram_power`` or
``bse_rf_occasion``).

.. list-table::
   :header-rows: 1
   :widths: 14 20 7 12 25 12 10

   * - Memory
     - Macro
     - Count
     - Words x bits
     - Contents of each macro
     - Size (um)
     - Inputs
   * - Codebook
     - ``fakeram7_64x256``
     - 2
     - 64 x 256
     - 32 beams x 32 antennas x 16-bit weights
     - 33.25 x 46.8
     - 264
   * - Filtered power
     - ``fakeram_256x64``
     - 4
     - 256 x 64
     - 16 beams x 64 users x 16 bits
     - 16.72 x 42.0
     - 74
   * - Occasion sums
     - ``fakeregfile_128x64``
     - 1
     - 128 x 64, 1R1W
     - 64 users x 2 columns x 64 bits
     - 8.36 x 33.6
     - 144

Each macro is full at B = 2. The seven macros cover about 6,200 um2 and have
968 inputs, clock pins not counted.

Choice of B
-----------

The memories allow B = 1 or 2 only. B = 3 does not divide the 64 beams, and
B = 4 would need 256 occasion sums in a 128-word macro.

The planned size is about 50,000 placed cells plus the seven macros. Cells are
counted at the first synthesis of the whole RTL at B = 2. The placed count adds
the scan, hold and repair buffers that the trial placement shows. The input
hold of 50 ps of the macros needs about five buffers on each of the 968 inputs,
about 4,800 in all (estimate, from their typical-only timing view). B is set to
whichever of 1 and 2 comes nearer to the planned size. If neither comes near,
the planned size is corrected in the documents, and the design is neither
padded nor cut.

Data flow and units
===================

Data flows from west to east. Each stage carries a valid bit and a copy of the
metadata of the vector, and it loads its registers only on that valid, through
a clock gate. Nothing downstream of the ingest stalls, and each unit takes a
new input at most once in 8 cycles. Back-pressure exists only at
``s_axis_tready``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Work
   * - Ingest
     - ``bse_ingest``
     - Registers the ports, frames the packets, keeps the per-user table,
       assembles codebook words and drives ``s_axis_tready`` from the report
       credit.
   * - Codebook
     - ``bse_codebook``
     - Two codebook macros with their address and write registers, and a
       256-bit weight register at the edge of each column.
   * - Combining array
     - ``bse_array_column`` (x B)
     - Four lanes of complex multipliers, the lane sum, the accumulation over
       the 8 beats of a vector and the rounding to 16-bit I/Q.
   * - Reference
     - ``bse_reference_table``
     - Cosine and sine of the phase index of the vector.
   * - Correlator
     - ``bse_correlator`` (x B)
     - Conjugate multiply with the reference on one shared multiplier, the
       coherent sum over the PRB and the magnitude squared.
   * - Accumulate
     - ``bse_accumulate``
     - Sum of the PRB powers per user and column in the 1R1W macro, and the
       normalization at the occasion end.
   * - Filter
     - ``bse_filter``
     - First-order filter per user and beam in the four filtered-power macros.
   * - Ranker
     - ``bse_ranker``
     - Top four of the 64 filtered powers of the user.
   * - Report
     - ``bse_report``
     - Report FIFO and the AXI4-Stream master with registered outputs.
   * - Clock gate
     - ``bse_clock_gate``
     - Wrapper of the PDK cell ``ICGx1_ASAP7_75t_L``, with ``scan_en`` on its
       test enable.

The metadata of a vector (``bse_vector_meta_t``, 38 bits) travels with its
last beat and is valid with ``beat_vector_end``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Field
     - Bits
     - Meaning
   * - ``user``
     - 6
     - Effective user of the vector (see Per-user table).
   * - ``group``
     - 6
     - Beam group measured.
   * - ``phase``
     - 10
     - Reference phase index.
   * - ``prb_first``
     - 1
     - The vector opens its PRB.
   * - ``prb_end``
     - 1
     - The vector closes its PRB, by PRB end or occasion end.
   * - ``occasion_end``
     - 1
     - The vector ends the occasion.
   * - ``add``
     - 1
     - The occasion sum is added to, not written.
   * - ``cleared``
     - 1
     - The history was cleared before this occasion end.
   * - ``first``
     - 1
     - The group has not been measured since the last history clear.
   * - ``filter_shift``
     - 4
     - Filter shift of the user.
   * - ``norm_shift``
     - 6
     - Normalization shift of the user.

Formats and arithmetic
======================

Results are bit-exact to the reference model. Values are two's
complement unless they are called unsigned. In the formulas, ``>>>`` is an
arithmetic shift right, which rounds toward minus infinity, and ``>>`` is a
logical shift right of an unsigned value. ``sat16`` clamps to -32768 to 32767
and ``sat32`` clamps to -2^31 to 2^31 - 1. A quotient of indices, such as
b / B, is an integer division.

Samples and weights
-------------------

A sample x has 10-bit I and Q, each in -512 to 511. A weight w has 8-bit I and
Q. Because the codebook holds conjugated weights, the lanes multiply without a
conjugate::

   zr = xi*wi - xq*wq
   zi = xi*wq + xq*wi

The bit layout of samples and weights in the packets is given in
*Bega-BSE interface*, section Ingest stream.

Codebook layout
---------------

Beam b is formed by column c = b mod B of group g = b / B. Each beam is held
as two words, one for antennas 0 to 15 (h = 0) and one for antennas 16 to 31
(h = 1). Beam b lies in macro b mod 2 at word address (b / 2) x 2 + h, and
antenna a uses weight a mod 16 of its word. The layout is the same at B = 1 and
B = 2. At B = 2, macro c serves column c. At B = 1 the one column reads macro
g mod 2 at word (g / 2) x 2 + h.

Each column reads its macro at positions 0 and 4 of a vector, with h = 0 and
h = 1. Beat k of the vector then uses weights 4 x (k mod 4) to
4 x (k mod 4) + 3, and lane l of beat k (antenna 4k + l) uses weight
4 x (k mod 4) + l.

Beam sum
--------

A column adds its four lane products over the 8 beats of a vector into an
accumulator ``acc`` that loads on beat 0. The beam sum is rounded half up at
bit 7 and saturated::

   y = sat16((acc + 64) >>> 7)      for each of I and Q

Reference table
---------------

The reference for phase index k of the 1024-point circle is::

   rc = round(511 * cos(2*pi*k/1024))
   rs = round(511 * sin(2*pi*k/1024))

Both are 10-bit signed with an amplitude of 511. No exact half occurs on this
grid, and the model computes the rounding as floor(v + 0.5). The model also
writes the table that the RTL includes.

Correlator
----------

Each beam sum is multiplied by the conjugate of the reference::

   pi = yi*rc + yq*rs
   pq = yq*rc - yi*rs

The coherent sum of each column starts at 0 on the first vector of a PRB and is
saturated after the add of each vector::

   c = sat32(c + p)      for each of I and Q

On the vector that closes the PRB (PRB end or occasion end), the coherent sum
is scaled and squared::

   s     = sat16(c >>> 13)      for each of I and Q
   power = si*si + sq*sq        32-bit unsigned

The power is at most 2^31, which it reaches exactly when both parts of s are
-32768. It must be carried unsigned into the accumulate unit, because a signed
or 31-bit register would turn the strongest beam into the weakest.

Occasion sum
------------

The sum of user u and column c is word u x 2 + c of the 1R1W macro. At B = 1
only word u x 2 is used. At each PRB end::

   sum = add ? sum + power : power      64-bit unsigned

Normalization
-------------

At the occasion end, after the power of the closing PRB has been added, the sum
of each column is scaled to 16 bits::

   S = min(sum >> norm_shift, 65535)    16-bit unsigned, norm_shift 0 to 63

Filter
------

The filtered power P of user u and beam b is a 16-bit unsigned value. It lies in
filtered-power macro b / 16, at word u x 4 + (b / 4) mod 4, in lane b mod 4
(bits 16l + 15 to 16l of the word).

At an occasion end the filter updates the B measured beams b = g x B + c::

   P' = S                              if cleared or first
   P' = P + ((S - P) >>> filter_shift)  otherwise, S - P as 17-bit signed

The shift is 0 to 15. If the occasion carries ``cleared``, all other beams of
the user are set to 0 as well. The floor keeps P' between S and P. P' therefore
stays within 0 to 65535 and needs no saturation.

The filter reads the four words of the user from all four macros in four
cycles and writes back the word that holds the measured beams. A cleared occasion skips
the reads and writes all four words of each macro. Either case takes at most
5 macro cycles, within the 8 cycles between two occasion ends.

Ranking
-------

The ranker orders the 64 values of the user after the update. A larger P ranks
higher, and equal values rank the lower beam index first. The ranking key is
the 22-bit value {P, 63 - b}, and the four largest keys give ranks 0 to 3. The
index decides ties because the filter delivers the beams in the order of its
reads (beams 0 to 3, 16 to 19, 32 to 35 and 48 to 51 first), not by index.

Report word
-----------

A report carries the user and group of the occasion, the beams of ranks 0 to 3,
the full P of the rank-0 beam and bits 15 to 4 of the P of the rank-1 beam. The
bit positions are given in *Bega-BSE interface*, section Report stream.

Widths
------

The widths follow from the bounds below. Products and sums of the array are
exact.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Quantity
     - Bound
     - Width
   * - Lane product, each part
     - Two products of 512 x 128, at most 2^17
     - 19 bits signed
   * - Column accumulator
     - 32 antennas x 2^17 = 2^22
     - 24 bits signed
   * - Beam sum
     - 2^22 >>> 7 = 2^15, clipped to 32767
     - 16 bits signed
   * - Conjugate product, each part
     - 32768 x (abs(rc) + abs(rs)) <= 32768 x 723 < 2^25
     - 26 bits signed
   * - Coherent sum
     - Saturates, after about 90 full-scale vectors
     - 32 bits signed
   * - Coherent result s
     - Saturates, after about 12 full-scale vectors
     - 16 bits signed
   * - PRB power
     - 2 x 2^30 = 2^31
     - 32 bits unsigned
   * - Occasion sum
     - 273 PRBs x 2^31 < 2^40, and a wrap needs 2^33 PRBs
     - 64 bits unsigned
   * - S and P
     - Clipped by the normalization
     - 16 bits unsigned

Per-user table
==============

The ingest holds an entry for each of the 64 users in flops with a synchronous
reset. All reads and updates happen at the ingest in stream order, and no unit
downstream reads the table.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 60

   * - Field
     - Bits
     - Reset
     - Meaning
   * - ``pointer``
     - 6
     - 0
     - Group that the next occasion of the user measures.
   * - ``group``
     - 6
     - 0
     - Group of the open occasion.
   * - ``filter_shift``
     - 4
     - 0
     - Shift of the filter.
   * - ``norm_shift``
     - 6
     - 0
     - Shift of the normalization.
   * - ``open``
     - 1
     - 0
     - An occasion of the user is open.
   * - ``has_sum``
     - 1
     - 0
     - The occasion-sum words of the user hold a sum of the open occasion.
   * - ``cleared``
     - 1
     - 1
     - The history has been cleared since the last occasion end of the user.
   * - ``measured``
     - ``GROUPS``
     - 0
     - One bit per group, set once the group has been measured since the last
       history clear.

Beside the table the ingest tracks the open PRB with ``prb_open`` (reset 0) and
``prb_user``, which is unused while ``prb_open`` is 0.

Reads and commits
-----------------

At position 0 of a sample vector the ingest chooses the effective user u. It is
``prb_user`` while a PRB is open, and the TUSER user otherwise. The ingest reads
entry u and selects the group, which is ``group`` if the occasion is open and
``pointer`` if not. It also reads ``first`` as the inverse of
``measured[group]``. Nothing is written at this point. The selected group goes
with the beats of the vector to the codebook, and the values that were read
travel with the packet.

The table changes only on the last beat of a good packet, which is the beat at
the last position of its type (7, 3 or 0) that carries TLAST. A packet that is discarded changes no state
at all, neither the table, the PRB tracking, the codebook nor the credit.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Event on a good last beat
     - Update for user u
     - Carried with the vector
   * - Sample vector, ``open`` = 0
     - ``open`` = 1, ``group`` = selected group, ``pointer`` =
       (``pointer`` + 1) mod ``GROUPS``
     - ``group``, ``phase``, ``first``, ``prb_first``
   * - Sample vector, ``open`` = 1
     - None
     - ``group``, ``phase``, ``first``, ``prb_first``
   * - Sample vector with PRB end or occasion end
     - ``has_sum`` = 0 at an occasion end and 1 otherwise, ``prb_open`` = 0
     - ``add`` (``has_sum`` before the update)
   * - Sample vector with neither flag
     - ``prb_open`` = 1, ``prb_user`` = u
     - None
   * - Sample vector with occasion end
     - ``open`` = 0, ``cleared`` = 0, ``measured[group]`` = 1, one report
       credit taken
     - ``cleared`` and ``first`` (before the update), both shifts
   * - User configuration
     - ``pointer`` = TDATA[5:0] mod ``GROUPS``, both shifts, and with TDATA[16]
       also ``cleared`` = 1 and all ``measured`` bits 0
     - None
   * - Codebook write
     - None (the word is written to its macro)
     - None

All rows that match a packet apply. ``prb_first`` is the inverse of
``prb_open`` as read at position 0. A one-vector occasion that starts with ``open`` = 0 both opens and closes. Its
pointer advances, and ``open`` ends at 0. A configuration applies to the user
in its TUSER field and is not redirected to the user of an open PRB. It leaves
``open``, ``group`` and ``has_sum`` unchanged.

The rules have these consequences:

* A configuration changes the group from the next occasion of the user on. An
  open occasion is measured on one group throughout.
* The shifts apply to the occasion whose end follows the configuration.
* A history clear applies to the occasion whose end follows it. An occasion end
  that has already been ingested keeps the bits that it carries.
* A vector inside a PRB of another user is processed as the user of the PRB.
  The table, the codebook group and the sums then agree.
* The first measurement of each group after a history clear writes S directly.
  A stronger beam of a later group therefore leads after one sweep.

Report credit and FIFO depth
============================

The ingest keeps a credit of free entries of the report FIFO. The credit resets
to ``REPORT_DEPTH``. It drops by one when a good occasion-end vector commits at
S0. When a report moves from the FIFO storage into the output register, the
report unit sets its ``report_pop`` register, and the credit rises by one in the
cycle after. The return is registered to keep ``m_axis_tready`` off the path
across the die to the ingest. The ready register loads 1 when the credit after
the update of this cycle is above 0, and 0 otherwise or in reset.
``s_axis_tready`` is this register ANDed with ``rst_n``. Back-pressure on the
reports therefore stops the ingest, and no beat or report is dropped.

The depth is set so that a consumer that is always ready never throttles the
input. Let L be the latency in cycles from the commit of an occasion end at S0
to the write of its report into the FIFO. With one-vector occasions, occasion
ends come at most once in 8 cycles. At most ceil(L / 8) + 2 credits are then
held. One extra is the report that waits to move into the output register, and
the other is the return still held in ``report_pop``. The registered ready lets
at most one more beat in after the last credit is taken, but that beat cannot
end an occasion, because occasion ends are at least 8 beats apart. The ready
margin is therefore 0, and the rule is::

   REPORT_DEPTH >= max(8, ceil(L / 8) + 2 + 0)

``REPORT_DEPTH`` = 16 meets the rule for any L up to 112 cycles. L is 48 cycles
at B = 2 (see Latency). At most 8 credits are then held, half the depth, and
one-vector occasions run at the full rate of one vector in 8 cycles.

Reset
=====

``rst_n`` is synchronous and active low. It is registered at the port
(``reset_port``), registered again once for each unit instance
(``reset_<unit>``), and registered a third time inside each unit
(``reset_local``, replicated as needed). These registers are kept through
synthesis. Control state (valid bits, counters, the per-user table, the credit
and the FIFO) is reset from ``reset_local``; the table from its eight copies of
it, one for each block of eight users, which also open that block's clock gate
(release 1.2). Datapath registers have no reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Effect, with rst_n first sampled low at edge r
   * - before r
     - ``s_axis_tready`` is low as soon as ``rst_n`` falls, through the AND.
   * - r
     - ``reset_port`` is set. The report unit's ``m_axis_tvalid`` register
       is cleared from ``rst_n`` directly (release 1.1).
   * - r + 1
     - All ``reset_<unit>`` registers are set.
   * - r + 2
     - All ``reset_local`` registers are set.
   * - r + 3
     - Control state is cleared. The ready register is low from here on.

The minimum reset is ``rst_n`` low for 4 consecutive edges (r to r + 3). Three
register levels (port register, per-unit register, unit copy) and the edge at
which the control state loads the reset make the four. With a shorter pulse,
``rst_n`` would rise while the ready register is still high, and the ingest
would take beats that its reset then clears. After ``rst_n`` is first
sampled high at edge h, the control state of all units leaves reset at edge
h + 3, and the ready register is set at the same edge.

In release 1.0 the ``m_axis_tvalid`` register was cleared with the rest of the
control state at edge r + 3, so a report could be offered and taken at edges
r + 1 to r + 3. The AMBA AXI4-Stream Protocol Specification (section on reset)
requires a transmitter to drive TVALID low during reset, and a protocol
checker on the chip flags those cycles. Release 1.1 therefore clears the
``m_axis_tvalid`` register at every edge at which ``rst_n`` is sampled low, by
one more term in its next state. The register still drives the port, because
the port budgets of ``rst_n`` (500 ps) and ``m_axis_tvalid`` (500 ps) leave no
room for a path from the input to the output. The reset distribution, the
minimum reset length and every other register are unchanged. A report that is
not taken by edge r is discarded with the rest of the FIFO at edge r + 3, as in
release 1.0.

A reset discards all vectors and reports in flight and returns each user to
the reset values of the per-user table, with its history cleared. The macros
keep their contents, and the codebook survives a reset. The occasion sums and
filtered powers also stay in their macros, but they are never read before they
are rewritten, because each user starts with ``has_sum`` = 0 and
``cleared`` = 1. No clear sweep runs after reset for this reason. After power-up
or a scan test (shift or capture), the codebook is undefined until you write
it.

A codebook write whose last beat was taken before ``rst_n`` falls always
reaches its macro. The write reaches the macro pins at S2 of its last beat and
is written at the end of that stage, three edges after the beat is taken. The
reset clears the control of the ingest and the codebook at edge r + 3, which is
at least four edges after that beat, because ``rst_n`` was high when it was
taken.

The type of a packet is fixed by TUSER[1:0] of its first beat alone, and the
ingest ignores these bits on the later beats. The first beat taken after a
reset is a first beat, so it also fixes the type of the rest of a cut packet.
Because TUSER[1:0] is held over a packet, that rest keeps the type of the cut
packet. The rest of a cut packet of at most L beats ends before its length is
complete and is discarded. The rest of a late packet is framed anew and is good
if exactly L beats of it follow the reset.

The block has one clock and one reset. This reset is therefore the reset of
its only clock domain. What is seen at the ports during and after a reset is given in
*Bega-BSE interface*, sections Reset in the middle of a packet, Reports during
reset and First access after reset.

Latency
=======

Stage Sn is the n-th cycle after S0, the cycle in which the last beat of a
vector is held in the port registers. The table follows that beat, and each
register is listed at the stage in which its output holds the value. The ingest
commits the table update and takes the report credit at the end of S0.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Stage
     - Unit
     - Registers
   * - S0
     - Ingest
     - Port registers
   * - S1
     - Ingest
     - Beat stream with its group and metadata, assembled codebook word
   * - S2
     - Codebook
     - Address and write registers beside each macro, beat stream
   * - S3
     - Codebook
     - Macro output, beat stream at the columns
   * - S4
     - Array column
     - Weight register at the column edge, column copy of the sample
   * - S5
     - Array column
     - 16 lane products
   * - S6
     - Array column
     - Lane sums
   * - S7
     - Array column
     - 24-bit accumulator
   * - S8
     - Array column, reference table
     - Rounded beam sum, reference cosine and sine with the metadata
   * - S19
     - Correlator
     - PRB power, 11 cycles after the beam sum
   * - S25
     - Accumulate
     - Normalized sums S of the occasion, 4 + B cycles after the PRB power
   * - S30 to S33
     - Filter
     - Filtered powers of the user, one word of each macro per cycle,
       starting 5 cycles after the sums
   * - S48
     - Ranker
     - Report word, 18 cycles after the first word of the filter
   * - S49
     - Report
     - FIFO entry
   * - S50
     - Report
     - ``m_axis_tvalid`` and ``m_axis_tdata``, when no older report waits and
       the output register is empty or its report is taken at that edge

The reference table takes the metadata at S1 and delivers it at S8 beside the
beam sum.

The commit of an occasion end at the end of S0 and the write of its report into
the FIFO at the end of S48 are 48 cycles apart at B = 2. At B = 1 the
accumulate takes one cycle less, and the report is written at the end of S47.

Timing plan
===========

The block is timed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV on cells
and nets, and for hold also at the fast corner. The setup uncertainty is 30 ps
and the hold uncertainty 8 ps. SLVT cells may be at most 32% of all cells. LVT
is the base flavour and the first one given to synthesis.

Stage budget
------------

A stage is the logic between two flops in one cycle. The budget below uses an
LVT scan flop of the PDK at the slow corner with a typical slew and load. The
skew between neighbouring flops and the unshared clock path across the block
are assumptions.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Neighbours (ps)
     - Across the block (ps)
   * - Clock period
     - 1000
     - 1000
   * - Setup uncertainty
     - -30
     - -30
   * - Clock to output of the launching flop
     - -80
     - -80
   * - Setup of the capturing flop
     - -30
     - -30
   * - 5% OCV on the remaining 860 ps
     - -43
     - -43
   * - Skew
     - -15
     - -80
   * - 5% OCV on 120 ps of unshared clock path, both ends
     - 0
     - -12
   * - Logic and wire
     - about 800
     - about 725

A 10x8 multiply and its lane sum therefore take one stage each, and no stage
holds more than one carry chain of 24 bits or more.

Fixed paths
-----------

Two paths are held to one cycle with no multicycle exception.

1. Valid fan-out. The S1 valid register of the ingest and its pipelined copies
   reach all enables and clock gates of the array and the correlator in one
   cycle. The valid of each stage is replicated per column and again, so that
   no copy drives more than about 32 loads. The copies stand beside the gates
   that they drive, and synthesis is told to keep them.
2. Codebook read. The address register at S2 stands beside its macro, and the
   read data crosses one short wire to the weight register at the column
   edge. The clock to output of the macro is 218 ps in its typical-only view,
   and it is derated by 10% to 240 ps. After 30 ps of setup uncertainty, 30 ps of
   setup, OCV and skew, about 650 ps remain for the wire (estimate, from the
   typical-only view). Each codebook macro therefore abuts its column, with
   its pins facing the column.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers. Each data
port has a register next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Ports
     - Budget
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``,
       ``s_axis_tlast``
     - Arrive 350 ps after the clock.
   * - ``s_axis_tready``
     - Must be out 350 ps before the next edge.
   * - ``m_axis_tvalid``, ``m_axis_tdata``
     - Must be out 500 ps before the next edge.
   * - ``m_axis_tready``
     - Arrives 500 ps after the clock.
   * - ``rst_n``
     - Arrives 500 ps after the clock.
   * - ``rst_n`` to ``s_axis_tready``
     - 1000 - 500 - 350 = 150 ps through the AND, the only port-to-port path
       of the block.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 2 ns each in the shift mode at 100 MHz.

``scan_en`` is not registered. It reaches all scan flops and clock gates through
a buffer tree, because a port register would shift chain data onto the
scan-enable pins.

Clocking
========

The block has one functional clock, ``clk`` at 1.0 GHz. It enters at the north
center and reaches all register and macro clock pins within 350 ps at the slow
corner, with at most 80 ps of skew, so that it balances with the neighbours that
share this clock without synchronizers. The eight macro clock pins (``clk`` of
the six single-port macros, and ``rclk`` and ``wclk`` of the 1R1W) hang on the
register tree, not on a separate tree.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Mode
     - Clock period
     - ``scan_en``
     - Use
   * - ``func``
     - 1000 ps
     - 0
     - Operation and scan capture
   * - ``shift``
     - 10 ns
     - 1
     - Scan shift

Each register bank of a stage is clocked through a ``bse_clock_gate`` that a
replicated valid copy enables. From release 1.2 each block of eight users of the
per-user table has a gate too, open in reset and for a commit to one of its
users (see Release 1.2). Other control flops (valid bits, counters) are not
gated. ``scan_en`` drives the test enable of the clock gates and opens them
while the chains shift.

From release 1.2 the eight macro clock pins come about 40 to 55 ps before the
registers' mean arrival at the slow corner, within the skew limit over
registers and macro pins, which moves hold margin from the macro inputs to the
macro outputs (see Release 1.2).

Clock transition
----------------

Sign-off holds the clock pins of the registers to 60 ps of slew at the typical
corner (TT). The tree is built and checked at the slow corner (SS), so the
limit is carried over with the smallest ratio of slow to typical slew that the
tree shows. Wires do not slow down with the corner, so the ratio is lowest on
the long nets of the trunk and the leaf buffers' inputs. Over the 13,344 pins
of the routed tree of commit f09602a the ratio lies between 1.14 and 1.51
(median 1.38), which gives::

   S_clock = 60 ps * 1.14 = 68 ps   (slow corner)

Both modes set ``set_max_transition -clock_path 68``. The limit binds every pin
of the tree, that is buffer inputs, clock-gate pins and register and macro
clock pins, at every corner, and the tree is built to meet it at the slow
corner. The clock script of the layout flow reads the slew at each of these
pins in both modes at the slow, typical and fast corners, and fails above the
limit.

Floorplan
=========

Outline
-------

The core is a rectangle whose north-south side is 1.4 times its east-west side.
The west and east edges are the long ones. Its size follows from a starting
utilization of 54%, counted over the core with standard cells and macros::

   A_core = (A_cells + A_macros) / 0.54
   W      = sqrt(A_core / 1.4)
   H      = 1.4 * W

The macros cover 2 x 33.25 x 46.8 + 4 x 16.72 x 42.0 + 8.36 x 33.6 =
6,202 um2. With the starting estimate of 6,000 um2 of cells, A_core is about
22,600 um2, which gives a core of about 127 um by 178 um. The cell area of the
frozen netlist replaces the estimate at RTL freeze, and the outline is then
fixed from it.

The frozen netlist (RTL of commit 7279709, synthesized at B = 2) has 7,479 um2
of standard cells once each flop is counted as its scan twin. With the macros
that gives::

   A_core = (7,479 + 6,202) / 0.54 = 25,335 um2
   W      = sqrt(25,335 / 1.4)     = 134.5 um
   H      = 1.4 * 134.5            = 188.3 um

On the placement grid (sites of 0.054 um, rows of 0.27 um) the core is
134.514 by 188.46 um, and with a core margin of 2.16 um on each side the die
is 138.834 by 192.78 um. This outline is the goal from RTL freeze on.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - West edge, middle
     - Ingest pins, the ingest with its per-user table and the codebook write
       staging
   * - North-west and south-west corners
     - Codebook macros 0 and 1, mirrored so that their pins face east
   * - Center, north and south halves
     - Array column 0 (north) and column 1 (south), each against its codebook
       macro, with its correlator east of it
   * - Center-east
     - Reference table, accumulate unit and the 1R1W macro
   * - East
     - Filter and ranker between the four filtered-power macros, which form two
       stacks with their pins facing the logic
   * - East edge, middle
     - Report FIFO and the report pins
   * - North edge, center
     - Clock pin
   * - South edge
     - Scan pins

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Side
     - Ports
     - Pins
   * - West, middle
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata``,
       ``s_axis_tuser``, ``s_axis_tlast``, and ``rst_n`` beside
       ``s_axis_tready``
     - 104
   * - East, middle
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata``
     - 66
   * - North, center
     - ``clk``
     - 1
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33

Routing layers
--------------

Signals route on M1 to M7. The router is given M2 to M7, and M1 carries only
the cells' own pins and the rails. M8 and M9 carry the power grid.

Power grid
==========

The standard-cell rails run on M1 and M2, and the main grid runs on M8 and M9.
Straps below M8 are added only where the grid must reach the rails and the
power pins of the macros on M4. The block is fed at its M9 pins.

Static IR drop must be at most 2% on each rail, which is 12.6 mV at 0.63 V.
The analysis feeds the block only at the points where the chip connects to its
M9 pins. The integration notes state these points and the drop of the block
alone, so that the chip can budget the rest. The analysis uses 2.0 mW for each
codebook macro, 0.6 mW for the 1R1W and 0.3 mW for each filtered-power macro,
5.8 mW for the seven macros. The cells take their activity from the sustained
workload run of the testbench.

Test
====

All flops are scan flops, in 16 chains of equal length that are stitched by
placement. The macros are not in the chains. The scan flop of the PDK has only
an inverted output. A chain therefore inverts at each flop, and the scan shift
simulation allows for it. The chains exist only in the layout, not in the RTL.

Shift runs at 100 MHz with ``scan_en`` high, which also opens the clock gates.
Capture runs at the functional period in the ``func`` mode.

Release 1.2
===========

Release 1.2 implements the function of release 1.1 again, on a new layout with
the same ports, pin order, outline and LEF, to remove most of the delay cells
and cut the power. Its targets:

- at most 2,000 delay cells (HB1 to HB4) in the final layout, against 5,063 in
  release 1.0. The plan first expected most of them ahead of the 968 macro
  inputs; the breakdown below shows two thirds of them on scan hops, and the
  work follows the breakdown;
- a cell area of at most 7,900 um2 (release 1.0: 8,153.3 um2);
- the cells' power on the sustained workload at the typical corner at least
  5% below that of the first 1.2 layout, which only folds the 1.1 change in.
  The exact target is that layout's figure less the cuts that its power report
  by group names, each with its size. The macros' share is reported apart as
  an estimate and is not a target, because their models are typical-only and
  charge clock-pin energy at every edge;
- every limit and own check of release 1.1 still met.

The hold that each macro input needs at the fast corner is broken down first,
and the changes follow the sizes of its terms: an earlier clock at the macro
clock pins within the insertion and skew limits, macros and their launch
registers on shared branches of the tree, and the data path (launch registers,
repair margin, delay cell choice, shared delays). Threshold recovery on the
routed database then moves cells to a higher threshold where both corners keep
their slack.

Changes planned from the first 1.2 layout
-----------------------------------------

The first 1.2 layout folds the 1.1 change in and keeps the 1.0 flow. Its
delay cells and its power, read by group before any change, decide the
changes below. The figures in this section are those of the release 1.0
sign-off run (``runs/2026-12-24-release.rst``), read by group.

*Where the delay cells stand.* Of the 5,063 delay cells of release 1.0, 3,210
pad scan hops (a scan flop's scan input fed by the previous flop of its
chain), 1,107 pad other register inputs, 686 pad macro inputs and 60 serve
several of these. The hold repair pads each end to a margin of 10 ps. At the
clock-tree stage, 2,540 scan hops got a delay cell, and before it about 2,200
of them already had between 0 and 10 ps of hold slack: they were padded for
the margin alone. Of the 11,868 scan hops, 4,644 join flops on different leaf
nets of the tree, and these hold 2,484 of the 2,540 padded hops.

*Changes to the data path of hold.*

1. The repair margin comes down to the largest difference between the flow's
   hold slack and the sign-off's, compared endpoint by endpoint (every endpoint
   under 30 ps at sign-off, both modes, both corners, by class: scan hops,
   register inputs, macro inputs) on the first 1.2 layout. The flow's final
   timing is at most 5.7 ps more optimistic than the sign-off's there, so the
   margin is 6 ps, and hold is repaired once, on the global routes, and again
   on the extracted routes wherever an end is under the margin. The clock-tree
   stage repairs setup only, because padding on estimated wires left ends that
   the global routes padded a second time.
2. After the tree is built and before any hold repair, each chain is ordered
   again so that flops on one leaf net follow each other. Each chain keeps its
   flops (so its length of 741 or 742), its ports, its first and its last flop.
   A hop within one leaf net sees almost no skew. The scan shift check reads
   the new order.
3. Hold is padded with delay cells only (HB1 to HB4 in RVT, plain buffers
   barred while hold is repaired), so that every padding cell is counted. The
   repair takes the smallest cell that covers an end: HB1 gives 14.8 ps at the
   fast corner and 28.3 ps at the slow one for 0.058 um2, HB4 37.8 and 74.8 ps
   for 0.102 um2.
4. The macro clock pins are tapped earlier than the registers' mean, within
   the insertion and skew limits at the slow corner as the clock script
   measures them over registers and macro pins. At the fast corner the tree
   runs at about 0.6 of its slow delay, so 50 ps at the slow corner buy about
   30 ps of hold at the macro inputs.

*Where the power goes.* The cells took 16.9 mW of the 45.2 mW: 8.5 mW in the
registers, 4.4 mW in combinational logic, 3.7 mW in the clock tree and
0.2 mW in the delay cells; 0.06 mW of it is leakage at the typical corner.
The 3,556 flops of the ingest that take the clock ungated draw 4.5 mW,
almost all of it clock-pin energy, while their outputs switch for 0.002 mW:
they are the per-user table, which changes only on the last beat of a good
configuration or vector packet of its user and holds its value in every other
cycle.

*Change to the RTL.* Each of the eight blocks of eight users that already
have their own copy of the table reset gets a clock gate of the library
(``bse_clock_gate``), in ``bse_ingest``. Its enable is the OR of the block's
reset copy, a configuration commit to a user of the block (the user of the
configuration packet) and a vector commit of a user of the block (the vector's
effective user ``held.user``, the same one that the next-state logic decodes,
so an occasion end inside another user's PRB opens the right block); its test
enable is ``scan_en``, as for every other gate. The table registers of the block take the gated clock, and their next
state is that of release 1.1 under the same priority (reset, configuration,
vector). The table's behaviour at the ports is unchanged; only the clock-pin
energy of the idle blocks goes. A block's clock then runs in about one cycle
in eight, and at most one block is open in a cycle outside reset.

*Threshold recovery.* After routing, cells move to RVT where setup at the slow
corner keeps a margin of 5 ps. Cells of the clock network (buffers, gates,
macro taps) stay, since their delay moves insertion, skew and clock-path slew,
which no slack shows; the clock script checks these after the recovery. RVT is
30 to 45% slower at the slow corner, so cells move first where their worst
path keeps its margin even if every cell on it moves, and then in batches that
are taken back if setup falls under the margin. Hold only gains, and any end
left under the hold margin is padded on the extracted routes. The flops are LVT, and an
RVT flop takes about 3 to 7% less clock-pin energy at the typical corner
(library, clock slew 10 to 40 ps), so this also cuts register power; leakage
at the typical corner is too small to count.

Clock plan and figures of release 1.2
-------------------------------------

*Clock plan.* The tree is built for the registers as before (BUFx12, M5
wires, skew bound of 50 ps). Each of the eight macro clock pins then hangs on a
buffer chain of its own that branches from the ungated tree one to two stages
ahead of an aim 50 ps before the registers' mean arrival at the slow corner.
The limits stay those of the clock script over registers and macro pins at
the slow corner: 350 ps of insertion and 80 ps of skew. The final layout has
the registers at 254.8 to 286.4 ps and the macro pins at 224.7 to 249.0 ps
(61.6 ps of skew, 286.4 ps of insertion); at the fast corner 149.4 to 170.3 and
136.4 to 149.4 ps. Without OCV the macro pins arrive 4 to 29 ps before their
launch registers at the fast corner, where they came 0 to 17 ps after them in
the first 1.2 layout: the 50 ps at the slow corner are worth about 30 ps of
hold at the fast one.

*Hold at a macro input.* At the fast corner, func mode, the check is met when
launch clock + clock-to-output + logic + wire + padding is at least capture
clock + 50 ps (the macro's hold, typical-only view) + 8 ps (uncertainty) -
common-path credit. In the first 1.2 layout the capture clock came 22 to 35 ps
after the launch clock (OCV included), the credit was 6 to 18 ps, the LVT
launch register gave about 30 ps and logic and wire 7 to 50 ps, so the padding
averaged 44.4 ps over the 904 timed inputs (886 delay cells) and the slack
39.1 ps. In the final layout the capture clock comes up to 9 ps before to 15 ps
after the launch clock, the RVT launch registers give about 40 ps, and the
padding averages 18.1 ps (505 delay cells), with a worst slack of 14.7 ps at
the sign-off's parasitics. The 64 mask inputs of the occasion-sum macro are
tied and have no check.

*Hold elsewhere.* Scan hops and register inputs need a few ps at most where
launch and capture share a leaf of the tree. With the chains ordered by leaf,
the margin at 6 ps and RVT before any padding, the final layout has 463 delay
cells on scan hops and 663 on register inputs (3,156 and 719 in the first 1.2
layout), 481 at macro inputs and 6 shared; 1,613 in all.

*Power.* On the sustained workload at the typical corner the cells take
10.854 mW against 16.959 mW in the first 1.2 layout. The registers fell from
8.504 to 4.087 mW and the clock tree from 3.828 to 2.232 mW, both from the
table's gates (the table's 3,520 flops and the tree to them now clock only
when a block is open); the delay cells from 0.154 to 0.096 mW; combinational
logic stayed at 4.44 mW; leakage fell from 0.065 to 0.047 mW with 74% of the
cells in RVT. The target, 12.97 mW, was the first layout's figure less the two
cuts that its report named (3.90 mW for the table's flops, 0.08 mW for the
delay cells); the tree behind the new gates was not counted in it. The macros'
28.3 mW is unchanged and remains an estimate.

Release 1.3: the 1.1 GHz grade
==============================

Release 1.3 adds a second grade of the macro, ``bega_bse_fast``, which lays out
the same RTL at 1.1 GHz behind the same LEF, so that a chip with the faster
clock places it exactly where the 1.0 GHz macro stands. The 1.0 GHz grade
``bega_bse`` stays the layout of release 1.2, byte for byte, and
``make signoff`` compares its final DEF with the checksum in
``views/bega_bse.def.sha256``. The fast grade has its own constraints
(``flow/constraints/bega_bse_fast.func.sdc``), design file, settings file
(``flow/config_fast.tcl``), build folder (``build/fast``) and timing models. It
shares the floorplan, the pins, the shift constraints and every flow script.

Limits of the fast grade
------------------------

The limits are those of ``bega_bse`` with two changes. The func period is
909 ps. The reset and the scan ports in the func mode have 455 ps outside the
macro instead of 500 ps. The two stream interfaces keep their absolute
budgets (350 ps on ``s_axis``, 500 ps on ``m_axis``), because those follow from
where the neighbours stand, which a faster clock does not move. Uncertainty,
OCV, the skew and insertion limits, the SLVT share, the IR drop, the routing
layers, the die and the throughput of 8 cycles per vector stay. At 8 cycles a
vector the grade takes 137.5 M vectors/s.

Stage budget at 909 ps
----------------------

With the items of the stage budget above (Timing plan), the logic and wire
between neighbouring flops fall from about 800 to about 715 ps, and across the
block from about 725 to about 640 ps:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Neighbours (ps)
     - Across the block (ps)
   * - Clock period
     - 909
     - 909
   * - Setup uncertainty, clock to output, setup
     - -140
     - -140
   * - 5% OCV on the remaining 769 ps
     - -38
     - -38
   * - Skew, and OCV on the unshared clock path
     - -15
     - -92
   * - Logic and wire
     - about 715
     - about 640

Port budgets at 909 ps
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Outside the macro
     - Inside the macro, less 30 ps of uncertainty
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``
     - 350 ps after the edge
     - 529 ps to the port register
   * - ``s_axis_tready``
     - 350 ps before the next edge
     - 529 ps from the register
   * - ``m_axis_tvalid``, ``m_axis_tdata``
     - 500 ps before the next edge
     - 379 ps from the register
   * - ``m_axis_tready``
     - 500 ps after the edge
     - 379 ps into the report logic
   * - ``rst_n``, and ``scan_en``, ``scan_in``, ``scan_out`` in func
     - 455 ps
     - 424 ps
   * - ``rst_n`` to ``s_axis_tready``
     - 455 ps and 350 ps
     - 909 - 455 - 350 - 30 = 74 ps through the AND

The path from ``rst_n`` to ``s_axis_tready`` takes about 60 ps inside the macro.
With 500 ps on the reset it would keep 29 ps, which no layout reaches, so the
fast grade needs the chip's reset at the pin 45 ps earlier than the 1.0 GHz
grade does. This is a requirement of the fast grade on the chip, and
*Bega-BSE integration notes* state it. The shift mode is the same for both
grades.

Clock plan of the fast grade
----------------------------

The tree, the macro clock chains and their 50 ps advance are those of release
1.2. Each ps of the advance is worth about 0.6 ps of hold at the macro inputs
at the fast corner, so it stays. In the 1.2 layout the registers arrived at
255 to 286 ps at SS and the macro pins at 225 to 249 ps, so 62 of the 80 ps of
skew were spent, and no register may arrive more than 80 ps after the earliest
macro pin, about 305 ps. A late capture register can therefore gain at most
about 18 ps by clock scheduling. The plan closes every class without
scheduling, by synthesis for 909 ps, sizing and the flow's repair first, then
SLVT on the critical cones (at most 32% of the cells, LVT the base) and the
placement of the critical units, and RTL only for a class that these leave
failing.

SLVT is chosen with hold in view. A flop made SLVT shortens its own scan hop,
and the macro inputs need 50 ps of hold, so a flop that launches a scan hop or
a macro input with less than the 6 ps margin at the fast corner stays off
SLVT. ``make slvt-hops`` reads every SLVT flop's scan hops and macro inputs at
the fast corner on the sign-off's parasitics and fails under the margin. Hold
is repaired as in release 1.2, with threshold recovery before the padding, the
6 ps margin and at most 2,000 delay cells.

Figures of the fast grade
-------------------------

Synthesized for 909 ps, the netlist has 43,945 cells. Before the clock-tree
stage's setup repair, 46 endpoints failed at the slow corner, 42 of them in
the complex multiply of the array columns (a select copy that drives 16 to 19
pins at the head of a 24-cell path, -62.1 ps at worst). The repair closed every
class. The ranker's final merge and the valid copies, which the 1.2 layout had
put nearest to failing, were not within 100 ps. The final layout has setup
+14.7 ps at SS and hold +8.2 ps at FF in the sign-off, the registers at 263.6
to 305.7 ps and the macro pins at 240.0 to 257.5 ps at SS (65.7 ps of skew),
1,675 delay cells, and 11.2% of the cells in SLVT. On the workload at 909 ps
and the typical corner the cells take 12.5 mW and the macro 43.0 mW in all
(estimate). The records are ``runs/2026-12-24-fast-baseline.rst`` and
``runs/2026-12-24-fast-closure.rst``.

Release 1.4: the wide derivative
================================

Release 1.4 adds a third level, ``bega_bse_wide``, for a second chip that
places two instances side by side in one row, with the extraction block along
the row's south side and the beam-management processor north of it. It lays
out the same RTL, with the same clock, ports, port budgets, modes and
constraints as ``bega_bse``, in an outline whose north and south edges are the
long ones. ``bega_bse`` and ``bega_bse_fast`` stay as release 1.3 has them:
``make signoff`` compares both final DEFs with committed checksums, and CI
compares both synthesized netlists and placed DEFs with theirs.

Outlines
--------

The outline of the requirements, with the west and east edges long, the ingest
pins west, the report pins east and the clock at the north centre, stays the
outline of the two released levels. The derivative chip requires another one,
and this section records it as that chip's requirement:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - ``bega_bse``, ``bega_bse_fast``
     - ``bega_bse_wide`` (derivative chip)
   * - Die
     - 138.834 x 192.78 um, west and east edges long
     - 192.78 x 138.78 um, north and south edges long
   * - Core
     - 2,491 sites by 698 rows, 134.514 x 188.46 um
     - 3,490 sites by 498 rows, 188.46 x 134.46 um
   * - Ingest pins and ``rst_n`` (104)
     - west, middle
     - south, middle, ``rst_n`` beside ``s_axis_tready``
   * - Report pins (66)
     - east, middle
     - north, middle, beside the clock
   * - ``clk``
     - north centre
     - north centre
   * - Scan pins (33)
     - south
     - north, east of the report pins
   * - Edges without pins
     - none
     - east and west, which face the other instance of the row

The east and west edges carry no pins because the row abuts one instance's
east edge to the other's west edge, and the abstract blocks every layer over
the macro. The scan pins stand on the north edge for the same reason.

Die, core and utilization
-------------------------

The die is that of ``bega_bse`` turned, with the core rounded to whole sites
and rows: 3,490 sites of 0.054 um and 498 rows of 0.27 um give a core of
188.46 by 134.46 um (25,340 um2), and with the 2.16 um margin on each side the
die is 192.78 by 138.78 um, 26,754 um2, within the die goal of 26,800 um2. The
netlist is ``bega_bse``'s, whose cells take 7,491 um2 counted as scan flops, so
with the macros' 6,202 um2 the floorplan starts at 54.0%, as ``bega_bse``'s
does. The final layout's utilization is given under Figures.

Macro arrangement
-----------------

Every macro has its signal pins on M4 along one long side and may be mirrored
but not turned, so its pins face east or west. The arrangement follows the data
flow from the ingest pins in the south to the report pins in the north:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents, and why
   * - South-west and south-east corners
     - Codebook macro 0 (mirrored, pins east) and macro 1 (pins west), each
       abutted by its array column, so that the codebook read (fixed path 2)
       stays one short wire from the macro to the column edge
   * - South middle
     - The two array columns between the codebook macros, fed by the sample
       broadcast from the ingest
   * - West edge, above codebook macro 0
     - The 1R1W (mirrored, pins east), centred in the slot between codebook
       macro 0 and the north band, with the accumulate unit beside it; it is
       35.8 um tall with its halo and fits nowhere on the center line (R7-4)
   * - North band
     - The four filtered-power macros as two back-to-back pairs centred at a
       quarter and three quarters of the core width, 0.5 um apart within a
       pair, pins facing away from each other toward the filter lanes, with
       the ranker between the pairs
   * - North middle
     - The report FIFO under the report pins, beside the clock pin
   * - Along each macro's pin edge
     - A band 10 um deep that holds the macro's input cone, the registers and
       gates that launch into its inputs, so that every macro input is
       launched beside its macro

The trial placement (``runs/2026-12-25-wide-trial.rst``) decided two changes
against the first arrangement. Paired macros whose obstructions stood a few
nanometres apart broke the spacing rules, so the pairs stand 0.5 um apart. The
placer drew the codebook write registers 39 and 49 um from their macros toward
the ingest, and a filtered-power macro's update registers 38 um from its pins,
so the input-cone bands were added. The placer put the ingest east of the
middle rather than between the columns, and both correlators beside the
accumulate unit in the west; every path class of the plan closed with that, and
the congestion is that of ``bega_bse``'s placement.

Clock plan
----------

The clock enters at the north centre. The tree, the macro clock chains on the
register tree and the 50 ps advance of the macro clock pins are those of
release 1.2, with two settings of this level only. Each macro's clock is aimed
50 ps before the mean arrival of the registers that launch into its inputs, no
earlier than the latest register less the 80 ps skew limit and 15 ps. Each
chain starts from a branch of the ungated tree one to three buffer stages
ahead of its aim, half a stage further up than in ``bega_bse``, because the
macros in the south corners are far from the branches and their chains
otherwise came in 20 to 35 ps after the aim. Insertion and skew are held to
350 ps and 80 ps over registers and macro clock pins at SS by the clock script.

Power grid
----------

The grid is ``bega_bse``'s: rails on M1 and M2, the main grid on M8 and M9,
and straps below M8 only where the grid must reach the rails and the macros'
M4 pins. The derivative chip lands on every third M9 strap of each rail,
starting with the second from the west, at points 48 um apart along the strap
from 24 um above the die's south edge: six straps of each rail and three
points on each, 18 points a rail. Both codebook macros lie under a point of
each rail. ``make power-sources`` derives the points from the floorplan by this
rule and checks them against the sign-off configuration.

Scan
----

The 16 chains of 741 and 742 flops start and end at the north edge, next to
their pins: each strip of flops runs south along its west half and back north
along its east half. The floorplan check reports each chain end's distance to
its pin and fails a chain whose first or last flop lies in the south half.

Figures
-------

The figures come from the record run of commit 0af124f
(``runs/2026-12-25-wide-signoff.rst``); the trial placement and the closure runs are in
``runs/2026-12-25-wide-trial.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``bega_bse`` (release 1.2)
     - ``bega_bse_wide``
   * - Setup at SS, hold at FF (func)
     - +19.5 ps, +8.6 ps
     - +32.9 ps, +5.2 ps
   * - ``rst_n`` to ``s_axis_tready`` at SS
     - +59.7 ps
     - +60.3 ps
   * - Clock at SS: registers, macro pins, skew
     - 254.8 to 286.4 ps, 224.7 to 249.0 ps, 61.6 ps
     - 234.2 to 261.4 ps, 187.7 to 224.9 ps, 73.6 ps
   * - Threshold mix (LVT, RVT, SLVT)
     - 20.5%, 73.6%, 5.9%
     - 15.1%, 79.7%, 5.1%
   * - Cell area, utilization, placed cells
     - 7,886.9 um2, 55.9%, 47,877
     - 7,885.7 um2, 55.9%, 47,820
   * - Delay cells
     - 1,613
     - 1,447
   * - Cells' power on the workload at TT
     - 10.854 mW
     - 10.567 mW (target 12.97 mW)
   * - Static IR drop, VDD and VSS
     - 1.10%, 1.01%
     - 1.46%, 1.37%

The insertion falls from 286.4 to 261.4 ps, as the shorter way from the north
centre to the farthest registers leads one to expect. The skew rises from 61.6
to 73.6 ps, because the macro clocks are aimed at their own launch registers
(Clock plan). The worst IR drop lies at the 1R1W in both levels; the wide
level's higher figure was not analysed further, and both stay under 2%.

Release 1.5: the 256x128 derivative
===================================

Release 1.5 adds a fourth level, ``bega_bse_256x128``, for a chip whose memory
set holds the filtered-power memory as a 256 x 128 macro (``fakeram_256x128``,
16.72 x 84 um, one 128-bit word, no write mask). That memory set is the
derivative chip's requirement. The level keeps the function, clock, ports,
outline, pins and LEF of ``bega_bse``, so the chip places it where ``bega_bse``
would stand, and it holds the filtered power in two macros instead of four,
five macros in all. One define, ``BSE_POWER_256X128``, in the level's design
file (``designs/bega_bse_256x128.json``) selects the two-macro memory in the
filter. The three released levels are built without it and stay as release
1.4 has them.

Memory map
----------

Macro j (j = 0, 1) holds the words of the filtered-power macros 2j (bits 63 to
0) and 2j + 1 (bits 127 to 64) of ``bega_bse`` at the same word address. The
filtered power P of user u and beam b therefore lies in macro b / 32, at word
u x 4 + (b / 4) mod 4, in lane 4 x ((b / 16) mod 2) + b mod 4 (bits 16l + 15
to 16l of the 128-bit word).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Beams of user u
     - ``bega_bse``
     - ``bega_bse_256x128``
     - Word
   * - 0 to 15
     - macro 0, lanes 0 to 3
     - macro 0, lanes 0 to 3
     - u x 4 + (b / 4) mod 4
   * - 16 to 31
     - macro 1, lanes 0 to 3
     - macro 0, lanes 4 to 7
     - u x 4 + (b / 4) mod 4
   * - 32 to 47
     - macro 2, lanes 0 to 3
     - macro 1, lanes 0 to 3
     - u x 4 + (b / 4) mod 4
   * - 48 to 63
     - macro 3, lanes 0 to 3
     - macro 1, lanes 4 to 7
     - u x 4 + (b / 4) mod 4

The filter reads word k of both macros in the same cycle, so the ranker
receives the same 256 bits in the same cycles as in ``bega_bse``, and the
ranker is not changed. Per occasion the two macros read the same 1,024 bits as
the four of ``bega_bse``, in 8 accesses instead of 16.

Because the macro has no write mask, the write of the measured word also
writes the other half of the macro's word. In the cycle of that write the
filter's update registers of both halves hold word k of the user: the measured
half with its new lanes, and the other half as it was read. The pair writes
both, so the other half keeps its value. The pair has one address register,
which loads for a read or for the write of either half. A cleared occasion
skips the reads and writes every word of both halves with the cleared values,
as before. After a reset every user starts with ``cleared`` = 1, so no half is
written back before it holds data.

Macro accesses
--------------

The accesses of the two macros are fixed by the occasion ends, and a bench can
count them at the macro pins without any port. An access is a clock edge at
which ``ce_in`` is high; it writes when ``we_in`` is high and reads otherwise.
For each occasion end of user u that reaches the filter:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Occasion
     - Macro that holds the measured beams, b / 32
     - The other macro
   * - History kept
     - 4 reads, words u x 4 to u x 4 + 3 in ascending order, then 1 write,
       word u x 4 + (b / 4) mod 4
     - 4 reads, words u x 4 to u x 4 + 3 in ascending order
   * - ``cleared``
     - 4 writes, words u x 4 to u x 4 + 3 in ascending order, no read
     - 4 writes, words u x 4 to u x 4 + 3 in ascending order, no read

Both macros read the same word at the same edge. The two measured beams
b = g x 2 and g x 2 + 1 always lie in one word of one macro. These rules follow:

* Each macro is enabled at exactly 4 edges for each occasion end, plus one for
  the write of a kept history in the macro that holds the measured beams. It is
  enabled at no other edge, so a run's count of enabled edges, write edges and
  read edges of each macro follows from its occasion ends alone.
* The pair's address register loads only for an access: ``addr_in`` changes
  only at an edge after which ``ce_in`` is high. The one exception is edge
  r + 3 of a reset (below). The address register is a datapath register
  without reset, so it still loads there for an access whose enable the reset
  clears at the same edge.
* ``ce_in`` and ``we_in`` are control state (Reset), cleared at edge r + 3,
  where ``rst_n`` is first sampled low at edge r and first sampled high again
  at edge h. The macro therefore samples ``ce_in`` low at every edge from
  r + 4 to h + 4, and no access happens in that time. An occasion end whose
  accesses have not all happened by edge r + 3 loses the rest of them with
  the rest of the occasion in flight.
* After the accesses of an occasion end, word u x 4 + (b / 4) mod 4 of macro
  b / 32 holds the filtered power P of user u and beam b in lane
  4 x ((b / 16) mod 2) + b mod 4, for every beam b of the user, as the Filter
  section gives P, and for every user that has had an occasion end since the
  last reset.

Floorplan
---------

The outline, the pins and the arrangement are those of ``bega_bse``, found by
the same rules: the die of 138.834 x 192.78 um, the ingest pins and ``rst_n`` on
the west edge, the report pins in the middle of the east edge, ``clk`` at the
north centre and the scan pins on the south edge, as ``views/bega_bse.lef`` has
them. The codebook macros stand in the west corners and the 1R1W in the centre
east. Each 128-bit macro stands where a pair of 64-bit macros stood: macro 0
in the north-east corner and macro 1 in the south-east corner, with the
middle of the east edge free for the report FIFO and its pins.

Both macros face west, toward the filter lane beside them. A wide macro has its
128 read pins in the lower 37 um of its pin edge, the 128 write pins from 39 to
76 um and the address, control and clock pins in the top 5 um. Macro 1 is
mirrored north to south, so that the read pins of both face the report pins
and the ranker south of the middle, because the read data crosses four
register stages to the ranker in one cycle each and is the tightest class of
the filter. The write and address pins lie at the corners. The writes have the
whole cycle, so the long way from the update registers, which the ranker also
draws toward the middle, costs no setup. The trial placement kept this
arrangement against the swapped one, which put the read pins at the corners
and lost 12.8 ps on the filter reads (``runs/2026-12-25-256x128-trial.rst``).

The power grid, the scan arrangement (16 chains ordered by clock leaf) and the
IR feed points (16 points a rail, every third M9 strap at a 48 um pitch along
it) are those of ``bega_bse``.

Clock plan
----------

The clock plan is that of ``bega_bse``: one ungated tree from ``clk``, the
macro clock pins taken off the tree and hung on chains of their own, and every
macro clock aimed 50 ps before the registers' mean arrival at SS, within the
80 ps skew limit. The derivative has six macro clock pins instead of eight.

Macro 0's clock pin stands in the north-east corner, 67 to 85 um from the
nearest branch of the tree that comes early enough, and a chain of one buffer
arrived 30 ps after its aim with a 68 ps edge at the pin. The derivative's
chains therefore start two to three buffer stages ahead of their aim, a chain
that still arrives late is hung again from the nearest branch that comes as
much earlier, and a chain that runs farther than 60 um gets a second buffer
beside its pin. At the tree, before any repair, the filtered-power clocks then
stand 21 to 38 ps before the registers that launch into their inputs at FF.
Aiming each macro at its own launch registers, as the wide level does, moved
the aims by at most 5 ps and was not taken.
