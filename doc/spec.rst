Kufstein-GBX specification
==========================

Kufstein-GBX is the narrow-to-wide half of a 16-to-8-lane Interlaken gearbox.
Payload words arrive on up to sixteen receive lanes at 6.25, 10.3125 or
12.5 Gb/s and leave on two to eight transmit lanes at 25.78125 Gb/s. Each
receive lane is deframed and descrambled, the lanes are deskewed in eight
two-port SRAMs, and an unstripe pointer reads the payload in receive-lane
order, three words a cycle. A crossbar restripes the words onto the transmit
lanes, where each transmit framer builds a new framing layer.

The block is one flat level, ``kufstein_gbx``, in ASAP7. Everything runs on
``core_clk`` (931 ps) except the register port, which runs on ``reg_clk``.
Ports, registers and their protocols are in :doc:`interface`. This document
gives the function, the sizes and margins, the floorplan and the clocking.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``RX_LANES``
     - 12
     - Receive lanes built. The active count N is a link setting from 4 to
       ``RX_LANES``. The value was set from the trial synthesis count (see
       Size below).
   * - Transmit lanes
     - 8
     - Transmit lanes built. The active count M is a link setting from 2 to 8.

Word format
-----------

A lane carries 67-bit words. Bit 66 is the inversion flag, bits 65:64 are the
framing bits and bits 63:0 the payload bits.

.. list-table::
   :header-rows: 1

   * - Bits 65:64
     - Kind
   * - ``01``
     - data word
   * - ``10``
     - control word
   * - ``00``, ``11``
     - illegal; received as a data word and counted as a header error

Inside the block a word is 65 bits: the 64 payload bits and a control flag,
which is 1 for a control word.

Control words whose bits 63:58 hold one of the four framing types below
belong to the framing layer. Every other control word (an Interlaken burst or
idle control word, for example) is payload and passes through the block in
order with the data words.

.. list-table::
   :header-rows: 1

   * - Framing word
     - Bits 63:58
     - Bits 57:0
     - Scrambled
   * - Sync
     - ``011110``
     - rest of ``64'h78F6_78F6_78F6_78F6``
     - no
   * - Scrambler state
     - ``001010``
     - scrambler state
     - no
   * - Skip
     - ``000111``
     - rest of ``64'h1E1E_1E1E_1E1E_1E1E``
     - yes
   * - Diagnostic
     - ``011001``
     - bits 57:34 zero, bit 33 lane status, bit 32 link status, bits 31:0
       CRC32
     - yes

A sync word is recognized by all 64 payload bits, whatever its framing bits,
at position 0 and while the lane searches. From position 2 on, a word with
the sync pattern is descrambled like any other word, and control words of all
four framing types are recognized by bits 63:58 after descrambling.

Metaframe
~~~~~~~~~

A metaframe is L words long, where L is a power of two from 128 to 8192 (the
settings ``LRX_LOG2`` and ``LTX_LOG2`` hold log2 L, 7 to 13). Position 0 holds
the sync word, position 1 the scrambler-state word and position L-1 the
diagnostic word. On the receive side a skip word may stand at any other
position, and is removed wherever it stands. The transmit side sends a skip
word at position 2 and uses positions 3 to L-2 as payload slots, each of
which carries a payload word or a skip word.

Every lane of a link carries the same framing words at the same positions,
and the same number of payload words in each metaframe, as Interlaken's
framing layer does for a bundle of lanes (Interlaken Protocol Definition,
section 5.4). The receive side relies on this, and the transmit side
provides it.

Scrambler
~~~~~~~~~

The scrambler is additive, with the polynomial x^58 + x^39 + 1 (Interlaken
Protocol Definition, section 5.4.3). Its state is S[57:0]. For each payload
bit, from bit 63 down to bit 0 of a word, the key bit is
k = S[57] xor S[38], the payload bit is XORed with k, and the state becomes
{S[56:0], k}. The state advances 64 steps on every word of the metaframe,
including the sync and scrambler-state words, which are sent without being
scrambled. A scrambler-state word carries the state that the scrambler had at
the start of that word.

After a restart, transmit lane j holds the state
``58'h3FF_FFFF_FFFF_FFF0 + j`` at the start of its first sync word, so its
first scrambler-state word carries that state advanced by 64 steps.

CRC32
~~~~~

Each metaframe carries a CRC32 with the Castagnoli polynomial ``0x1EDC6F41``,
in the diagnostic word's bits 31:0. It covers the payload bits 63:0 of every
word of the metaframe, from the sync word to the diagnostic word, before
scrambling. Bits 57:0 of the word at position 1 and bits 31:0 of the word at
position L-1 are taken as zeros, whatever those words are. Bits are taken from
bit 63 down to bit 0 of each word, most significant first, without
reflection. The register starts at ``0xFFFFFFFF``, each bit d updates it as
``crc = (crc << 1) xor (crc[31] xor d ? 0x1EDC6F41 : 0)``, and the field
holds the complement of the final value. Framing bits and the inversion flag
are not covered.

Because words of one lane come at least two cycles apart, the CRC32 logic on
both sides takes 32 bits a cycle: bits 63:32 of a word in one cycle and
bits 31:0 in the next.

Disparity
~~~~~~~~~

The transmit side keeps a running disparity RD, zero after a restart, the number of ones minus the
number of zeros sent in bits 66 and 63:0. For each word let D be that count
over the word with bit 66 at 0. The word is inverted (bits 63:0 inverted and
bit 66 set) when RD >= 0 and D > 0, or when RD < 0 and D < 0; RD then
changes by -D, otherwise by D. D is odd, so RD stays between -65 and +64.
Framing bits are never inverted. The receive side inverts bits 63:0 of every
word whose bit 66 is set, and does not check disparity.

Receive lanes
-------------

Each receive lane is a pipeline of four stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - R0
     - ``rx_word`` and ``rx_valid`` registered at the south edge
   * - R1
     - inversion undone, word kind, metaframe position, lock
   * - R2
     - descrambling, removal of sync, scrambler-state, skip and diagnostic
       words
   * - R3
     - write holding register in front of the deskew buffer; the CRC32 and
       the scrambler-state check read it in the next two cycles

``rx_valid`` may be asserted at most once in any two consecutive cycles of a
lane. Successive words of a lane must also be evenly spaced: at a lane rate R
the spacing is the lane's word period (67 / R × 1.0742 GHz cycles) rounded
down or up to whole cycles, as a phase accumulator gives. At 12.5 Gb/s this
is five or six cycles.

Lock
~~~~

A lane searches for a sync word. From the first one it expects a sync word
every L words, and it is locked after four sync words in a row at that
period. A word other than a sync word at the expected position sends a lane
that is not yet locked back to searching. A locked lane loses lock after
four such words in a row, or after three scrambler-state words in a row whose
state differs from the descrambler's. A word at position 1 that is not a
scrambler-state word counts as such a mismatch. The scrambler-state word
from which a locked lane loads its first state is not a mismatch.

The descrambler loads the state of a scrambler-state word at position 1
while the lane is not locked or has not yet loaded a state, and advances
from it. A locked lane that has a state keeps it and counts a mismatch
instead, so that one corrupted scrambler-state word damages no other word. A
lane delivers payload only while locked and after it has loaded a state.
While the lane is framed, the words at positions 0 and 1 are always removed.
From position 2 on, a control word of any of the four framing types is
removed wherever it stands, and a diagnostic word's CRC32 is checked only at
position L-1.

CRC32 and header errors
~~~~~~~~~~~~~~~~~~~~~~~

At each diagnostic word at position L-1 the lane compares the received CRC32
with its own.
Each mismatch increments a 16-bit saturating count, and each word with
illegal framing bits an 8-bit saturating count. Both counts clear at restart
and never change the data.

Deskew buffers
--------------

Eight two-port 128 x 64 SRAMs hold the payload bits; the control flags stay
in flops, in eight banks of 128 read with the same addresses. Lane l is
stored in macro l mod 8, slot l div 8, at address slot × 64 + row. For N = 9
and N = 10, lanes 8 and 9 are stored in slot 1 of macros 2 and 3 instead.
With this map any three cyclically consecutive active lanes lie in three
different macros for every N from 4 to 16, so no cycle reads one macro twice.
The map is a function of N alone, applied at restart. An elaboration-time
assertion in the RTL proves it for every N from 4 to ``RX_LANES``, and the
reference model's tests for every N from 4 to 16.

Two lanes share each write port. Each lane has one holding register. When
both lanes of a macro hold a word in the same cycle, the lower-numbered lane
is written first and the other in the next cycle, before its lane can deliver
another word. The write delay of lanes 0 to 7 is therefore constant.

Each lane has a 7-bit write count, the row and a wrap bit, which advances as
each payload word is written.

Alignment
~~~~~~~~~

Lanes lock independently. Once all N lanes are locked, the aligner arms when
lane 0 reaches position L/2 of its metaframe. Each lane's alignment word is
its next sync word, and the lane writes from the first payload word after it
into row 0. A locked lane aligns on that position even when the word there is
not a sync word. The read side starts only when every active lane has
received its alignment word. Lane skew of up to 48 words is absorbed. Skew of
L/2 words or more is not detected: such a lane aligns one metaframe early, and
its write counts still agree with lane 0's at every sync word.

After alignment, each lane's write count at its k-th sync word must equal
lane 0's write count at lane 0's k-th sync word. The alignment error is raised
when

* a lane's count differs from lane 0's at a sync word, which a lost or
  added word causes (a skip word read as payload, for example),
* a lane would write a row 64 rows ahead of the read row, or
* a lane loses lock after the aligner has armed.

The alignment error holds the read pointer and keeps the link down until the
next restart.

From release 1.1 the core also keeps a lock-lost flag for each active lane
(``LANE_LOCK_LOST`` in :doc:`interface`). A register holds each lane's lock
from the cycle before, masked to lanes below N, and the flag is set when that
register is 1 and the lane's lock is 0. A restart or a core reset clears both
registers in the same cycles in which it clears the lanes' lock, so neither
sets a flag. The flags are added by a functional ECO on the routed 1.0
database, described under Release 1.1 below.

Unstripe and crossbar
---------------------

The payload stream is striped across the receive lanes: payload word i of the
stream is word i div N of lane i mod N. The block reads it back in that order
and stripes it across the transmit lanes, so that word i leaves as payload
word i div M of lane i mod M.

The read pointer P holds the row r, the next receive lane k and the next
transmit lane j. Each cycle it reads n words, the longest run from (r, k),
(r, k+1), (r, k+2) (lanes modulo N, with a row carry) that are written, no
longer than min(3, M), and each word's transmit lane (j, j+1, j+2 modulo M)
must hold a credit. P then advances by n. This is the block's one-cycle loop.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - c
     - P holds a group; n and the next P are computed; macro addresses are
       decoded from P
   * - c+1
     - macros sample their addresses; n, word selects and destinations are
       registered
   * - c+2
     - the crossbar register loads up to three words through an 8:1 select
   * - c+3
     - the words are written into their transmit lanes' queues

Every macro reads its candidate word every cycle, and the registered n marks
which words are valid. A word written into an SRAM at edge W can be read by
an address sampled at W+1.

Each transmit lane has ten credits, one for each word of its payload
storage (a three-word queue and a seven-word payload buffer). A credit is
taken when the pointer reads a word for the lane and returned when the word
leaves the payload buffer.

Row latency
~~~~~~~~~~~

A row is complete at the edge that writes its last word into an SRAM. Every
word of a complete row is written into its transmit queue at most eight
cycles after that edge. The status register ``ROW_LATENCY_MAX`` holds the
worst row latency seen since the last restart.

The payload storage is sized at the slowest lane rate. A framing run leaves
a transmit lane without a payload pop for five slot periods (14 cycles), in
which up to 24/67/1.0002 = 0.358 words per cycle arrive, about five words. A
row that completes then adds its share of ceil(N/M) words, at most four,
within its six read cycles, and a lane whose requests trail by one word
period holds one word more. Ten words cover this. With eight, twelve lanes
at 6.25 Gb/s into three reached 11 cycles. An assertion in the read
pointer checks the bound on every row, and the testbench checks the
register at the end of each run.

Transmit lanes
--------------

Each transmit lane has a three-word queue, a seven-word payload buffer, a
framer, a scrambler, a CRC32 generator, disparity inversion, a two-word ready
buffer and port registers at the north edge. ``tx_req`` is registered at its
pin, and the word requested in cycle t is on ``tx_word`` from cycle t+2 until
the next word replaces it. ``tx_req`` may be asserted at most once in any
two consecutive cycles of a lane. The active lanes' requests must come within
one word period (three cycles) of one another, as they do from serializers
that share one PLL and word clock. With more request skew the data stays
correct, but a lagging lane's storage also holds the rows already given to
slots it has not reached, so the read pointer waits for credits and the row
latency exceeds its bound (three words of skew at 6.25 Gb/s gave 11
cycles).

Payload slots
~~~~~~~~~~~~~

Every active transmit lane must carry the same output rows between two sync
words, or a receiver at the far end would join words of different rows. The
choice between payload and skip is therefore made once for each slot number,
for all M lanes, by the first lane that reaches that slot. It chooses payload
if, and only if, every lane holds its word of the next output row in its
payload storage, which is true once the crossbar has written the last word
of that row. Each other lane
applies the same choice when it reaches the slot. A lane that falls more than
seven slots behind the first raises the transmit skew error.

Until the link is up, every payload slot carries a skip word, so that the
transmit lanes send complete metaframes. When the link goes down, a slot whose
choice has already been made keeps it on every lane, every later payload slot
carries a skip word, and the words left in the payload storage are dropped at
the next restart.

The diagnostic word's lane status bit is 1, and its link status bit is 1
while the link is up.

Link settings and restart
-------------------------

The link settings are the active receive lanes N, the receive lane rate, the
active transmit lanes M and the metaframe lengths Lrx and Ltx. They are
written into a shadow in the register domain and apply only at restart.
Settings are valid when

* 4 <= N <= ``RX_LANES`` and 2 <= M <= 8,
* the lane rate is one of the three rates and both lengths lie within range,
* Ltx >= Lrx, and
* M × 25.78125 Gb/s >= N × rate × 1.0002.

The last two rules keep the output's payload capacity above the input's,
including the far end's offset of up to 200 ppm, because each metaframe
carries at least four framing words on both sides. Ten lanes at 10.3125 Gb/s
need five transmit lanes, for example, and sixteen lanes at 12.5 Gb/s need
eight.

A restart is requested by a write of 1 to ``CONTROL.RESTART``, and also
follows the end of every core reset. It copies the shadow into the core
domain, clears all lane, buffer, pointer, credit and queue state, and enables
the clocks of receive lanes below N and transmit lanes below M. The others
stay gated with their state cleared, and their ``tx_word`` is zero. With
invalid settings the link stays down, every lane stays gated and
``LINK_STATUS.SETTINGS_ERROR`` is set.

The link is up once it is aligned, with valid settings and no alignment
error.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asserted asynchronously.
Each reset synchronizer clears its first two stages asynchronously, releases
them on its own clock and passes their output through two plain flops of that
clock. The logic behind it uses synchronous resets, so it takes each edge of a
reset at one clock edge. The register side clears its acknowledge, read data
and requests to the core one edge before its shadow and other state, and
releases both at the same edge. The core stays in reset until the register
side has seen its reset begin and end, so that it never takes a request that
the register side raised before it saw the reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core alone
     - the data path idles and ``tx_word`` is zero; the register port keeps
       working, answers reads of core registers itself, and abandons any
       pending exchange with the core; when the core leaves reset it
       requests the settings and restarts
   * - register port alone
     - ``reg_ack`` stays low and the shadow returns to its defaults; the core
       keeps its applied settings and its traffic
   * - both
     - as both rows above; the core restarts with the default settings

No port accepts a transfer while the logic behind it is in reset. The
register domain sees a core reset of any length, because its synchronizer of
``core_rst_n`` is set asynchronously.

Clock-domain crossings
----------------------

Every crossing between ``reg_clk`` and ``core_clk`` is a four-phase level
handshake whose reset value is idle, so that a reset of either side never
looks like a new request.

.. list-table::
   :header-rows: 1

   * - Handshake
     - Request
     - Data qualified by it
   * - settings
     - register side, on a restart request or when the core asks for
       settings after its reset
     - N, rate, M, Lrx, Ltx and their validity
   * - status read
     - register side, for a read of a core register
     - the register address, then the read data

The core acts only on a request that it has seen rise. After a core reset
the core ignores each request until it has seen it low, and the register side
drops its requests while it sees the core in reset. A write of a settings
register waits while a capture is pending. Each crossing bit passes a
two-flop synchronizer. The register side's view of the core reset also
returns to the core through one, and holds the core in reset as Resets
states.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``core_clk``
     - 931 ps
     - everything but the register port
   * - ``reg_clk``
     - 10 ns, asynchronous to ``core_clk``
     - register port, settings shadow
   * - ``scan_clk``
     - 10 ns
     - every flop in shift mode

A clock mux at each root selects ``scan_clk`` while ``scan_mode`` is 1. The
two modes are func (``scan_mode`` 0, ``scan_en`` 0) and shift (``scan_mode``
1, ``scan_en`` 1). ``scan_mode`` also holds the reset synchronizers'
outputs inactive and opens every lane clock gate.

Size
----

``RX_LANES`` may be 12 to 16, and was set to the value whose synthesized cell
count comes nearest the first estimate of 50,000 cells.

.. list-table::
   :header-rows: 1

   * - ``RX_LANES``
     - Cells
     - Registers
     - Run
   * - 16
     - 71,289
     - 15,667
     - trial synthesis, r01
   * - 12
     - 65,142
     - 15,005
     - synthesis of the frozen RTL, d10

The planned size of the block is therefore 65,142 synthesized cells, and
about 77,000 after scan, the clock tree, repair and the ECO stage (77,307 in
run s03). The specification's cell limit of 100,000 is a ceiling at twice
the first estimate. Twelve lanes at 12.5 Gb/s offer 12 x 12.5 x 64/67 x 124/128 =
138.8 Gb/s of payload, against the specification's throughput goal of
138.0 Gb/s.

A receive lane takes about 1,700 cells, so every value from 12 to 16 gives
more than 50,000 and twelve is the nearest. At twelve lanes the block is 30%
above the first estimate. Run r01 traced the cells beyond the plan's estimate
to three places. The
control-flag banks of the deskew buffers take about 4,500 cells, because each
of the 1,024 flag bits is a flop with a write enable and a share of a 128:1
read mux. The transmit lanes store ten words each and ASAP7's flops have no
enable, which costs about 840 cells of enable muxes a lane. The row-latency
monitor takes about 360 cells.

Floorplan
---------

Outline
~~~~~~~

The core area is the standard-cell area of the first scan netlist, with every
flop counted at the area of its scan twin, plus the eight macros, divided by
the starting utilization of 0.54. The die keeps the 1.6:1 aspect ratio with a
2.16 um margin around the core, and the core is rounded to whole rows
(0.27 um) and sites (0.054 um). The flow derives the outline from the netlist
on every build until RTL freeze, when it is fixed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - standard cells of the first scan netlist
     - 10,624 um2
     - run p07, outline step
   * - macros
     - 8 × 280.9 = 2,247 um2
     - macro view, 8.36 × 33.6 um
   * - core area
     - (10,624 + 2,247) / 0.54 = 23,835 um2
     -
   * - core
     - 196.61 × 121.23 um (449 rows)
     - run p07
   * - die
     - 200.93 × 125.55 um
     - run p07
   * - utilization
     - 54.1% at the floorplan, 56.0% after placement (11,102 um2 of cells)
     - run p07

Bands
~~~~~

The floorplan follows the data from south to north. The receive port
registers stand along the south edge with the receive lanes above them in
lane order, the macro row crosses the middle, and the read pointer and
crossbar sit above the centre of the row. The transmit lanes and their port
registers stand in lane order along the north edge. The register port and the
scan logic sit at the west edge. The pins and the macro row are placed for
this order, and no region or fence constrains the standard cells.

Macro row
~~~~~~~~~

The eight macros stand in one row across the middle half of the core, as four
pairs. In each pair the even macro is mirrored (MY) and the odd one is not
(R0), so that the pin edges of both face one common pin channel. Pair k
(macros 2k and 2k + 1) is centred at (4k + 10) / 32 of the core width, so the
row spans 25% to 75% of it, and neighbouring pairs stand back to back 0.30 um
apart. The row's lower edge lies a whole multiple of 2.16 um above the core
edge. Both the row height and the M4 track pitch (0.048 um) divide 2.16 um,
so the macro pins land on M4 tracks.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower-left corner (um)
     - Orientation
     - Lanes
   * - 0
     - 51.472, 45.360
     - MY
     - 0, 8
   * - 1
     - 67.392, 45.360
     - R0
     - 1, 9
   * - 2
     - 76.048, 45.360
     - MY
     - 2, 10
   * - 3
     - 91.968, 45.360
     - R0
     - 3, 11
   * - 4
     - 100.624, 45.360
     - MY
     - 4
   * - 5
     - 116.544, 45.360
     - R0
     - 5
   * - 6
     - 125.200, 45.360
     - MY
     - 6
   * - 7
     - 141.120, 45.360
     - R0
     - 7

Positions are those of the frozen outline. For N = 9 and N = 10, lanes 8 and
9 move to macros 2 and 3 (see Deskew buffers).

The pair positions were first derived for sixteen receive lanes, where each
pair stands midway between the pin groups of the lanes that its macros hold.
With twelve lanes the south edge carries twelve groups of 68 pins, lane l
centred at (2l + 1) / 24 of the width. Macro m holds lanes m and m + 8 for
m < 4, centred together at (2m + 9) / 24, and lane m alone for m >= 4, at
(2m + 1) / 24. Macros m and m + 4 therefore want the same place (0.375,
0.458, 0.542 and 0.625 of the width), while the row puts the macro centres at
0.28 to 0.72 of it, 20 to 30 um east or west of those places. Every macro
feeds the crossbar, whose read registers sit at 0.51 to 0.55 of the width.

The row was kept, because neither the paths nor routing call for a change.
In layout run d10 the write inputs (data, address and enable) met setup by
104 ps or more at SS, the read outputs by 451 ps or more, and the block's
worst setup paths were the ``tx_req`` inputs. Global routing ended with 5
edges one track over the adjusted capacity, which detailed routing absorbed.
Reordering the macros as pairs (0, 4), (1, 5), (2, 6) and (3, 7) would
shorten the write wires by about 25 um each and gains nothing that a report
shows. These are estimates on the typical-only SRAM view.

Every macro has a 1 um halo. The pin channel of a pair is 7.56 um wide (the
flow's 7.6 um, rounded to the 0.048 um grid). A soft blockage covers it
between the halos, from 1 um below to 1 um above the row, so global placement
leaves it free while the legalizer and repair can still place buffers, hold
buffers and the tie cells of the write-mask pins there. Between pairs the
halos overlap, so no cell stands there. The macros block M1 to M4, and
signals and straps cross them on M5 and above.

Signals route on M2 to M7 and clock nets on M4 to M7, with M1 used for cell
pins. M8 and M9 carry only the supply.

Pins
~~~~

Pins are spread evenly along each edge between 2 um margins and snapped to
the tracks of their layer (0.048 um pitch on M4 and M5).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Order
     - Pins
     - Spacing
   * - south
     - M5
     - receive lanes 0 to 11 from the west end, each as ``rx_word[67l]`` to
       ``rx_word[67l+66]`` followed by ``rx_valid[l]``
     - 12 × 68 = 816
     - 0.241 um
   * - north
     - M5
     - transmit lanes 0 to 3, then ``core_clk`` and ``core_rst_n``, then
       lanes 4 to 7, each lane as ``tx_word[67j]`` to ``tx_word[67j+66]``
       followed by ``tx_req[j]``
     - 8 × 68 + 2 = 546
     - 0.361 um
   * - west
     - M4
     - from the south end: ``reg_clk``, ``reg_rst_n``, ``reg_req``,
       ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``,
       ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       each bus from bit 0
     - 116
     - 1.048 um

Each north and south pin has 200.93 - 4 = 196.93 um of edge to share, so the
south edge gives a pin every 0.241 um (five M5 tracks) and the north edge
every 0.361 um. The south pins would fit on 816 × 0.048 = 39.2 um at the
track pitch, and sixteen lanes (1,088 pins) would still leave 0.181 um per
pin. A receive lane spans 16.4 um of the south edge and a transmit lane
24.5 um of the north edge.

Power grid
----------

The grid runs from the rails to the block's supply pins on M9
(``flow/pdn.tcl``). The macro row has a grid of its own over each SRAM.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - vertical
     - 0.12
     - 2.7, and 1.08 over the SRAMs
     - core mesh; over an SRAM, seven or eight straps a net through every
       M4 supply stripe
   * - M6
     - horizontal
     - 0.288
     - 5.4, and 2.7 over the SRAMs
     - core mesh
   * - M7
     - vertical
     - 0.544
     - 10.8, and 5.4 over the SRAMs
     - straps
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - straps, across the macro row too
   * - M9
     - vertical
     - 1.6
     - 21.6
     - supply pins, nine of VDD and nine of VSS

The VDD and VSS straps of a layer are paired at the spacing of that layer
(0.072 um on M5, 0.096 um on M6, 0.544 um on M7 and 2.0 um on M8 and M9).
The V6 and V8 via arrays use cut pitches of 0.078 um and 0.114 um, because
the default arrays break the spacing rules of those cuts.

Each SRAM draws about 9 mW at the workload (its Liberty's 5.9 mW and the
3 mW that the limits add), 71 of the block's 113 mW, and it enters the grid
through 44 M4 stripes a net that span its width. Its own grid straps every
stripe on M5, and adds M6 and M7 straps over it that reach down to those M5
straps and up to M8. The M5 straps keep 0.3 um clear of the signal pin
column (the west edge of an R0 macro, the east edge of a mirrored one), so
the macro grid is defined once for each orientation. It has no M8 of its
own: the core's M8 runs across the row to the M9 pins. M5 at 2.7 um in the
core keeps a cell's rail within 1.35 um of a strap, also in the pin channels
between the SRAM pairs, where the halos leave room for one strap pair at
5.4 um.

The previous grid gave each SRAM its own M7 and M8 straps over the macro and
its 1 um halo. The grid generator keeps the core's straps of those layers out
of that area and trims each macro strap to its outermost vias, so an M8
piece over an SRAM stayed only where an M9 strap of its net crossed the
macro: five SRAMs had no VDD M8, and the core's M8 stopped at the row's ends.
Their current ran sideways on the thin M5 and M6 straps, and the drop grew
with an SRAM's distance from an M9 pin of its net (run i01).

Static IR drop is limited to 2.5% of the supply on each rail (17.5 mV at the
typical corner's 0.7 V). It is analysed at the typical corner with the
workload's activity and 3 mW added to each SRAM, with the supply fed over the
block's M9 pins. The drop from the bumps to the M9 grid is the chip's share,
because the drops of the two levels add.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop, from the M9 pins
     - At
     - Worst standard cell
   * - VDD
     - 7.3 mV, 1.04%
     - SRAM 6
     - 4.7 mV
   * - VSS
     - 7.7 mV, 1.10%
     - SRAM 2
     - 4.0 mV

These are the sign-off command's figures for run i02 (the grid above on a
layout built from the RTL freeze's netlist), against 36.9 mV (5.27%) and
32.0 mV (4.57%) on the previous grid. What is left sits mostly in M8, on the
way from the row to the M9 pins. ``doc/images/ir_vdd.png`` and
``ir_vss.png`` map both.

Clock tree and skew schedule
----------------------------

Each clock root is a clock mux (``u_core_clk_mux`` and ``u_reg_clk_mux``)
that selects ``scan_clk`` while ``scan_mode`` is 1, and each mux drives one
tree. The core tree has a clock gate at the root of every lane's subtree, one
for each of the 12 receive and 8 transmit lanes. Its enable comes from the
applied settings, and its test enable from ``scan_mode``. The register tree
clocks the register port alone.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - insertion delay, every clock of both modes
     - at most 350 ps
   * - skew among sinks without a scheduled offset
     - at most 80 ps
   * - scheduled offset after routing
     - within ±20 ps of the plan for the corner
   * - any scheduled offset
     - at most 150 ps

The clock targets hold at SS and at FF, for ``core_clk`` and ``reg_clk`` in
func mode and for ``scan_clk`` in shift mode. The achieved offset of a sink
is its arrival less the mean arrival at the unscheduled sinks of ``core_clk``,
both in func mode at the same corner. An arrival is the latest rising clock
edge at the sink's clock pin on the extracted parasitics, with the timer's
derates removed, so that it is the tree's own delay. Clock-gate pins are
roots of lane subtrees and count as no sink. A group's achieved offset is the
range over its sinks. ``make targets`` and the generated skew schedule table
measure it by the same code. The schedule, with a reason for each group and
its planned offset at each corner, is kept in ``flow/skew_schedule.tcl``.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Plan at SS
     - Plan at FF
     - Reason
   * - macro clocks
     - ``rclk`` and ``wclk`` of the eight SRAMs
     - -60 ps
     - -34 ps
     - hold on the macro inputs, and more of the cycle for the read access
   * - crossbar register
     - ``u_xbar.group_word`` (195 flops)
     - 0
     - 0
     - the SRAM read into it had 425 ps of slack after placement (run p07,
       an estimate)
   * - transmit port registers
     - ``tx_word`` and ``tx_req`` registers (544 flops)
     - 0
     - 0
     - kept at 0 unless post-tree timing asks for an early offset

An early offset is made of tree delay: the sinks hang on a tree node above
the leaves, and the offset is the delay of the tree below that node less the
buffer that drives them. It therefore shrinks with the tree at FF, and the
FF plan is the SS plan times the FF-to-SS delay ratio of that part of the
tree. After routing in run k01 the core tree from the nodes that carry the
macro clocks down to the unscheduled sinks took 103.3 to 141.9 ps at SS and
58.6 to 81.8 ps at FF, a ratio of 0.57, so the FF plan of the macro clocks is
-60 × 0.57 = -34 ps. The step that hangs the early sinks times each
candidate node and buffer at both corners, and keeps the one whose worse
corner lies closest to its plan.

The macro offset is driven by hold. Each macro has 80 inputs driven by logic
(two 7-bit addresses, two enables and 64 data bits), 640 in all, besides its
64 write-mask pins, which are tied high. The macro view asks 50 ps of hold (55
ps with the derate of a typical-only view), and the hold uncertainty adds 8
ps. At FF a scan flop's clock-to-output is about 40 ps (SDFHx1 at 20 ps clock
slew and 1.44 fF, with the 0.95 early derate). With a common clock each of the
640 inputs would fall about 23 ps short before its wire delay, and a BUFx2
gives about 14 ps at FF, so each would need about two hold buffers. The
macro clock, 60 ps early at SS and 34 ps early at FF, turns that into about
11 ps of margin at FF. It also starts the
read access 60 ps earlier, and it takes 60 ps from the setup slack of the
macro inputs, which had 207 ps after placement (run p07, an estimate).

An early offset cannot be built with leaf buffers, since that would delay the
other sinks instead and push them past the insertion limit. The macro clock
pins are therefore disconnected before the tree is built and hung on the
upper tree node whose arrival gives the planned offset. Late offsets, where
timing asks for them, are built with delay buffers on the leaf nets after the
tree.

An early offset on the transmit port registers would help ``tx_word`` setup
and cost output hold at FF. A register's clock-to-output there is about 40 ps,
and ``tx_word`` must not change until 8 ps after the mean arrival. An offset
of -30 ps leaves 40 - 8 - 30 = 2 ps before the output buffer's own delay, so
-30 ps is the most the schedule may give these registers. Any port register
with an offset is listed with its reason for sign-off.

The tree builder places the core mux at the root of the core tree, near the
middle of the die, about 120 um from the ``scan_clk`` port on the west edge.
In shift mode ``scan_clk`` crosses that distance from its port buffer, an
LVT ``BUFx12f`` that drives the trunk alone on a wire routed as a clock net,
and reaches the core mux about 13 ps after ``core_clk`` reaches it from the
north edge. The register mux stays beside the port with a ``scan_clk``
buffer of its own. In shift mode that input is delayed until the register
tree's mean arrival matches the core tree's at SS, because the register tree
is far smaller and would otherwise come out early.

After routing in run k02 the targets check read these latest arrivals and
skews, with the derates taken off:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Insertion delay, SS / FF (ps)
     - Skew, SS / FF (ps)
   * - ``core_clk``
     - func
     - 304.8 / 170.9
     - 28.5 / 17.3
   * - ``reg_clk``
     - func
     - 155.7 / 83.8
     - 6.6 / 5.0
   * - ``scan_clk``
     - shift
     - 317.1 / 183.9
     - 28.5 / 28.9

The macro clocks came out at -63.4 to -51.5 ps at SS and -39.2 to -26.6 ps
at FF, and the two groups planned at 0 stayed within 15 ps of it. The paths
into the macros kept 33.8 ps of hold slack at FF, and those out of them
162.5 ps.

Timing budget
-------------

Setup and hold must be met at SS (0.63 V, 100 C) with 5% OCV in both modes,
and hold also at FF. The constraints carry 28 ps of setup and 8 ps of hold
uncertainty, 5% early and late derates on cells and nets, and 10% on the SRAM
cells, whose view is typical only. Figures that rest on the SRAM view are
estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period of ``core_clk``
     - 931
   * - setup uncertainty
     - 28
   * - SDFHx1 clock-to-output (106 ps, derated by 5%)
     - 111
   * - SDFHx1 setup
     - 33
   * - left for logic and wire
     - 759

The flop figures are from the ASAP7 RVT SS Liberty at 40 ps clock and data
slew and a 2.88 fF load. The plain DFFHQNx1 has 103 ps and 17 ps there, so
the scan mux costs about 19 ps of every cycle. The worst placed path of run
p07 used 815 ps of cell and wire delay, clock-to-output included, and kept
49.8 ps of slack.

Port budgets count from the mean clock arrival at the port registers, which
is the sign-off command's reference, so the tree's insertion delay is not
part of them. Chip integration must clock the PHYs to match, as
:doc:`integration` states. Placed slacks are from run p07, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside (ps)
     - Inside (ps)
     - Use of the inside share
     - Placed slack (ps)
   * - ``rx_word``, ``rx_valid``
     - 420
     - 511
     - 450 ps for the input buffer and wire to the R0 register, after setup
       and uncertainty
     - not recorded
   * - ``tx_word``
     - 605
     - 326
     - 187 ps for the output buffer and wire, after clock-to-output and
       uncertainty
     - +85
   * - ``tx_req``
     - 605
     - 326
     - 265 ps for the input buffer and wire to its register, after setup and
       uncertainty
     - +157
   * - ``reg_*``, ``scan_*``
     - 5,000
     - 5,000
     - on ``reg_clk`` or ``scan_clk``, the scan ports in shift mode only
     -

The SRAM read into the crossbar register has 931 - 28 - 240 - 33 = 630 ps
for wire and three mux levels, with the 218 ps access time derated to 240 ps,
and had 425 ps of slack after placement. The macro inputs need 50 ps of
setup and had 207 ps of slack. Both figures are estimates, and both were taken with ideal
clocks, before the -60 ps macro offset moves 60 ps from the second to the
first.

Test
----

Every flop is a scan flop (SDFHx of the same size and threshold), except the
six flops of the three reset synchronizers (``core_rst_n`` and ``reg_rst_n``
into their own domains, and ``core_rst_n`` into the register side), which
have an asynchronous reset and no scan twin. The flops are swapped after the floorplan, and sixteen
chains are stitched by location after global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (run d13d)
   * - chains
     - 16
   * - flops per chain
     - 937 or 938
   * - lockup latches
     - 7

The chains take sixteen bands of equal flop count by height. Each runs east
along the lower half of its band and back west along the upper half, so it
starts and ends near the scan ports on the west edge. Within a chain the
register tree's flops come first, so a chain passes between the trees at most
once, through a negative-level lockup latch on the launching clock. No chain
ends or changes trees on the first stage of a synchronizer, which must feed
its second stage alone. Each ``scan_in`` port has its own buffer, and
``scan_en`` drives every scan enable through a buffer tree.

Each ``scan_out`` is the last flop of its chain ANDed with ``scan_en``, so
func mode has no path to it and it stays 0. The lane clock gates take
``scan_mode`` on their test enable, so every lane clock runs in shift mode,
and ``scan_mode`` holds the reset synchronizers' outputs inactive. There is
no capture mode. ``make scan-sim`` shifts a pattern through every chain of
the routed netlist.

Protocol models
---------------

Two Murphi models, run by ``make model``, check the alignment protocol and
the read pointer with its credits and the common slot choice, exhaustively at
the smallest sizes at which requests collide. ``model/README.rst`` gives their
sizes, what they leave out and their run times. They and the cycle model
settled these points of this specification:

* eight credits miss the row-latency bound after a framing run at the
  slowest lane rate, so the payload buffer holds seven words;
* a row counts for the slot choice from the edge that writes its last word
  into the queue, because the word reaches the payload buffer one edge
  later, when a lane that takes the slot reads it;
* lane skew of half a metaframe or more aligns one metaframe early without
  an error;
* the k-th sync word of each lane is compared with lane 0's k-th sync word.

Each counterexample is kept in ``tests/cases/`` and has a testbench run or a
model test.

Release 1.1
-----------

Release 1.1 adds ``LANE_LOCK_LOST`` (see Alignment) as a functional ECO on the
routed release 1.0. The RTL, testbench, model and scripts of release 1.0 stay
as they are, so that ``make`` still rebuilds its database exactly. The
changes to the RTL, the testbench and the reference model are patches in
``eco/lane_lock_lost/``, which make applies to a copy of the sources in the
ECO's build folder. That copy is synthesized with the release's synthesis
script, and ``make eco-lane-lock-lost`` brings the difference into a copy of
the routed release database.

The difference is found by simulation rather than by name, since a new
synthesis renames every gate. ``scripts/eco_patch.py`` drives the release's
netlist and the new netlist with equal random values on equal port, register
and SRAM output names, and compares every register input and output port of
the two. The registers that are new or whose input function changed get
their fan-in copied from the new netlist. The copy stops at every net whose
function the routed release already has, so only logic that the release
lacks is added. Gates of the release that drive nothing afterwards are
removed.

In the layout every release cell keeps its place and size. New cells go into
free sites near the pins that they connect to, with the release's cells
locked during legalization. The new registers are scan flops of the
release's type, inserted into the shortest chains next to a flop of the same
tree, so that the chains stay within one flop of each other and gain no
lockup latch. Each new register is clocked from the leaf net of the nearest
ungated ``core_clk`` flop outside the skew schedule, because the registers
sit in the register block on the ungated core clock, and a leaf that already
clocks its neighbours adds the least wire and skew. Only nets whose pins
changed are routed again. Setup, hold, slew and capacitance misses that the
change causes are mended with the release's margins (20 ps of setup and
15 ps of hold on the flow's timer) by buffers and the new cells' sizes
alone.

The ECO has its own sign-off configuration,
``signoff/kufstein_gbx_lane_lock_lost.toml``, with the same limits file. Its
frozen table compares the final layout with the release's DEF and keeps the
ports, pins, pin order, outline, placement and clock tree, except for the new
registers on the clock tree and the removed gates of the old read mux. Its
own targets are those of the release, measured on the ECO's database by the
same scripts. The figures are recorded in ``runs/e02.rst``.

Release 1.2
-----------

Release 1.2 is a new layout of the release 1.1 function, in the outline and
with the pins and pin order of release 1.1, that takes less standard-cell area
and power. Its sources are those of release 1.1 (the release 1.0 sources with
the patches of ``eco/lane_lock_lost/``), and its netlist must be equal to
them. ``make`` builds release 1.2 unless ``RELEASE=1.0`` is given, in the
build folder ``build/kufstein_gbx_1_2``. Release 1.0's settings stay as they
were, and the settings of release 1.2 (``flow/config_1_2.mk``) add to them,
so that the release 1.0 layout and the release 1.1 ECO on it are still rebuilt
exactly.

Release 1.2 differs from release 1.0's flow in these points:

* Synthesis and layout may use the fractional-drive cells (``*xp*``,
  ``*x1p*``), the kit's hold buffers ``HB1xp67`` to ``HB4xp67`` among them.
* In func mode the SI pins of the scan flops have no hold check
  (``constraints/kufstein_gbx_scan.sdc``). The scan flop's view keeps an SI
  hold check without a condition beside the two that need SE high, and
  ``scan_en`` = 0 holds every SE pin low in func mode, so SI is never
  captured there. ``make scan-enable-check`` traces every SE pin to
  ``scan_en`` through buffers and reads its case value. Shift mode times the
  scan links as before.
* Hold repair mends only the ends that miss their margin: 5 ps before routing
  and 3 ps after it.
* The routed database is extracted as sign-off extracts it, and the
  post-route repair times each mode one corner a session, as sign-off does.
  ``make hold-compare`` compares the flow's hold slack with a sign-off run's
  end by end.
* Cells on paths with slack are sized down for power after the repairs at
  global route.

The outline stays the one sized at 54% starting utilization for the RTL-freeze
netlist, so the smaller netlist of release 1.2 starts at a lower utilization,
which the floorplan and targets checks record.

Release 1.2 has its own sign-off configuration,
``signoff/kufstein_gbx_1_2.toml``, with the same limits file. It lists both
constraint files in each mode, and its frozen table compares the layout with
release 1.1's DEF and keeps the ports, pins, pin order and outline. It has
two goals against release 1.1 (12,449.2 um2 and 112.96 mW in run s05):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 bound
   * - standard-cell area (``cell_area_um2``)
     - at most 12,070 um2, 3% below release 1.1
   * - power at the workload (``power_mw``)
     - at most 110.9 mW, 5% of release 1.1's 41.5 mW outside the SRAMs below it
   * - hold buffers (``signoff/kufstein_gbx_1_2.targets.toml``)
     - under 3.0% of standard-cell area

Every other limit and target of the specification holds for release 1.2 as
for release 1.0.

Release 1.3
-----------

Release 1.3 corrects the read pointer's test of a written row (see
Unstripe and crossbar) and leaves every other function of release 1.1 as it
is. A lane's write count runs from the row that the pointer waits for up to
64 rows past it, when the lane has written the row 63 rows ahead. Releases
1.0, 1.1 and 1.2 compare only the low six bits of the count with the row,
so a lane that holds 64 rows reads as empty. The pointer then waits, the
lane's next write is 64 rows ahead, and ``ALIGN_ERROR`` is raised one row
early, with the link down until the next restart. The row-completion count
behind ``ROW_LATENCY_MAX`` compares the same six bits. Release 1.3 compares
the whole 7-bit count in both places, which adds one register
(``u_unstripe.complete_row[6]``).

The case needs a lane 63 rows ahead of the read row. That takes more than the
48 words of lane skew that alignment absorbs by design, or a read pointer
held back as long by transmit lanes that hold back their requests. The
testbench's ``limits`` run reaches it with one lane 63 words behind the
others at M = 6.

The change is a functional ECO on the routed release 1.2, made as release
1.1's was. The RTL and testbench changes are patches in ``eco/release_1_3/``
on the release 1.1 sources, which ``make source-1.3`` applies to a copy in
``build/kufstein_gbx_1_3/source``. The copy is synthesized as release 1.2's
sources are, and ``scripts/eco_patch.py`` finds the changed registers and the
logic that release 1.2 lacks. Its random draws reach the few states that show
the change in only some patterns, so release 1.3 uses four draws of 32,768
patterns. Every register of the ``gbx_unstripe`` instance whose input has a
new function in its fan-in takes the new logic as well, because that
instance's outputs are registers or logic of registers that the fix leaves as
they were. The new cells are kept out of the SRAM pin channels while they are
legalized, and the patched layout is routed on the run-time copy of the SRAM
abstract and then on the kit's own, as the release's own route is.

Release 1.3 then mends hold to 10 ps at FF on the flow's timer, with new
delay cells only (``flow/hold_eco.tcl``), so that sign-off reads at least
8 ps. A chip that times the block flat reads hold inside the block a few
picoseconds worse than the block alone, and the 8 ps leave room for that.
Its sign-off configuration, ``signoff/kufstein_gbx_1_3.toml``, keeps release
1.2's goals on area and power and adds ``hold_slack_ns`` of at least 0.008.
Its frozen table compares the layout with release 1.2's DEF and keeps the
ports, pins, pin order, outline, placement and clock tree, except for the new
register and the removed gates of the old pointer logic.

The configurations of the earlier releases keep the benches that they were
released with. Release 1.0's reads ``tb/`` and ``rtl/`` as committed, and
those of releases 1.1 and 1.2 read the copy that ``make eco-source`` patches
from ``eco/lane_lock_lost/`` (``eco/lane_lock_lost/design.json``). Release
1.3's bench changes are a further patch, ``eco/release_1_3/tb.patch``, applied
only to release 1.3's own copy (``eco/release_1_3/design.json``), so the
``limits`` run is not part of the benches of releases 1.0 to 1.2, whose
sign-off runs therefore pass on the RTL that carries the fault.

Release 1.4
-----------

Release 1.4 mends three faults that releases 1.0 to 1.3 carry and leaves
every other function of release 1.3 as it is.

* Framing types from position 2 on. The receive lane decoded only the skip
  and diagnostic types from the descrambled word, so a control word whose
  descrambled bits 63:58 hold the sync or scrambler-state type at position 2
  or later left the block as a payload control word, and the output stream
  held a row that the far end never sent as payload. Release 1.4 removes
  words of all four framing types (see Lock).
* A locked lane's first scrambler state. The scrambler-state word that gives
  a locked lane its first state counted as a mismatch. A lane that locked
  without a state, because its position-1 words were damaged while it
  framed, then lost lock at the second damaged word after the good one, and
  ``ALIGN_ERROR`` followed once the aligner had armed. Release 1.4 compares
  the state only where the lane already has one.
* Resets used as data. The logic behind each reset synchronizer took its
  asynchronously cleared output as a synchronous reset, and the register
  side used its view of the core reset in the logic of about sixty flops. A
  reset edge inside the setup window of a clock edge could leave these flops
  holding different values of it: a core-register read acknowledged with
  ``0x0000_0000``, ``reg_rdata`` not zero outside an acknowledge, a settings
  write acknowledged but partly applied, or settings taken by the core partly
  at their defaults. Release 1.4 adds the plain stages, the ordered clear of
  the register side and the core's hold that Resets describes, so the reset
  latencies of the interface change. Its constraints
  (``constraints/kufstein_gbx_1_4.sdc``) bound the reset ports only at the
  synchronizers' clear pins, and the crossing entries of its sign-off
  configuration name only those stages.

The release 1.4 sources are release 1.3's with the patches in
``patches/release_1_4/``, which ``make source-1.4`` applies to a copy in
``build/kufstein_gbx_1_4/source``. Release 1.4 is a new layout in the outline,
pins and pin order of releases 1.0 to 1.3, made with ``RELEASE=1.4``
(``flow/config_1_4.mk``) by release 1.2's methods, with hold repaired to
10 ps at FF before and after routing so that sign-off reads at least 8 ps.
Its sign-off configuration, ``signoff/kufstein_gbx_1_4.toml``, keeps release
1.3's goals on area, power and hold, and its frozen table compares ports,
pins, pin order and outline with release 1.2's DEF, which release 1.3 kept.
The functional and hold ECO scripts of releases 1.1 and 1.3 have no part in
it.

The testbench's ``limits`` run adds the framing words and the first states
above, and ``tests/reset_split_tb.sv`` places reset edges inside a
``reg_clk`` setup window on the synthesized netlist, with a flop model that
takes a random value where its input changed within the window.
``tests/reset_reach.tcl`` lists the registers that each reset port reaches
through logic or clear pins. ``make mend-cases`` runs each of these on
release 1.3, where it must fail, and on release 1.4, where it must pass.

kufstein_gbx16
--------------

``kufstein_gbx16`` is the sixteen-lane derivative of the block. It has the
function of release 1.4 with ``RX_LANES`` = 16 and twelve credits for each
transmit lane, under a top module of its own name, and its GDS
cell, abstract, netlist and views carry that name too, so that one chip
library can hold it beside ``kufstein_gbx``. It has an outline and a layout
of its own. Every other unit, port, clock, mode, budget and register is as
in release 1.4, and this section gives only what differs. The derivative is
in work and not released. It will be release 2.0.

Its sources are release 1.4's with the patches in
``derivative/kufstein_gbx16/``, which ``make source-gbx16`` applies to a copy
in ``build/kufstein_gbx16/source``. Its layout is made with ``RELEASE=2.0``
(``flow/config_gbx16.mk``), and its sign-off configuration is
``signoff/kufstein_gbx16.toml`` with its own limits file. The figures below
come from the netlist of its second RTL freeze and its settings. The timing,
power and IR drop of its layout are in the README and in run g04.

Deskew buffers at sixteen lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At N = 16 every slot of the eight SRAMs is in use. Lanes m and m + 8 share
macro m and its write port, lane m in slot 0 and lane m + 8 in slot 1, so
lanes 12 to 15 are stored at addresses 64 to 127 of macros 4 to 7. The lane
map itself is unchanged (see Deskew buffers). It keeps any three cyclically
consecutive lanes in three macros for every N from 4 to 16, also in the
groups that carry into the next row, lanes 14, 15 and 0 in macros 6, 7 and 0
and lanes 15, 0 and 1 in macros 7, 0 and 1. The RTL's elaboration-time
assertion now runs for every N from 4 to 16, and the reference model's lane
map tests cover the same range at ``RX_LANES`` = 16. As before, lanes 0 to 7
win every write-port conflict, so a word of lanes 8 to 15 may be written one
cycle later.

Rate balance and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen lanes at 12.5 Gb/s into eight transmit lanes is as tight as the
settings rule allows. No legal setting has a lower ratio of output to input
than its 206.25 / 200 = 33/32, and a few share it (four lanes at 12.5 Gb/s
into two, for example).

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - raw words in, N = 16 at 12.5 Gb/s
     - 16 × 12.5 / 67 / 1.07422 GHz
     - 2.779 a cycle
   * - raw words out, M = 8
     - 8 × 25.78125 / 67 / 1.07422 GHz
     - 2.866 a cycle
   * - settings rule
     - 8 × 25.78125 = 206.25 against 16 × 12.5 × 1.0002 = 200.04 Gb/s
     - met with 3.1% to spare
   * - payload offered, Lrx = 128
     - 16 × 12.5 × 64/67 × 124/128
     - 185.07 Gb/s
   * - output payload capacity, Ltx = 128
     - 8 × 25.78125 × 64/67 × 124/128
     - 190.86 Gb/s

The throughput goal of the derivative is 184.0 Gb/s
(``bench_throughput_gbps``), measured by the testbench's workload run with
all sixteen lanes at 12.5 Gb/s.

At N = 16 the smallest legal M is 4 at 6.25 Gb/s, 7 at 10.3125 Gb/s and 8 at
12.5 Gb/s. Settings with N from 13 to 16, which ``kufstein_gbx`` rejects,
follow the same rule.

Row latency at sixteen lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight-cycle bound and the assertion on every row are those of release
1.4. At N = 16 a row that lane 0 completes is read in six cycles, three words
at a time, so its last word enters its queue eight cycles after the
completing edge without any wait, and the bound leaves no cycle for a credit
wait. Each transmit lane therefore has twelve credits, one for each word of a
three-word queue and a nine-word payload buffer (``CREDITS`` in
``gbx_unstripe.sv``, ``BUFFER_DEPTH`` in ``gbx_tx_lane.sv``), against ten in
the twelve-lane block, where a row takes four read cycles and leaves two
spare.

The credits are sized at 6.25 Gb/s into four transmit lanes, where each
transmit lane takes four words of every row at 97% load. A framing run
leaves a transmit lane without a payload pop for five slot periods
(14 cycles), in which about five words arrive. The row that completes as the
run ends must find a credit for each of its four words by its fifth read
cycle, and at most one credit returns in those cycles, which adds three
words. A word holds its credit for at least seven cycles after its read
(three to the queue, one to the payload buffer, one to the slot choice and
two back to the pointer), so two words of the row before the run still hold
theirs. A lane whose requests come three cycles after the word clock holds
one word more. These add to eleven words, and the twelfth covers a slot that
a leading lane chooses as skip while a lagging lane still holds the row.
With ten credits these settings reached rows of 10 cycles in the testbench.
In the cycle model, with lane 0 writing every row last, the far end 200 ppm
fast and transmit requests zero to three cycles after the word clock in
adversarial patterns, every valid setting from 13 to 16 lanes meets the
bound with twelve credits, and at most eleven credits of one lane were in
use, at 16 lanes at 6.25 Gb/s into four. Searches of the RTL gave the same
figure. The sizing rests on these searches and is not a proof.

The two further words of each payload buffer add 1,080 flops, 135 for each
transmit lane. The credit counters keep their four bits, so the read
pointer's credit loop is the same as in release 1.4.

At full load the read pointer carries 2.69 payload words a cycle, 90% of its
three, and the cycle model has it reading in about 97% of cycles, so few
rows complete while the pointer is idle. The 3% of spare output leaves little
room for transmit requests that lag further than the interface allows. In the
cycle model one transmit lane six words behind the others gives rows of up
to 10 cycles at sixteen lanes, where twelve lanes at 12.5 Gb/s into eight
stay at 4 cycles.

The testbench's workload run reports the worst row latency at the end of the
run (``ROW_LATENCY_MAX``). At sixteen lanes at 12.5 Gb/s into eight it is 5
cycles, with at most 17 rows in flight. Its ``rate_6g25`` run holds the row
latency to 8 cycles at 6.25 Gb/s into four with lane 0 last, the far end
200 ppm fast and transmit requests zero to three cycles after the word
clock.

Size and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Netlist of the second RTL freeze of ``kufstein_gbx16``
   * - cells
     - 74,202
   * - registers
     - 17,885, of which 17,879 take a scan twin
   * - standard cells, each flop at its scan twin's area
     - 11,825.2 um2
   * - macros
     - 8 × 280.9 = 2,247.2 um2
   * - core area
     - (11,825.2 + 2,247.2) / 0.54 = 26,060 um2
   * - core
     - 205.362 × 126.900 um (470 rows)
   * - die
     - 209.682 × 131.220 um, 27,514 um2

The outline follows release 1.0's rule (see Floorplan, Outline) on the
derivative's own netlist: every flop at the area of its scan twin, the eight
macros added, 54% starting utilization, a 1.6:1 die with its long edges
north and south and a 2.16 um margin. ``scripts/outline.py`` gives the
figures above, which ``flow/config_gbx16.mk`` holds. The outline is derived
from the netlist of each RTL freeze and then fixed, and its die area stands
as a goal of the sign-off configuration (at most 27,515 um2). The cell limit
of 100,000 stays.

Floorplan
~~~~~~~~~

The bands are release 1.0's. The receive port registers stand along the
south edge with the sixteen receive lanes above them in lane order, the
macro row crosses the middle, and the read pointer and crossbar sit above
the centre of the row. The transmit lanes stand along the north edge, and
the register and scan logic at the west edge.

The macro row keeps its pairs, orientations and halos, with pair k centred
at (4k + 10) / 32 of the core width. At sixteen lanes this is the place for
which the pairs were derived. Lane l's pins are centred at about
(2l + 1) / 32 of the width, so macro m, at about (2m + 9) / 32, stands
midway between lanes m and m + 8, a quarter of the width from each. The
floorplan step places the macros as follows.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower-left corner (um)
     - Orientation
     - Lanes
   * - 0
     - 54.208, 49.680
     - MY
     - 0, 8
   * - 1
     - 70.128, 49.680
     - R0
     - 1, 9
   * - 2
     - 79.840, 49.680
     - MY
     - 2, 10
   * - 3
     - 95.808, 49.680
     - R0
     - 3, 11
   * - 4
     - 105.520, 49.680
     - MY
     - 4, 12
   * - 5
     - 121.488, 49.680
     - R0
     - 5, 13
   * - 6
     - 131.200, 49.680
     - MY
     - 6, 14
   * - 7
     - 147.168, 49.680
     - R0
     - 7, 15

The south edge carries 1,088 receive pins (16 × 67 word bits and 16 valid
bits) on M5 in lane order, each lane as ``rx_word[67l]`` to
``rx_word[67l+66]`` followed by ``rx_valid[l]``. Spread over
209.682 - 4 = 205.682 um, they stand 0.189 um apart on average, three or four
M5 tracks (0.144 or 0.192 um), against 0.247 um in ``kufstein_gbx``. A
receive lane spans 12.9 um of the edge. The north and west edges keep their
pins and order, at 0.377 um and 1.097 um.

Clock tree, hold and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core tree has a clock gate for each of the 16 receive and 8 transmit
lanes. The derivative has a skew schedule of its own
(``flow/skew_schedule_gbx16.tcl``), planned from its placed design and not
taken over from release 1.0. It keeps release 1.0's groups, with the macro
clocks 60 ps early at SS and the other groups at 0. The FF plan is the SS
plan scaled by the tree's FF-to-SS delay ratio, as in release 1.0, and a
late offset is added only where placed timing calls for it. The clock
targets are unchanged (350 ps of insertion delay and 80 ps of skew among
unscheduled sinks).

Hold must read at least 8 ps at FF in both modes on every class of timed end
(ports, ends inside the block, scan hops and SRAM pins), so that flat chip
timing, which reads hold inside a block 4 to 6 ps worse, still finds it met.
The flow reaches this itself, without a separate hold ECO. Repair works to
10 ps on the flow's timer before routing and to 15 ps after it, because on
scan and data inputs the flow's timer reads hold up to 6 ps better than
sign-off, which refers the input budgets to other registers of the clock
tree (run g04). The hold-by-class report (``scripts/hold_classes.py``) fails when any class
reads under 8 ps at FF. Hold buffers must stay at or under 3% of the
standard-cell area. Static IR drop is limited to 2.5% on each rail, with
3 mW added to each SRAM, as for ``kufstein_gbx``.

Test
~~~~

The 17,879 scan flops make sixteen chains of 1,117 or 1,118 flops, stitched
by location as in release 1.0.
