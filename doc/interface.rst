Kufstein-GBX interface
======================

This document gives what is seen at the ports and registers of
``kufstein_gbx``. Word formats, framing and the link's behaviour are in
:doc:`spec`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - north, middle
     - core clock, 931 ps
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - north, middle
     - core reset, active low
   * - ``rx_word``
     - in
     - 67 × ``RX_LANES``
     - ``core_clk``
     - south
     - receive words; lane l is ``rx_word[67l+66:67l]``
   * - ``rx_valid``
     - in
     - ``RX_LANES``
     - ``core_clk``
     - south
     - a new word stands on the lane's ``rx_word``
   * - ``tx_word``
     - out
     - 536
     - ``core_clk``
     - north
     - transmit words; lane j is ``tx_word[67j+66:67j]``
   * - ``tx_req``
     - in
     - 8
     - ``core_clk``
     - north
     - word request of each transmit lane
   * - ``reg_clk``
     - in
     - 1
     -
     - west
     - register clock, 10 ns
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - west
     - request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - west
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - west
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - west
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - west
     - read data, valid while ``reg_ack`` is 1 for a read
   * - ``scan_clk``
     - in
     - 1
     -
     - west
     - scan shift clock, 10 ns
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     - 1 in shift mode
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - west
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - west
     - chain outputs, 0 while ``scan_en`` is 0

Pins stand in lane order from the west end of their edge, each lane's word
bits followed by its ``rx_valid`` or ``tx_req``.

Receive port
------------

A word is taken in each cycle in which the lane's ``rx_valid`` is 1. The
lane rules are in :doc:`spec`: at most one word in any two consecutive
cycles, evenly spaced. Words of lanes at or above N are ignored. While the
core is in reset, and during the clear that follows a restart, words are
ignored.

Transmit port
-------------

A lane's ``tx_req`` asks for the next word. The word requested in cycle t
stands on ``tx_word`` from cycle t+2 and stays there until the next requested
word replaces it. ``tx_req`` may be 1 in at most one of any two consecutive
cycles, and the active lanes' requests must come within one word period
(three cycles) of one another, counted in words since the restart. Each
active lane's k-th request after a restart must come at the k-th tick of a
word clock of 24 ticks in every 67 cycles or at most three cycles after it,
as the serializers request. Lanes at or above M, and all lanes while the core
is in reset or clearing, drive zero and ignore requests. After a restart each
active lane starts with a sync word at its first request.

Register port
-------------

The register port runs on ``reg_clk``. A transfer is a request held until it
is acknowledged.

1. The master sets ``reg_req`` to 1 with ``reg_we``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds all of them until it sees ``reg_ack``.
2. The port sets ``reg_ack`` to 1 for exactly one cycle. The transfer takes
   place at the end of that cycle, and for a read ``reg_rdata`` is valid in
   it.
3. The master may drop ``reg_req`` or present the next request in the
   following cycle.

``reg_ack`` comes from a register and is never 1 in a cycle in which
``reg_req`` is 0. A write takes effect at the edge that raises ``reg_ack``.
``reg_rdata`` is zero outside a read acknowledge.

The port is held in reset from the third ``reg_clk`` edge after
``reg_rst_n`` falls until the fifth edge after it rises. From the third edge
after the fall, ``reg_ack`` and ``reg_rdata`` are 0 and no request is taken,
and from the fourth the shadow holds its defaults. A request taken at the
first or second edge after the fall is served as usual, and a request held
across the reset is served as a new one after it.

.. list-table::
   :header-rows: 1

   * - Access
     - Acknowledge, in ``reg_clk`` cycles after the first cycle in which
       ``reg_req`` is 1
   * - register-domain read or write
     - 1 to 2
   * - ``LINK_CFG`` or ``FRAME_CFG`` write during a pending capture
     - after the capture, within 16
   * - core register read
     - within 16; within 2 while the register side sees the core in reset
   * - write to a core address, or any unmapped address
     - 1 to 2; the write is ignored

Register map
------------

Addresses are byte addresses of 32-bit registers. Bits not named read as 0
and are ignored on writes. An address not listed reads as 0.

Register-domain registers
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - ``0x000``
     - ``ID``
     - RO
     - 31:16 ``0x4B47``, 15:8 ``RX_LANES``, 7:0 transmit lanes (8)
     - ``0x4B47_0C08``
   * - ``0x004``
     - ``CONTROL``
     - RW
     - 0 ``RESTART``: writing 1 requests a restart. Reads 1 from a write of
       1, or from the core's request for settings after its reset, until the
       core has captured the settings, also across a core reset. Without a
       pending restart, a core reset leaves it 0 while the core is in reset.
     - 0
   * - ``0x008``
     - ``LINK_CFG``
     - RW
     - 4:0 ``RX_LANES_ACTIVE`` (N), 9:8 ``RX_RATE`` (0: 6.25, 1: 10.3125,
       2: 12.5 Gb/s, 3: invalid), 19:16 ``TX_LANES_ACTIVE`` (M)
     - N = ``RX_LANES``, rate 2, M = 8
   * - ``0x00C``
     - ``FRAME_CFG``
     - RW
     - 3:0 ``LRX_LOG2``, 11:8 ``LTX_LOG2``, each 7 to 13
     - 7 and 7
   * - ``0x010``
     - ``PORT_STATUS``
     - RO
     - 0 ``SETTINGS_VALID`` (the shadow is valid), 1 ``CAPTURE_PENDING``
       (a capture has been requested, by a ``RESTART`` write or by the core
       after its reset, and not yet taken; 0 while the core is in reset), 2
       ``CORE_IN_RESET`` (the core in reset as the register side sees it)
     - 1

Core registers
~~~~~~~~~~~~~~

These are read through the status handshake. All are read-only, and all but
the applied settings clear at restart. A read that the core answers between
the end of a core reset and the capture that follows it returns the defaults
of ``LINK_CFG`` and ``FRAME_CFG`` in the applied fields and 0 in every other
bit. A read returns ``0x8000_0000`` when the register side sees the core in
reset at any time before the core's answer arrives, for any address from
``0x100`` to ``0x1FF``. The register side sees the core in reset from the
third ``reg_clk`` edge after ``core_rst_n`` falls until the fourth edge after
it rises. The core itself leaves reset only once the register side has seen
the reset end, at the fourth ``core_clk`` edge after that, so ``reg_clk``
must run for the core to leave reset. ``ALIGNED`` and
``LANE_ALIGNED`` keep their values after an alignment error until the next
restart. With invalid settings, the applied fields show the values as
captured, even where they lie out of range, and ``ALIGNED`` carries no
meaning (it reads 1 when the captured N is zero).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
   * - ``0x100``
     - ``LINK_STATUS``
     - 0 ``LINK_UP``, 1 ``SETTINGS_ERROR``, 2 ``ALIGN_ERROR``, 3
       ``ALIGNED``, 4 ``TX_SKEW_ERROR``, 12:8 applied N, 19:16 applied M,
       31 ``CORE_IN_RESET`` (0 when the core answers)
   * - ``0x104``
     - ``APPLIED_FRAME``
     - 3:0 applied ``LRX_LOG2``, 11:8 applied ``LTX_LOG2``, 17:16 applied
       ``RX_RATE``
   * - ``0x108``
     - ``LANE_LOCK``
     - bit l: receive lane l is locked
   * - ``0x10C``
     - ``LANE_ALIGNED``
     - bit l: receive lane l has shown its alignment word
   * - ``0x110``
     - ``ROW_LATENCY_MAX``
     - 7:0 worst row latency in cycles since restart
   * - ``0x114``
     - ``LANE_LOCK_LOST``
     - bit l: receive lane l has lost lock since the last restart (release
       1.1 on)
   * - ``0x140 + 4l``
     - ``LANE_ERRORS[l]``
     - 15:0 CRC32 mismatches, 23:16 words with illegal framing bits, each
       saturating

``LANE_LOCK_LOST`` is present from release 1.1; release 1.0 reads 0 at
``0x114``. Bit l is set when receive lane l, with l below the applied N, goes
from locked to not locked, and it stays set until the next restart. The bit
is set one ``core_clk`` cycle after ``LANE_LOCK`` bit l falls. A
lock that ends because of a restart or a core reset sets no bit, because both
clear the register while they clear the lanes. Bits of lanes at or above N
read 0.

A lane that loses lock after the aligner has armed also raises
``ALIGN_ERROR``, which is a single bit for the whole link. ``LANE_LOCK_LOST``
adds which lanes lost lock, and it also records a loss before the aligner
arms, which raises no alignment error, and a loss on a lane that has since
locked again.

Releases 1.0, 1.1 and 1.2 raise ``ALIGN_ERROR`` one row early. When a lane
has written the row 63 rows ahead of the row that the read pointer waits
for, their pointer reads that lane as empty and waits until the lane's next
write, which is 64 rows ahead and raises the error. The count of complete
rows behind ``ROW_LATENCY_MAX`` compares the same six bits. The state needs
more than 48 words of lane skew, or transmit lanes that hold back their
requests for as long. Release 1.3 corrects both (see the specification,
Release 1.3), and its ``ALIGN_ERROR`` rises only at 64 rows ahead, as the
specification's Alignment section states.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - settings write while a capture is pending
     - the write waits for the capture, which takes the old value; the new
       value applies at the next restart
   * - settings write while the core is in reset
     - the write does not wait; the capture after the reset takes it
   * - ``RESTART`` written while a capture is pending
     - the pending capture serves it; no second restart follows
   * - ``RESTART`` written while the core is in reset
     - the restart that follows the core reset serves it
   * - core reset released during a settings write
     - the core applies the value from before or after the write, never a
       mix, because the settings bus is stable while its request is high
   * - core register read while the core is in reset, or a core reset during
       the read
     - ``0x8000_0000`` is returned within the bound above, unless the core's
       answer arrived before the register side saw the reset
   * - register-port reset during traffic
     - traffic and applied settings are unchanged; the shadow reads its
       defaults afterwards
   * - register-port reset during a pending capture
     - the capture is abandoned if the core has not taken it, or completes
       in the core if it has; in both cases the core stays consistent and
       the register side starts idle
   * - a lane loses lock, or a restart clears ``LANE_LOCK_LOST``, while a
       read of ``0x114`` is in flight (release 1.1 on)
     - the read returns the value from before or after the change; the order
       is free
   * - two lanes of one SRAM deliver in one cycle
     - the lower-numbered lane is written first
   * - several transmit lanes reach a new slot number in one cycle
     - they share one payload-or-skip choice

kufstein_gbx16
--------------

``kufstein_gbx16``, the sixteen-lane derivative (see the specification,
kufstein_gbx16), has the ports, protocols and register map of release 1.3
with ``RX_LANES`` = 16. Only the receive ports are wider.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``rx_word``
     - in
     - 1,072 (67 × 16)
     - ``core_clk``
     - south
     - receive words; lane l is ``rx_word[67l+66:67l]``, l from 0 to 15
   * - ``rx_valid``
     - in
     - 16
     - ``core_clk``
     - south
     - a new word stands on the lane's ``rx_word``

The south edge carries the 1,088 receive pins in lane order from the west
end, each lane's 67 word bits from bit 0 up followed by its ``rx_valid``.
Every other port, and the pins of the north and west edges, are as above.

These parts of the register map depend on ``RX_LANES``. Everything else
reads as in release 1.3.

.. list-table::
   :header-rows: 1

   * - Register
     - ``kufstein_gbx`` (12 lanes)
     - ``kufstein_gbx16``
   * - ``ID`` (``0x000``)
     - ``0x4B47_0C08``
     - ``0x4B47_1008``
   * - ``LINK_CFG`` (``0x008``) after a register-port reset
     - ``0x0008_020C`` (N = 12, 12.5 Gb/s, M = 8)
     - ``0x0008_0210`` (N = 16, 12.5 Gb/s, M = 8)
   * - ``RX_LANES_ACTIVE`` accepted as valid
     - 4 to 12
     - 4 to 16
   * - applied N in ``LINK_STATUS`` (``0x100``, bits 12:8) after a restart
       with the default settings
     - 12
     - 16
   * - ``LANE_LOCK``, ``LANE_ALIGNED``, ``LANE_LOCK_LOST`` (``0x108``,
       ``0x10C``, ``0x114``)
     - bits 11:0, bits 31:12 read 0
     - bits 15:0, bits 31:16 read 0
   * - ``LANE_ERRORS[l]`` at ``0x170``, ``0x174``, ``0x178``, ``0x17C``
       (l = 12 to 15)
     - read 0
     - the counts of receive lanes 12 to 15

Settings are valid as the specification's Link settings and restart section
states, with ``RX_LANES`` = 16. Any N from 17 to 31 in ``LINK_CFG`` is
invalid, ``PORT_STATUS.SETTINGS_VALID`` reads 0, and a restart with it sets
``LINK_STATUS.SETTINGS_ERROR``. So does N = 16 with fewer transmit lanes
than the rate needs (4 at 6.25 Gb/s, 7 at 10.3125 Gb/s, 8 at 12.5 Gb/s). As
in release 1.3, bits of lanes at or above the applied N read 0 in
``LANE_LOCK``, ``LANE_ALIGNED`` and ``LANE_LOCK_LOST``, and their
``LANE_ERRORS`` read 0. Software tells the two blocks apart by ``ID`` bits
15:8.

``kufstein_gbx16`` carries release 1.3's correction of the read pointer, so
its ``ALIGN_ERROR`` rises only when a lane would write 64 rows ahead, and it
has ``LANE_LOCK_LOST`` at ``0x114``.
