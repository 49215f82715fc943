Interface of the ZFW engine
===========================

The engine takes one carrier's SRS channel estimates from the west port, keeps the groups of its own
carrier, forwards the whole stream east, and sends one set of zero-forcing weights north for every
group it keeps. Registers are reached over AXI4-Lite from the south edge. This note gives what is seen
at the ports and registers, fully enough to verify the block from it. The arithmetic behind the
weights is in the plan (doc/plan.rst).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - clocks everything but the register interface, at either grade below
   * - ``axi_clk``
     - in
     - half the ``core_clk`` frequency, from the same root, rising with every other ``core_clk`` edge
   * - ``core_rst_n``
     - in
     - core reset, active low, asserted asynchronously
   * - ``axi_rst_n``
     - in
     - register interface reset, active low, asserted asynchronously

.. list-table:: Grades
   :header-rows: 1

   * - Grade
     - ``core_clk``
     - ``axi_clk``
   * - 1,105.92 MHz (from release 4.0)
     - 1,105.92 MHz, period 904.22 ps
     - 552.96 MHz, period 1,808.44 ps
   * - 983.04 MHz
     - 983.04 MHz, period 1,017.253 ps
     - 491.52 MHz, period 2,034.505 ps

One layout serves both grades, and any clock up to the faster grade's may be used. Every figure of this
note that is given in cycles holds at both grades. The port timing is the same in ps at both grades
(doc/integration.rst).

The two clocks are related, so register values cross between them on timed paths without
synchronizers. The chip must bring both clock pins to the block with no more than 40 ps of skew that
is not common to both (see doc/integration.rst).

Each reset is synchronized in its own domain. Inside the block a reset takes effect at the second
rising edge of its clock after the pin falls, and is released at the fourth rising edge after the pin
rises. The AXI reset clears the configuration registers one edge later, at the third AXI edge after the
pin falls. A start sampled at the west port before that edge uses the values held before the clear. A
reset must be held low for at least 8 cycles of its own clock (8.14 ns for ``core_rst_n`` and 16.3 ns
for ``axi_rst_n`` at 983.04 MHz, 7.23 ns and 14.5 ns at 1,105.92 MHz).

.. list-table:: What each reset does alone
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``core_rst_n``
     - datapath, group sequencer, bank states, counters, sequence number, north stream
       (``north_valid`` low)
     - forwarding from west to east (no reset, two cycles in every state), configuration registers
   * - ``axi_rst_n``
     - configuration registers (so ``ENABLE`` is 0 and no new group is accepted), AXI handshakes
     - groups already accepted, which finish with the configuration they sampled at their start

A handshake on the edge at which a reset takes effect is the last that a port of that reset takes. It
completes, but an AXI write or read that handshakes there gets no response. After that edge no such
port accepts a transfer until the reset is released. ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` stay low in the AXI reset. While the core is in reset no west beat is kept and
``north_valid`` is low, but ``east_*`` still follows ``west_*``.

Estimate ports
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``west_data``
     - in
     - 64
     - estimate beat
   * - ``west_valid``
     - in
     - 1
     - beat present
   * - ``west_start``
     - in
     - 1
     - beat 0 of a group
   * - ``west_carrier``
     - in
     - 2
     - carrier tag of the beat
   * - ``east_data``, ``east_valid``, ``east_start``, ``east_carrier``
     - out
     - 64, 1, 1, 2
     - the west inputs delayed by exactly two ``core_clk`` cycles

The stream has no back-pressure. A group of one carrier is 128 beats, the first marked by
``west_start``. Groups of different carriers may interleave beat by beat. Beat ``n`` (0 to 127) carries
antenna ``n/4`` and layers ``2(n mod 4)`` and ``2(n mod 4)+1``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 15:0
     - I of the lower layer, signed Q1.15
   * - 31:16
     - Q of the lower layer
   * - 47:32
     - I of the upper layer
   * - 63:48
     - Q of the upper layer

Every beat is forwarded east, whatever its carrier and whatever the state of the block.

Group rules
^^^^^^^^^^^

The block keeps groups whose start beat carries the tag held in ``CARRIER`` while ``ENABLE`` is 1,
both read in the cycle of the start beat. We call such a beat a start of this carrier. At each start of
this carrier the group samples ``CARRIER`` (as its tag), ``NOISE_VAR`` and the next sequence number, and
these stay with the group to the end. A register write therefore changes only groups whose start
arrives after it.

G, the group interval, is 2048 cycles at ``LANES`` = 1 and 1152 cycles at ``LANES`` = 2 and 3.
Groups of this carrier must start at least G cycles apart, and the 128 beats of a group must arrive in
the G cycles that begin with its start beat. Under that rule no group is dropped. Otherwise:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - a start of this carrier, or a start beat with the open group's tag, while that group is still
       incomplete
     - the old group is dropped. The new one begins in its bank if its start is a start of this carrier,
       and otherwise the bank waits for the next start of this carrier
     - ``DROP_ABORTED``
   * - a start of this carrier with no free estimate bank
     - the new group is dropped and its later beats are discarded
     - ``DROP_NO_BANK``
   * - a group whose beat 127 has not arrived in the G cycles from its start
     - dropped G cycles after its start, later beats discarded
     - ``DROP_LATE``
   * - a beat tagged ``CARRIER`` without a start, while no group is open and ``ENABLE`` is 1
     - ignored
     - ``BEATS_IGNORED``

A start exactly G cycles after the start of an incomplete group counts that group as late, not aborted,
and the new group begins in its bank.

Beats discarded after a dropped group are those tagged with the dropped group's tag, up to the next
start of this carrier, and are not counted. Every start of this carrier takes a sequence number, dropped
groups included, so the receiver sees the gap on ``north_group``. The sequence number is 7 bits, starts
at 0 after a core reset and wraps.

When ``north_ready`` is held low the weight banks fill, the engine stops and later groups are
dropped for want of a free estimate bank. No group that has been accepted is lost or corrupted by a
stall.

Weight port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``north_data``
     - out
     - 64
     - weight beat
   * - ``north_valid``
     - out
     - 1
     - beat present
   * - ``north_ready``
     - in
     - 1
     - beat taken when high with ``north_valid``
   * - ``north_last``
     - out
     - 1
     - beat 127 of a group
   * - ``north_exponent``
     - out
     - 8
     - group exponent ``E``, signed
   * - ``north_group``
     - out
     - 7
     - sequence number of the group's start

A group leaves as 128 beats in order, with ``north_exponent`` and ``north_group`` constant through
the group. With the engine idle (every estimate bank free and no weight bank full) and ``north_ready``
high, the first weight beat of a group is taken exactly 3848, 2825 or 2569 ``core_clk`` cycles after the
edge that samples its beat 127 at the west port, at ``LANES`` = 1, 2 and 3. ``north_data`` and the side signals hold while ``north_valid`` is high and ``north_ready`` is
low. ``north_valid`` may fall between groups. Beat ``n`` holds the weights of antenna ``n/4`` for layers
``2(n mod 4)`` (bits 31:0) and ``2(n mod 4)+1`` (bits 63:32), with I in the low half of each 32-bit
value. A weight ``w`` (signed Q1.15) stands for ``w * 2^E`` in reciprocal estimate units, so that the
weight matrix is ``W = (H^H H + s2 I)^-1 H^H`` for the group's estimates ``H`` and noise variance ``s2``.
The weights are bit-exact against the reference model (model/zfw_model.py).

Register interface
------------------

``s_axi_*`` is an AXI4-Lite slave on ``axi_clk`` with a 12-bit byte address and 32-bit data. Only
``addr[11:2]`` is decoded. ``awprot`` and ``arprot`` are ignored. ``wstrb`` selects the bytes written.

* Write: the slave takes the address and the data together. When ``awvalid`` and ``wvalid`` are both
  high and no write response is waiting, ``awready`` and ``wready`` rise together in the next cycle and
  stay high for that one cycle. The register takes the value at the end of that cycle, and ``bvalid``
  rises in the next cycle and holds until ``bready``. Ready is registered because the port budgets
  leave no time for a path from ``awvalid`` to ``awready`` within one AXI cycle. If the valids fall
  before that cycle, which a master does only at a reset, the ready cycle still comes and no write
  takes place.
* Read: ``arready`` is high while no read data is waiting. The register is sampled at the handshake
  edge. ``rvalid`` rises in the next cycle and holds until ``rready``.
* A read and a write handshaking in the same cycle on one register: the read returns the value from
  before the write. The channels are otherwise independent.
* An offset not in the map returns ``SLVERR`` (2'b10) and reads as 0. A write to a read-only register is
  ignored with ``OKAY``.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5A465701
     - constant
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``ENABLE``
   * - 0x008
     - ``CARRIER``
     - RW
     - 0
     - [1:0] carrier tag of this instance
   * - 0x00C
     - ``NOISE_VAR``
     - RW
     - 0
     - [31:0] noise variance, unsigned, in units of 2^-30 of the squared estimate scale
   * - 0x010
     - ``STATUS``
     - RO
     - see fields
     - [1:0] ``LANES``; [4] core in reset; [19:8] estimate bank states, 3 bits a bank, bank 0 in
       [10:8] (0 free, 1 filling, 2 full, 3 Gram, 4 held, 5 expansion); [25:24] weight bank full, from
       the group's last weight written until its beat 127 is presented on ``north_data``
   * - 0x014
     - ``GROUPS_STARTED``
     - RO
     - 0
     - [15:0] starts of this carrier, dropped groups included
   * - 0x018
     - ``GROUPS_SENT``
     - RO
     - 0
     - [15:0] groups whose last weight beat was taken
   * - 0x01C
     - ``DROP_NO_BANK``
     - RO
     - 0
     - [15:0]
   * - 0x020
     - ``DROP_ABORTED``
     - RO
     - 0
     - [15:0]
   * - 0x024
     - ``DROP_LATE``
     - RO
     - 0
     - [15:0]
   * - 0x028
     - ``BEATS_IGNORED``
     - RO
     - 0
     - [15:0]
   * - 0x02C
     - ``GROUPS_CLAMPED``
     - RO
     - 0
     - [15:0] groups whose weights are not zero-forcing weights (from release 2.1)
   * - 0x030
     - ``ERRORS``
     - RW1C
     - 0
     - [0] ``GROUP_ERROR``: a group was dropped or clamped since the last clear (from release 3.1);
       [1] ``NO_BANK_ERROR``, [2] ``ABORTED_ERROR``, [3] ``LATE_ERROR``, [4] ``CLAMPED_ERROR``: an event
       of that class since the last clear of the bit (from release 4.1)

Counters are 16 bits, stop at 0xFFFF, and are cleared only by the core reset. Unused bits read 0.
Before release 2.1, offset 0x02C was not in the map and answered ``SLVERR``, and before release 3.1
offset 0x030 did so too. Offsets 0x034 and above answer ``SLVERR``.

Group error flag
^^^^^^^^^^^^^^^^

``GROUP_ERROR`` (``ERRORS`` bit 0) tells the software that a group of its carrier was lost or degraded
since it last cleared the flag, without reading and keeping four counters. Bits [31:5] of ``ERRORS``
read 0 and ignore writes (bits [31:1] before release 4.1; bits [4:1] are the class flags of the next
section). Reads and writes of 0x030 answer ``OKAY``.

* Set: on every ``core_clk`` edge on which ``DROP_NO_BANK``, ``DROP_ABORTED``, ``DROP_LATE`` or
  ``GROUPS_CLAMPED`` counts, from the same event, and also when that counter already stands at 0xFFFF
  and no longer moves. ``GROUPS_STARTED``, ``GROUPS_SENT`` and ``BEATS_IGNORED`` don't set it. The flag
  and the counter change on the same core edge, so a read returns both from before or both from after
  the event.
* Clear: a write of 0x030 with ``wstrb[0]`` high and ``wdata[0]`` = 1. A write of 0, or one with
  ``wstrb[0]`` low, leaves the flag as it is. The clear takes effect at the first ``core_clk`` edge
  after the write's handshake edge (the end of its ready cycle), one core cycle later.
* Setting wins: an event counted on the core edge at which the clear takes effect, or on any later
  edge, leaves the flag set. An event counted at or before the write's handshake edge is cleared with
  the flag. Software that reads ``ERRORS`` and then clears it therefore loses, from the flag, the events
  that come between its read and its clear. The counters keep the exact record.
* A read returns the flag as it stands at the read's handshake edge. A read and a clear that handshake
  in the same cycle return the value from before the clear, as for every register.
* Resets: the core reset clears the flag, like the counters, and holds it clear. A write of 0x030
  during a core reset has no effect. The AXI reset alone leaves the flag as it is. A clear whose
  handshake edge comes at or before the edge at which an AXI reset takes effect still clears the flag,
  one core cycle later, although the reset drops its write response. A write whose handshake would
  come later is dropped with no effect.

Error flags by class
^^^^^^^^^^^^^^^^^^^^

From release 4.1, ``ERRORS`` bits [4:1] say which class of event set ``GROUP_ERROR``, so that the
software learns what went wrong without reading and keeping the counters. Each bit is a
write-1-to-clear flag of its own, and each follows every rule of bit 0, bit by bit:

.. list-table:: Class flags
   :header-rows: 1

   * - Bit
     - Name
     - Set by the event that counts in
   * - [1]
     - ``NO_BANK_ERROR``
     - ``DROP_NO_BANK`` (0x01C)
   * - [2]
     - ``ABORTED_ERROR``
     - ``DROP_ABORTED`` (0x020)
   * - [3]
     - ``LATE_ERROR``
     - ``DROP_LATE`` (0x024)
   * - [4]
     - ``CLAMPED_ERROR``
     - ``GROUPS_CLAMPED`` (0x02C)

* Set: on every ``core_clk`` edge with an event of its class, the same event that counts in its
  counter and sets bit 0, and also when that counter already stands at 0xFFFF and no longer moves. The
  counter's value never sets or holds a flag: a flag cleared while its counter stands at 0xFFFF stays
  clear until the next event of its class. Two classes on one edge set both flags. Events that count in
  ``GROUPS_STARTED``, ``GROUPS_SENT`` and ``BEATS_IGNORED`` set no flag. A flag, its counter and bit 0
  change on the same core edge.
* Clear: a write of 0x030 with ``wstrb[0]`` high clears each class flag whose ``wdata`` bit is 1 and
  leaves the others as they are. Bit 0 is cleared by ``wdata[0]`` alone, as before: a write of 0x1
  leaves bits [4:1], a write of 0x1E leaves bit 0, and 0x1F clears all five. A write of 0, or any write
  with ``wstrb[0]`` low, changes nothing. The clear takes effect at the first ``core_clk`` edge after
  the write's handshake edge, as for bit 0.
* Setting wins: an event of a class on the core edge at which its clear takes effect, or on any later
  edge, leaves the flag set. An event at or before the write's handshake edge is cleared with the flag.
* Reads: a read returns the flags as they stand at the read's handshake edge; a read and a clear that
  handshake in the same cycle return the value from before the clear.
* Resets: the core reset clears every flag and holds them clear; a write of 0x030 during a core reset
  has no effect on them. The AXI reset alone leaves them as they are. A clear whose handshake edge comes
  at or before the edge at which an AXI reset takes effect still clears its bits, one core cycle later,
  although the reset drops its write response. A write whose handshake would come later is dropped with
  no effect.

What software of releases 3.1 and 4.0 sees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 3.1 and 4.0 specify ``ERRORS`` bits [31:1] as 0, and release 4.1 changes that. Software
written to them sees the class flags:

* Software that tests bit 0 alone, or writes back the value it read to clear, works as before: a write
  of the value read clears every flag that it saw set.
* Software that tests the whole word and clears with a write of 0x1 leaves the class flags set. After a
  late drop it reads 0x9, writes 0x1, and then reads 0x8 on every later poll, which it takes for a new
  error. Such software must be changed to test bit 0 alone (``value & 1``) or to write back the value
  it read.
* No offset, field of another register, port, latency or response changes.

Clamped groups
^^^^^^^^^^^^^^

The engine keeps the weights of a singular or nearly singular group defined: a pivot of the
factorization that is zero, negative or rounded away is taken as one LSB, and every narrowing that
overflows saturates (doc/plan.rst, Arithmetic). The weights of such a group are sent like any other,
but they are no longer zero-forcing weights. It happens when a layer slot has no estimate and the
noise variance is 0, when two layers can't be told apart (a correlation of 0.99 saturates ``P'`` on
every channel of the accuracy sweep), and, rarely, when a weight lands on the edge of its range.
``GROUPS_CLAMPED`` counts these groups, once each, if any of these events belongs to the group:

* a valid pivot at or below zero reaches the reciprocal square root and is clamped,
* the factor cell's rounding of an accumulated sum saturates where that sum is used, which leaves out
  the inverse's diagonal,
* the factor cell's result narrowing saturates on a result that is written back as ``R``, ``S`` or
  ``P'``, which excludes the scaled result of a pivot operation (the pivot leaves through the
  reciprocal square root),
* a weight saturates in the expansion's rounding.

Saturation and clamping of values that the engine throws away never count. A group counts when its
last weight is written to its weight bank, which is before beat 0 of the group is presented on
``north_data``. ``GROUPS_CLAMPED`` can therefore be ahead of ``GROUPS_SENT`` by the groups that wait in
the two weight banks. Groups dropped by the ingress (``DROP_NO_BANK``, ``DROP_ABORTED``,
``DROP_LATE``) never reach the factor unit and are never counted. The only loss of a group after its
estimates are complete is a core reset, which also clears the counter. The AXI reset leaves the
counter as it is.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI write and read handshaking in the same cycle, one register
     - the read returns the old value
   * - AXI write and read on different registers
     - independent, no order between them
   * - a write to ``CARRIER``, ``NOISE_VAR`` or ``CONTROL`` while a group is in flight
     - the group keeps the values sampled at its start; a start after the write uses the new ones
   * - a start of this carrier in the same core cycle as the register update it would sample
     - the order is free: the group sees either the old or the new value of the whole register
   * - a start of this carrier during a group
     - the old group is dropped (``DROP_ABORTED``), the new one is kept
   * - ``north_ready`` low at a group boundary
     - the next group waits in its weight bank, beat 0 is presented when a bank is full
   * - a core reset during a north transfer
     - ``north_valid`` falls when the reset takes effect and the group is lost
   * - an AXI reset during an AXI transfer
     - the transfer is dropped, no response follows, the configuration returns to reset values
   * - a counter event and an AXI read of that counter in the same cycle
     - the read returns the value before the event
   * - the last weight of a counted group written in the same cycle as an AXI read of
       ``GROUPS_CLAMPED``
     - the read returns the value before the group
   * - a read of ``GROUPS_CLAMPED`` after beat 0 of a counted group was presented on ``north_data``
     - the group is counted
   * - a group dropped by the ingress in the same cycle as another group's count
     - both counters advance, and a read in that cycle returns both old values
   * - a core reset while a counted or clamped group is in flight
     - the group is lost and ``GROUPS_CLAMPED`` returns to 0
   * - an AXI reset
     - ``GROUPS_CLAMPED`` keeps its value, a read in progress is dropped
   * - a write to ``GROUPS_CLAMPED``
     - ignored with ``OKAY``
   * - an event that sets ``GROUP_ERROR`` on the core edge at which a clear takes effect, or later
     - the flag stays set
   * - an event that sets ``GROUP_ERROR`` between a read of ``ERRORS`` and the clear that follows it
     - the flag is cleared with the event, and the event's counter keeps it
   * - a read and a clear of ``ERRORS`` handshaking in the same cycle
     - the read returns the flag from before the clear
   * - two clears of ``ERRORS`` back to back
     - each clears the flag at the first core edge after its own handshake edge
   * - a clear of ``ERRORS`` whose handshake edge is at or before the edge at which an AXI reset takes
       effect
     - the flag is cleared, and no write response follows
   * - a core reset at either core edge of a clear's request
     - the flag is clear after the reset, and the clear adds nothing

Scan
----

``scan_en`` selects shift mode and is the test enable of every clock gate. ``scan_in[7:0]`` and
``scan_out[7:0]`` are the eight chains, stitched in layout. In the RTL ``scan_out`` is tied low. Shift
runs both clocks at 100 MHz with ``scan_en`` high.
