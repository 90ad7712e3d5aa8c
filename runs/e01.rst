ECO stage on the routed database (run d11)
==========================================

Sign-off run s02 met hold by 3.6 ps and the later run d09 by 9.6 ps, both in
shift mode at FF on the scan and receive inputs, whose hold counts from the
mean clock arrival of the port registers. The flow's last repair of hold ran
at global route on estimated parasitics, and its timer read shift-mode hold
at FF about 5 ps worse than sign-off and func-mode hold about 1 ps better.

``flow/eco.tcl`` now runs after routing as ``make eco``. It works on the
routed database one mode a session, on parasitics extracted from that
database, and mends hold below 15 ps and any slew or capacitance miss while
keeping 20 ps of setup. The fillers are taken out, the touched nets lose
their wires, and the router routes them again against the kit's SRAM
abstract. With nothing to mend the stage leaves the database as it is.

.. code-block:: text

   [INFO FLW-0991] func mode before the ECO: setup 42.2 ps, hold 11.2 ps, 0 slew and 0 capacitance misses
   [INFO RSZ-0032] Inserted 1206 hold buffers.
   [INFO FLW-0993] 1408 cells new or resized
   [INFO FLW-0991] shift mode before the ECO: setup 4329.4 ps, hold 4.8 ps, 0 slew and 0 capacitance misses
   [INFO FLW-0993] 944 cells new or resized

The router closed each ECO pass in three iterations with no violation left.
Sign-off (``--only slack,electrical,clocks,routing,macros`` on d11, 41
minutes, most of it in the clocks check) passed all five checks.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Flow before the ECO (d10)
     - Flow after the ECO (d11)
     - Sign-off on d11
   * - setup, func SS
     - +42.2
     - +21.4
     - +20.2
   * - setup, func FF
     - +173.5
     - +163.4
     - +163.5
   * - hold, func SS
     - +37.7
     - +53.3
     - +53.2
   * - hold, func FF
     - +11.2
     - +17.8
     - +17.7
   * - hold, shift SS
     - +15.5
     - +39.6
     - +39.1
   * - hold, shift FF
     - +4.7
     - +16.8
     - +16.2

After the ECO the flow's last slack lies within 1.2 ps of sign-off's at
every corner, because both now time extracted parasitics of the same
database. The worst setup path at sign-off is the ``tx_req[2]`` input into
its port register (``g_tx[2].u_lane.tx_req_reg``), which carries three of
the ECO's hold buffers and one from global route. The worst hold paths are
``rx_word[622]`` into ``g_rx[9].u_lane.port_word[19]`` in shift mode at FF
(+16.2 ps) and ``g_tx[7].u_lane.ready_rd`` into
``g_tx[7].u_lane.ready_word[1][51]`` in func mode at FF (+17.7 ps).

.. code-block:: text

   Startpoint: tx_req[2] (input port clocked by core_clk)
   Endpoint: g_tx[2].u_lane.tx_req_reg$_DFF_P_
        0.6050    0.9111 v input external delay
        0.0408    1.0260 v hold7730/Y (BUFx4_ASAP7_75t_R)
        0.0407    1.0667 v hold7731/Y (BUFx4_ASAP7_75t_R)
        0.0407    1.1073 v hold7732/Y (BUFx4_ASAP7_75t_R)
        0.0298    1.1372 v hold1305/Y (BUFx2_ASAP7_75t_R)
                  1.1574   data required time
                  0.0202   slack (MET)

The price is area and setup. Hold buffers rose from 4,087 cells (370.3 um2,
3.0% of standard-cell area) to 6,073 cells (525.3 um2, 4.23%), against the
8% target (``make targets`` on d11), and setup at SS fell by 24 ps to the
ECO's 20 ps margin on the ``tx_req`` inputs. DRC, LVS and static IR were not
run on d11.

Setup recovery (runs d13d and d14)
----------------------------------

With the clock tree of run k02, the ``tx_req[1]`` input came out of routing
with 11.3 ps of setup at SS while it met hold at FF by 49.6 ps: four hold
buffers from the repairs before routing had outlasted the skew that called
for them. The ECO stage now runs setup repair, with the hold margin kept,
whenever setup is under its 20 ps margin, and mends hold after it.

.. code-block:: text

   [INFO FLW-0991] func mode before the ECO: setup 13.5 ps, hold 11.2 ps, 0 slew and 0 capacitance misses
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 1 down, 0 VT
       final |       0 |       1 |        0 |      0 |     0 |    -0.0% |   25.839 | ...
   [INFO RSZ-0032] Inserted 1191 hold buffers.

In d14 (``make eco`` on d13d's routed database, 3.3 minutes) the worst setup
at SS rose from 11.3 to 23.6 ps and hold stayed at 17.6 ps at FF, by the
flow's timer.
