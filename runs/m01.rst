Census of release 1.1 (run m01)
===============================

Release 1.1 is the lane lock lost ECO on the routed release 1.0. Its routed
database (``6_final.odb`` of ``build/kufstein_gbx_lane_lock_lost``) holds
77,486 standard cells with 12,449.2 um2, as sign-off counts them (SRAMs, taps,
fillers and decaps excluded), and 6,543 hold buffers. This run measures where
that area and the workload's power sit, before any change is made.

``make census`` reads the routed database of release 1.1, the stage databases
of release 1.0 (``4_1_cts``, ``4_cts``, ``5_1_grt``, ``5_route_before_eco`` and
``6_final``) and the sign-off power table per instance of each release, and
writes its tables to ``build/census``. The whole target took about 70 s on 4
threads. ``scripts/census.tcl`` writes the cell table with the connectivity
of every hold buffer, the scan hop report and the repair experiments, and
``scripts/census.py`` sums them. The script stops when the classes do not sum
to sign-off's cell area within 0.05 um2, and when the power table is missing,
sums to zero or lists other instances than the layout. It was seen to stop on
a missing table, on a table cut to 1,000 lines, on a table of zeros and on
release 1.0's cell area.

Area by class
-------------

Each cell falls in the first class that matches it, in the order of the
table. The clock tree is found by name (``clkbuf_*``, ``clock_early_<N>``,
``scan_clk_delay_<N>``, the two root muxes ``u_core_clk_mux.u_mux`` and
``u_reg_clk_mux.u_mux`` and ``u_reg_clk_mux_u_mux_scan_clk_buffer``) and by
the clock nets that a cell drives. Connectivity adds one cell to the names,
the ``scan_clk`` port buffer ``input1394``, and every named cell drives a
clock net. Combinational logic includes the synthesized inverters, the 630
``remap<N>`` gates that setup repair rebuilt, the 111 ``eco_cell_<N>`` gates
of the ECO, the 16 ``scan_out_gate_<N>`` gates and the select inverters of
the root muxes.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Share
     - Masters
   * - registers (``SDF*``, ``DFF*``)
     - 15,029
     - 5,518.5
     - 44.33%
     - 14,367 SDFHx1, 416 SDFHx4, 207 SDFHx2, 33 SDFHx3, 6 DFFASRHQNx1 (RVT)
   * - lockup latches (``DLL*``)
     - 7
     - 1.5
     - 0.01%
     - 7 DLLx1
   * - clock gates (``ICG*``)
     - 20
     - 5.2
     - 0.04%
     - 20 ICGx1
   * - clock tree
     - 694
     - 118.5
     - 0.95%
     - 446 BUFx6f, 92 BUFx12f, 76 BUFx8, 28 BUFx10, 18 BUFx4, 16 BUFx12, 7 BUFx16f, 4 BUFx24 (LVT); 4 BUFx4, 1 BUFx2, 2 AO22x2 (RVT)
   * - combinational logic
     - 49,748
     - 5,802.3
     - 46.61%
     - 8,063 INVx1, 7,887 AO32x1, 5,851 XOR2x2, 5,525 OAI22x1, 2,613 AND2x2 and 72 other masters
   * - inserted buffers and inverters
     - 4,917
     - 414.6
     - 3.33%
     - by name in the next table
   * - tie cells
     - 528
     - 23.1
     - 0.19%
     - 517 TIEHIx1, 11 TIELOx1
   * - hold buffers (``hold<N>``)
     - 6,543
     - 565.4
     - 4.54%
     - 3,511 BUFx2, 3,032 BUFx4 (RVT)
   * - total
     - 77,486
     - 12,449.2
     - 100.00%
     -

.. list-table::
   :header-rows: 1

   * - Name
     - Inserted by
     - Cells
     - Area (um2)
     - Masters
   * - ``rebuffer<N>``
     - setup repair
     - 3,448
     - 294.5
     - 1,071 BUFx3, 395 INVx1, 272 BUFx2, 215 INVx4, 187 BUFx8 (RVT), 174 INVx1, 167 BUFx3 (LVT) and 29 other masters
   * - ``input<N>``
     - port buffering
     - 853
     - 73.1
     - 474 BUFx2, 364 BUFx4, 5 BUFx3, 2 BUFx6f (RVT), 8 BUFx3 (LVT)
   * - ``output<N>``
     - port buffering
     - 569
     - 42.2
     - 532 BUFx2, 4 BUFx3 (LVT), 21 BUFx4, 12 BUFx2 (RVT)
   * - ``max_length<N>``
     - design repair
     - 16
     - 1.7
     - 11 BUFx2, 5 BUFx8
   * - ``load_slew<N>``
     - design repair
     - 14
     - 1.3
     - 6 BUFx3, 3 BUFx2, 1 BUFx4, 1 BUFx5 (RVT), 2 BUFx6f, 1 BUFx3 (LVT)
   * - ``scan_out_buffer_<N>``
     - scan stitching
     - 16
     - 1.6
     - 16 BUFx4
   * - ``scan_en_buffer``
     - scan stitching
     - 1
     - 0.1
     - 1 BUFx3

No ``split<N>``, ``wire<N>`` or ``max_cap<N>`` cell is in the layout.

Hold buffers by stage
---------------------

A hold buffer belongs to the first stage database that holds it. No name
leaves a later stage and comes back, so no name was reused.

.. list-table::
   :header-rows: 1

   * - Inserted by
     - Cells
     - Area (um2)
     - Masters
     - On scan hops alone
   * - clock tree, func-mode repair (``4_1_cts``)
     - 2,616
     - 250.7
     - 2,056 BUFx4, 560 BUFx2
     - 352
   * - clock tree, shift-mode repair (``4_cts``)
     - 737
     - 71.8
     - 621 BUFx4, 116 BUFx2
     - 61
   * - global route, both modes (``5_1_grt``)
     - 1,187
     - 96.7
     - 840 BUFx2, 347 BUFx4
     - 601
   * - detailed route
     - 0
     - 0.0
     -
     - 0
   * - post-route ECO of release 1.0
     - 1,903
     - 138.9
     - 1,898 BUFx2, 5 BUFx4
     - 1,801
   * - ECO of release 1.1
     - 100
     - 7.4
     - 97 BUFx2, 3 BUFx4
     - 100
   * - total
     - 6,543
     - 565.4
     - 3,511 BUFx2, 3,032 BUFx4
     - 2,915

Hold buffers by load
--------------------

Each hold buffer is followed through any chain of hold buffers behind it to
the pins that it finally drives.

.. list-table::
   :header-rows: 1

   * - Final loads
     - Cells
     - Area (um2)
   * - SI pins of scan flops alone (scan hops)
     - 2,915
     - 228.2
   * - ``scan_out`` ports alone
     - 0
     - 0.0
   * - functional pins alone (3,349 of them flop ``D`` pins)
     - 3,573
     - 333.0
   * - other ports alone (``reg_rdata``)
     - 55
     - 4.2
   * - a mix
     - 0
     - 0.0

The 2,915 scan hop buffers sit on 2,366 of the 15,023 SI pins: 1,895 pins
carry one, 427 carry two and 44 carry three to seven. No hold buffer drives a
lockup latch, a scan output gate or an SRAM.

Power by class
--------------

Power is the sign-off power table per instance (TT, the workload) of each
release, summed by the classes above.

.. list-table::
   :header-rows: 1

   * - Class
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total, 1.1 (mW)
     - Total, 1.0 (mW)
   * - registers
     - 20.190
     - 1.062
     - 0.004
     - 21.256
     - 21.222
   * - lockup latches
     - 0.001
     - 0.000
     - 0.000
     - 0.001
     - 0.001
   * - clock gates
     - 0.021
     - 0.014
     - 0.000
     - 0.035
     - 0.035
   * - clock tree
     - 2.654
     - 6.103
     - 0.002
     - 8.759
     - 8.745
   * - combinational logic
     - 3.614
     - 4.753
     - 0.005
     - 8.372
     - 8.369
   * - inserted buffers and inverters
     - 0.354
     - 2.202
     - 0.002
     - 2.558
     - 2.557
   * - tie cells
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - hold buffers
     - 0.405
     - 0.104
     - 0.001
     - 0.510
     - 0.506
   * - SRAMs (Liberty)
     - 46.302
     - 0.137
     - 1.031
     - 47.470
     - 47.469
   * - total of the table
     - 73.541
     - 14.374
     - 1.044
     - 88.960
     - 88.904

Sign-off's 112.96 mW is the table's 88.96 mW plus the 3.0 mW per SRAM of
``power.macro_mw`` in the limits (24.0 mW), which the table does not carry.
The class sums agree with sign-off's own split for release 1.0 (clock 8.78,
sequential 21.22 and combinational 11.43 mW).

The table cannot split some power further. The switching power of a net is
charged to the cell that drives it, so the clock tree carries the charging of
every register clock pin, and a hold buffer's input pin is charged to the
flop or buffer before it. The internal power of a register includes that of
its clock pin. The activity comes from a simulation without cell delays, so
glitch power is left out, and the SRAMs' power is what their Liberty states.

A scan hop in func mode
-----------------------

The scan hop with the least func-mode hold slack at FF among those with hold
buffers runs from ``g_rx[8].u_lane.crc_high`` through ``hold190`` (inserted
with the clock tree) to ``g_rx[8].u_lane.crc[30]/SI``. This is the endpoint
at which release 1.0's post-route ECO found its worst func-mode hold (11.2
ps). Timed with extracted parasitics (``scan_hop_func_FF.rpt``, with most
clock network lines left out):

.. code-block:: text

   func mode, FF, parasitics 6_final.spef, 2366 scan hop SI pins, worst hold slack 23.8 ps at g_rx\[8\].u_lane.crc\[30\]$_DFFE_PP_/SI (1 hold buffers)
   library cell SDFHx1_ASAP7_75t_R, scan_en case 0
      Cap   Slew  Delay   Time   Description
     18.3   21.3   19.4  144.6 ^ clkbuf_leaf_2__015535_/Y (BUFx6f_ASAP7_75t_L)
            21.5    1.1  145.7 ^ g_rx[8].u_lane.crc_high$_DFF_P_/CLK (SDFHx4_ASAP7_75t_R)
      2.9   12.7   36.5  182.2 v g_rx[8].u_lane.crc_high$_DFF_P_/QN (SDFHx4_ASAP7_75t_R)
            12.7    0.2  182.4 v hold190/A (BUFx2_ASAP7_75t_R)
      0.6    5.0   13.8  196.2 v hold190/Y (BUFx2_ASAP7_75t_R)
             5.0    0.0  196.3 v g_rx[8].u_lane.crc[30]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                         196.3   data arrival time
   ...
     21.8   22.6   27.5  172.4 ^ clkbuf_leaf_4__015535_/Y (BUFx8_ASAP7_75t_L)
            23.0    1.7  174.2 ^ g_rx[8].u_lane.crc[30]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                    8.0  182.2   clock uncertainty
                  -19.6  162.6   clock reconvergence pessimism
                    9.9  172.5   library hold time
                        -196.3   data arrival time
                          23.8   slack (MET)

   CLK -> SI hold
     ^ -> ^ -1.08:-0.93
     ^ -> v 9.88:9.53
   CLK -> SI hold
     Disabled by constant
     Condition: !D*SE
     ^ -> ^ -1.09:-0.93
     ^ -> v 9.88:9.53
   CLK -> SI hold
     Disabled by constant
     Condition: D*SE
     ^ -> ^ -4.54:-4.56
     ^ -> v 7.52:7.26

The func-mode constraints set ``scan_en`` to 0, which disables the two SI
hold checks with a condition (``D * SE`` and ``!D * SE``). The SI hold check
of ``SDFHx1`` without a condition stays enabled, and the path uses it (9.9 ps
for a falling SI, the unconditioned arc's value). Func mode therefore times
every scan hop against the skew between clock leaves. Here the capture clock
arrives 28.5 ps after the launch clock (8.9 ps after the credit for the
common clock path), and without ``hold190`` the hop would meet hold by about
10 ps, which is the flow's hold margin. In func mode 15,000 of the
15,023 SI pins are timed for hold. The others include the chain heads behind
``scan_in``, whose hold is false in func mode. Run e02 put the func-mode
buffers on scan hops down to ``scan_en`` being left free, but the func-mode
constraints do set it, and the unconditioned check keeps the hops timed.

Hold repair without the scan hop buffers
----------------------------------------

The 2,915 scan hop buffers were removed from a copy of the routed database
(``remove_buffers`` with their names, all 2,915 removed), and hold was
repaired with one mode's constraints at one corner per session. The removal
leaves the old wires on the changed nets, so parasitics are estimated from
the placement. On the unchanged layout the estimate gives func-mode hold of
+17.4 ps at FF, against +17.6 ps with extraction (run e02). The shift SS
session starts from the database that the shift FF session wrote.

.. list-table::
   :header-rows: 1

   * - Session
     - Hold margin (ps)
     - Buffers removed
     - Worst SI hold before (ps)
     - SI pins under 10 ps
     - Hold buffers added (on scan hops)
     - Cells resized
     - Worst hold after (ps)
   * - func FF, nothing removed
     - 10
     - 0
     - +17.4
     - 0
     - 0
     - 0
     - +17.4
   * - shift FF
     - 10
     - 2,915
     - -57.6
     - 386
     - 439 (437)
     - 8
     - +10.0
   * - shift SS, after shift FF
     - 10
     - 0
     - -20.5
     - 7
     - 7 (7)
     - 0
     - +21.2
   * - func FF
     - 10
     - 2,915
     - -15.3
     - 372
     - 419 (419)
     - 0
     - +10.0
   * - func FF
     - 15
     - 2,915
     - -15.3
     - 372
     - 708 (708)
     - 0
     - +15.0
   * - shift FF
     - 15
     - 2,915
     - -57.6
     - 386
     - 732 (730)
     - 8
     - +15.0

Shift mode alone needs 446 hold buffers on the scan hops at a 10 ps margin
(439 at FF and 7 more at SS), against the 2,915 that the layout holds. Func
mode alone needs about as many, so neither mode's check explains the count.
The worst shift-mode hop without its buffers is
``g_tx[1].u_lane.scrambler[3]/SI`` (-57.6 ps at FF), and the 7 hops that
still miss at SS are ``u_regs`` flops, such as ``u_regs.reg_ack`` (-20.5 ps).

Post-route ECO of release 1.0
-----------------------------

Release 1.0's post-route ECO inserted 1,903 hold buffers (1,191 in func mode
and 712 in shift mode, at the 15 ps ECO margin on extracted parasitics), of
which 1,801 sit on scan hops alone. Its logs show how few endpoints missed
the margin:

.. code-block:: text

   [INFO FLW-0991] func mode before the ECO: setup 13.5 ps, hold 11.2 ps, 0 slew and 0 capacitance misses
   [INFO RSZ-0046] Found 55 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1191 hold buffers.
   [INFO FLW-0991] shift mode before the ECO: setup 4448.4 ps, hold 10.4 ps, 0 slew and 0 capacitance misses
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 712 hold buffers.

In the shift-mode session the worst slack reached 17.2 ps after 10 buffers,
and the repair went on to 712 buffers and 89 resized cells while it stayed
between 17.2 and 17.6 ps. The repair thus pads endpoints that already meet
the margin.

.. list-table::
   :header-rows: 1

   * - Worst hold (ps, flow timer)
     - Before the ECO (``route_timing``)
     - After the ECO (``eco_timing``)
   * - func FF
     - +11.16
     - +17.62
   * - shift FF
     - +11.16
     - +17.62
   * - func SS
     - +35.83
     - +50.94
   * - shift SS
     - +10.90
     - +46.37

Estimated and not measured
--------------------------

The repair figures rest on placement estimates. The repaired copy
(``build/census/repair_shift_FF.odb``) was not routed, extracted or timed for
setup. Func
mode at SS was not repaired on the copy, so the count for both modes together
is not known. Power is the sign-off table at TT only, with the SRAMs as their
Liberty and the limits state them. The classes follow names and clock nets
and were not checked cell by cell against the scripts that inserted them.

Plan
----

The census sets the plan for release 1.2. Each cost is taken at its cause,
and all fixes go into one layout, judged at placement and global route.

* Scan hops. 2,915 hold buffers sit on scan hops, because func mode times SI
  through the check without a condition. A func-mode hold exception on every
  SI pin (``constraints/kufstein_gbx_scan.sdc``) removes that check, and
  ``make scan-enable-check`` proves that ``scan_en`` = 0 holds every SE pin
  low (run m02). Shift mode still pads the hops, about 446 buffers on this
  layout's estimate.
* Padding. The layout tool's hold repair also pads ends that meet their
  margin: 1,903 buffers after routing where 56 ends missed. Release 1.2's
  repairs mend only the ends that miss.
* Hold margin. The flow mends 15 ps after routing because its timing read
  differs from sign-off's. Run m03 traces the difference to the extraction
  and to timing both corners in one session. Release 1.2 extracts as
  sign-off does, mends one corner a session and keeps 3 ps after routing.
* Cells. Fractional-drive cells and the kit's hold buffers are freed in
  synthesis and layout, and kept only if the router reaches them.
* Sizing. Cells on paths with slack are sized down for power after the
  repairs at global route.
* Clock network. The registers take 21.3 mW, nearly all of it at their clock
  pins, and the tree 8.8 mW. Clock gating of register enables is tried on a
  trial layout against the insertion-delay and schedule targets.
* Leakage. The standard cells leak about 0.015 mW at TT, so threshold
  voltage is left as it is.
