==================
Bega-BSE interface
==================

Bega-BSE has one clock and a synchronous reset. Sample vectors, codebook words
and user configurations arrive on one AXI4-Stream at the west edge. One 64-bit
report per occasion end leaves on a second AXI4-Stream at the east edge. The
scan ports are on the south edge. The arithmetic behind the fields below is
given in *Bega-BSE specification*, section Formats and arithmetic.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north, center
     - Compute clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - west, beside ``s_axis_tready``
     - Synchronous reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - Ingest beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - Ingest ready, a register ANDed with ``rst_n``
   * - ``s_axis_tdata``
     - in
     - 80
     - west
     - Beat data, laid out by packet type
   * - ``s_axis_tuser``
     - in
     - 20
     - west
     - Packet type, user, phase index and flags
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - Last beat of a packet
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - Report valid
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - Report ready from the beam-management processor
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - Report word
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable and test enable of the clock gates, 0 in operation
   * - ``scan_in``
     - in
     - 16
     - south
     - Scan chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 16
     - south
     - Scan chain outputs, tied to 0 in the RTL

A beat is transferred at a clock edge at which TVALID and TREADY are both high.
Both streams have registered outputs, and the only combinational path from an
input to an output is the one from ``rst_n`` to ``s_axis_tready``.

Ingest stream
=============

Packets
-------

The ingest stream carries four packet types. The type is taken from the first
beat of a packet and fixes its length L.

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 38

   * - Type
     - Packet
     - L (beats)
     - Effect
   * - 0
     - Sample vector
     - 8
     - 32 antennas of one subcarrier
   * - 1
     - Codebook write
     - 4
     - One 256-bit word of a codebook macro
   * - 2
     - User configuration
     - 1
     - Pointer, shifts and history clear of one user
   * - 3
     - Reserved
     - 1
     - Always discarded

The first beat after reset and the beat after each TLAST are first beats. The
position of a beat is the number of beats since the first beat of its packet,
from 0. A packet is good when TLAST comes on position L - 1 and on no earlier
beat. You must hold TUSER[1:0] constant over a packet, so that the rest of a
cut packet of at most L beats is discarded. The rest of a late packet is framed
anew and is good if exactly L beats of it follow the reset.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - TUSER bits
     - Field
     - Read on
   * - 1:0
     - Packet type
     - The first beat
   * - 7:2
     - User, 0 to 63
     - The first beat of a sample vector or configuration
   * - 17:8
     - Reference phase index k of a 1024-point circle
     - The first beat of a sample vector
   * - 18
     - PRB end
     - The last beat of a sample vector
   * - 19
     - Occasion end, which also closes the PRB
     - The last beat of a sample vector

Fields are ignored on the beats and packet types that the table does not name.

Sample vector
-------------

Beat k of a vector (0 to 7) holds antennas 4k to 4k + 3. Antenna 4k + i lies in
TDATA bits 20i + 19 to 20i.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - TDATA bits
     - Field
   * - 20i + 9 to 20i
     - I of antenna 4k + i, 10-bit signed
   * - 20i + 19 to 20i + 10
     - Q of antenna 4k + i, 10-bit signed

Codebook write
--------------

A codebook write carries one 256-bit word of 16 weights. The word layout in the
macros is given in *Bega-BSE specification*, section Codebook layout.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Beat
     - TDATA bits
     - Field
   * - 0
     - 70
     - Macro number, 0 or 1
   * - 0
     - 69:64
     - Word address
   * - j = 0 to 3
     - 63:0
     - Word bits 64j + 63 to 64j, which are weights 4j to 4j + 3

Weight n of a word lies in word bits 16n + 15 to 16n. Its I is the low byte and
its Q the high byte, both 8-bit signed. The other TDATA bits are ignored.

User configuration
------------------

A configuration applies to the user in its TUSER field.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - TDATA bits
     - Field
   * - 5:0
     - Sweep pointer, which names the group that the next occasion of the user
       measures
   * - 9:6
     - Filter shift, 0 to 15
   * - 15:10
     - Normalization shift, 0 to 63
   * - 16
     - History clear when 1

The other TDATA bits are ignored. The updates of the per-user table are given in
*Bega-BSE specification*, section Per-user table.

Report stream
=============

The block sends one 64-bit beat for each occasion end, in the order in which the
occasion ends arrived at the ingest. The report stream has no TLAST.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:58
     - User of the occasion
   * - 57:52
     - Beam group measured in the occasion
   * - 51:46
     - Beam of rank 0
   * - 45:40
     - Beam of rank 1
   * - 39:34
     - Beam of rank 2
   * - 33:28
     - Beam of rank 3
   * - 27:12
     - Filtered power of the rank-0 beam
   * - 11:0
     - Filtered power of the rank-1 beam, bits 15:4

Outcomes where requests meet
============================

The cases below are those in which two requests meet on one address or
resource. Each gives the outcome or says that the order is free. A discarded
packet changes no state in any of them.

Configuration during an open occasion
-------------------------------------

A configuration of a user whose occasion is open leaves the group of that
occasion unchanged. The new pointer names the group of the following occasion.
The new shifts apply to the open occasion, because the shifts are taken when
its occasion-end vector starts. A history clear applies to the end of the open
occasion as well.

Codebook write and reads
------------------------

The codebook is read at positions 0 and 4 of each vector and written in the
slot of the last beat of a codebook write, at the same stage. Packets do not
overlap on the stream, and a read and a write never fall in one cycle. A
codebook write affects each vector whose first beat follows its last beat,
including the rest of an open PRB or occasion. Vectors before it keep the old
weights. A discarded codebook write writes nothing.

Two PRB ends of one user
------------------------

PRB ends of one user can come 8 cycles apart, and each updates the same
occasion-sum word. Each PRB power is added once, in stream order, and the sum
is the same as for PRB ends that are far apart.

Two occasion ends of one user
-----------------------------

One-vector occasions of one user can end 8 cycles apart, and each updates the
filtered powers of that user. The second occasion reads the values that the
first one wrote, and its report ranks them.

A vector of another user inside a PRB
-------------------------------------

A PRB is open after a good vector without PRB end or occasion end. A vector
with another TUSER user that arrives while the PRB is open is processed as the
user of the PRB. Its products join the open PRB, the table of the PRB user is
updated, and a report that it causes carries the PRB user. The table of the
TUSER user is left unchanged. Configurations and codebook writes are not
redirected.

History clear or configuration while an occasion end is in flight
-----------------------------------------------------------------

An occasion end is in flight from its commit at the ingest until its report is
written. A configuration of the same user in that time does not change the
occasion in flight, which keeps the shifts and the ``cleared`` and ``first``
bits that it carries. A history clear then applies to the next occasion end of
the user. That occasion writes S for its measured beams and 0 for all other
beams of the user.

Back-pressure at the credit limit
---------------------------------

Each occasion end takes one report credit, and a report returns its credit
one cycle after it moves from the FIFO storage into the output register. The
number of credits is given in *Bega-BSE specification*, section Report credit
and FIFO depth. ``s_axis_tready`` is low after the edge that takes the last
credit. It is high again after the edge that follows the one at which a report
moves into the output register. All packet types wait while ``s_axis_tready``
is low. No beat or report is lost, and the reports keep their order. A consumer
that is always ready never reaches this limit, even with one-vector occasions
at the full rate of one vector in 8 cycles.

Early or late TLAST
-------------------

If TLAST comes before position L - 1, the packet is discarded through its TLAST
beat. If TLAST does not come on position L - 1, the packet is discarded up to
and including its next TLAST beat. Beats beyond position L - 1 are dropped as
they arrive. A discarded vector that carried PRB end or occasion end neither
closes the PRB nor ends the occasion, and it produces no report. The beat after
the TLAST is a first beat. ``s_axis_tready`` is not affected, and the discarded
beats are transferred as usual.

Reserved packet type
--------------------

A packet of type 3 is one beat long and is always discarded, with or without
TLAST. Without TLAST, the beats that follow are discarded up to and including
the next TLAST beat, as for a late packet.

Reset in the middle of a packet
-------------------------------

You must hold ``rst_n`` low for at least the length given in
*Bega-BSE specification*, section Reset. ``s_axis_tready`` is low in each cycle
in which ``rst_n`` is low, and no beat is taken at an edge at which ``rst_n`` is
sampled low. Beats taken before the reset are discarded with everything else in
flight.

The first beat taken after the reset is a first beat. If the source goes on
with the rest of a cut packet of at most L beats, that rest keeps the type of
the packet and ends with the original TLAST before its length is complete. It
is discarded as an early packet and changes no state. The rest of a late packet
is framed anew like any packet: if exactly L beats of it follow the reset, it
is good and takes effect, and otherwise it is discarded. If the reset fell
before the first beat of a
packet, the whole packet arrives after the reset and is good. Whether the
source resumes a cut packet or starts a new one is free.

For example, a reset falls after beat 3 of a vector of user 5, and the other
five beats follow it. They are discarded. A configuration of user 5 with
pointer 7 then makes the next occasion of user 5 measure group 7.

Reports during reset
--------------------

Let r be the first edge at which ``rst_n`` is sampled low. ``m_axis_tvalid`` is
low after edge r and after every later edge at which ``rst_n`` is sampled low,
and it stays low until the first new report after the reset. No report is
transferred at edges r + 1 onward while ``rst_n`` is low. A report that is
offered before edge r can still be taken at edge r itself, because
``m_axis_tvalid`` is high in the cycle before it. Such a report is a complete
report of an occasion that ended before the reset, and whether the consumer
takes it is free. Reports that were not taken by edge r are discarded.
Because ``m_axis_tvalid`` comes from a register, the AXI4-Stream rule that
TVALID is low during reset holds from edge r on: the register is cleared at
edge r, so it can still be high at edge r itself, the first edge that samples
``rst_n`` low. A protocol checker on the chip must start that rule at edge r,
with the value that the register takes there, and so first check TVALID low
at edge r + 1.

After power-up, ``m_axis_tvalid`` and ``m_axis_tdata`` are undefined until
edge r of the first reset, and a word taken at that edge is not a report. Hold
``m_axis_tready`` low until then, or ignore that word.

Release 1.0 behaved differently: ``m_axis_tvalid`` could stay high for the three
cycles after edge r, and a report could be taken at edges r + 1 to r + 3.

First access after reset
------------------------

Let h be the first edge at which ``rst_n`` is sampled high. ``s_axis_tready`` is
high after edge h + 3, and the first beat can be taken at edge h + 4. You can
present it in the first cycle after ``rst_n`` rises and hold it until
``s_axis_tready`` is high. It is a first beat.

After a reset each user has pointer 0, both shifts 0 and a cleared history. The
first occasion of each user therefore measures group 0, writes S for its beams
and writes 0 for the other beams. The codebook keeps the words written before
the reset. ``m_axis_tvalid`` stays low until the first new report.
