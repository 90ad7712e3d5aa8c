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

The outline is typed into ``flow/config_gbx16.mk`` (``DIE_AREA`` and
``CORE_AREA``), so that it is fixed rather than derived at each floorplan.
Synthesis repeats exactly from the frozen RTL. The die area stands as a goal
of at most 26,394 um2 in ``signoff/kufstein_gbx16.toml``. The specification's
limits for kufstein_gbx16 do not yet carry it.
