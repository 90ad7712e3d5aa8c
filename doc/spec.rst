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

A sync word is recognized by all 64 payload bits, whatever its framing bits.
Skip and diagnostic words are recognized by bits 63:58 after descrambling.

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
scrambling. The scrambler state field of the scrambler-state word and the
CRC32 field of the diagnostic word are taken as zeros. Bits are taken from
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

The transmit side keeps a running disparity RD, the number of ones minus the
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
scrambler-state word counts as such a mismatch.

The descrambler loads the state of a scrambler-state word at position 1
while the lane is not locked or has not yet loaded a state, and advances
from it. A locked lane that has a state keeps it and counts a mismatch
instead, so that one corrupted scrambler-state word damages no other word. A
lane delivers payload only while locked and after it has loaded a state.
While the lane is framed, the words at positions 0 and 1 are always removed.
A diagnostic word is removed wherever it stands from position 2 on, and its
CRC32 is checked only at position L-1.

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
The map is a function of N alone, applied at restart, and is tested for every
N from 4 to 16.

Two lanes share each write port. Each lane has one holding register. When
both lanes of a macro hold a word in the same cycle, the lower-numbered lane
is written first and the other in the next cycle, before its lane can deliver
another word. The write delay of lanes 0 to 7 is therefore constant.

Each lane has a 7-bit write count, the row and a wrap bit, which advances as
each payload word is written.

Alignment
~~~~~~~~~

Lanes lock independently. Once all N lanes are locked, the aligner arms when
lane 0 reaches position L/2 of its metaframe. Each lane then writes from the
first payload word after its next sync word, its alignment word, into row 0.
The read side starts only when every active lane has shown its alignment
word. Lane skew of up to 48 words is absorbed.

After alignment, each lane's write count at each of its sync words must equal
lane 0's write count at the same sync word. The alignment error is raised
when

* a lane's count differs from lane 0's at a sync word, which a lost or
  added word causes (a skip word read as payload, for example),
* a lane would write a row 64 rows ahead of the read row, or
* a lane loses lock after the aligner has armed.

The alignment error holds the read pointer and keeps the link down until the
next restart.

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

Each transmit lane has eight credits, one for each word of its payload
storage (a three-word queue and a five-word payload buffer). A credit is
taken when the pointer reads a word for the lane and returned when the word
leaves the payload buffer.

Row latency
~~~~~~~~~~~

A row is complete at the edge that writes its last word into an SRAM. Every
word of a complete row is written into its transmit queue at most eight
cycles after that edge. The status register ``ROW_LATENCY_MAX`` holds the
worst row latency seen since the last restart. An assertion in the read
pointer checks the bound on every row, and the testbench checks the
register at the end of each run.

Transmit lanes
--------------

Each transmit lane has a three-word queue, a five-word payload buffer, a
framer, a scrambler, a CRC32 generator, disparity inversion, a two-word ready
buffer and port registers at the north edge. ``tx_req`` is registered at its
pin, and the word requested in cycle t is on ``tx_word`` from cycle t+2 until
the next word replaces it. ``tx_req`` may be asserted at most once in any
two consecutive cycles of a lane. The active lanes' requests must come within
one word period (three cycles) of one another, as they do from serializers
that share one PLL and word clock. With more request skew the data stays
correct, but a lagging lane's storage also holds the rows already given to
slots it has not reached, so the read pointer waits for credits and the row
latency exceeds its bound (three and four words of skew gave 9 to 13
cycles).

Payload slots
~~~~~~~~~~~~~

Every active transmit lane must carry the same output rows between two sync
words, or a receiver at the far end would join words of different rows. The
choice between payload and skip is therefore made once for each slot number,
for all M lanes, by the first lane that reaches that slot. It chooses payload
only when every lane holds its word of the next output row, which is true
once the crossbar has written the last word of that row. Each other lane
applies the same choice when it reaches the slot. A lane that falls more than
seven slots behind the first raises the transmit skew error.

Until the link is up, every payload slot carries a skip word, so that the
transmit lanes send complete metaframes.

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

``core_rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and
released through a reset synchronizer in their own clock domain. Logic below
the synchronizers uses synchronous resets.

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
two-flop synchronizer.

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
