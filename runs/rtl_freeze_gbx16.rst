kufstein_gbx16 RTL freeze
=========================

The RTL of kufstein_gbx16 was frozen at commit ``9c68974``, which adds
``derivative/kufstein_gbx16/rtl.patch``: release 1.3's RTL (``rtl/`` with
the patches of releases 1.1 and 1.3) with the top renamed ``kufstein_gbx16``
and ``RX_LANES`` = 16. The placed design met setup at SS with 59.0 ps in
hand before the freeze (run g01), so no RTL change was made for timing. A
later change to the RTL of kufstein_gbx16 needs a reason from a report, a
review row or a failing test.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - ``RX_LANES``
     - 16
     - the chip's sixteen receive lanes
   * - synthesized cells
     - 70,981 (16,794 registers, 12,213 um2 at SS)
     - ``make synth RELEASE=2.0``, run g01
   * - die
     - 205.362 x 128.520 um (1.60:1), 26,393 um2
     - ``make outline RELEASE=2.0`` on that netlist
   * - core
     - 201.042 x 124.200 um, margin 2.160 um
     - as above
   * - starting utilization
     - 54.0% (standard cells at their scan twins' area and the SRAMs)
     - as above
   * - placed timing at SS, func
     - worst setup slack +59.0 ps, no negative slack
     - ``make place RELEASE=2.0``, run g01

The outline of the first freeze was typed into ``flow/config_gbx16.mk``
(``DIE_AREA`` and ``CORE_AREA``), so that it is fixed rather than derived at
each floorplan. Synthesis repeats exactly from the frozen RTL. The die area
stood as a goal of at most 26,394 um2 in ``signoff/kufstein_gbx16.toml``
until the second freeze below. The specification's limits for kufstein_gbx16
do not carry it.

Second freeze
-------------

Three faults that kufstein_gbx16 shares with release 1.3 and one of its own
changed its RTL after the first freeze, each with a test that fails before
the change (``make mend-cases``). The derivative takes release 1.4's sources,
which mend the receive lane's decode of framing types from position 2 on,
its count of a first scrambler state as a mismatch, and the reset
synchronizers. Its own change gives each transmit lane twelve credits
instead of ten, with a nine-word payload buffer, because at sixteen lanes a
row that lane 0 completes takes all eight cycles of the row latency bound
with no wait, and the bench's ``rate_6g25`` run reached rows of 10 cycles at
6.25 Gb/s into four (specification, Row latency at sixteen lanes). The
buffers add 1,080 flops, so the outline was derived again by the same rule.

.. list-table::
   :header-rows: 1

   * - Item
     - First freeze
     - Second freeze
   * - synthesized cells
     - 70,981 (16,794 registers)
     - 74,202 (17,885 registers, 12,723 um2 at SS)
   * - flops with a scan twin
     - 16,788
     - 17,879
   * - standard cells, each flop at its scan twin's area
     - 11,235.5 um2
     - 11,825.2 um2
   * - core
     - 201.042 x 124.200 um
     - 205.362 x 126.900 um
   * - die
     - 205.362 x 128.520 um, 26,393 um2
     - 209.682 x 131.220 um (1.60:1), 27,514 um2

The figures come from ``make synth RELEASE=2.0`` and ``make outline
RELEASE=2.0`` at the second freeze. ``flow/config_gbx16.mk`` holds the new
outline, and the die-area goal in ``signoff/kufstein_gbx16.toml`` is at most
27,515 um2.
