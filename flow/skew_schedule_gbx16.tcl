# kufstein_gbx16's schedule, planned from its placed design (run g01) in the
# form of flow/skew_schedule.tcl. The FF plan is the SS plan times 0.57, as
# in release 1.0.
set ::skew_schedule {
  {
    group "macro clocks"
    sinks {u_deskew.g_macro*.u_sram.u_macro/rclk u_deskew.g_macro*.u_sram.u_macro/wclk}
    planned {SS -60 FF -34}
    reason "The macro view asks 50 ps of hold on 640 inputs driven by logic, which with a common clock would need about two hold buffers each. An early clock covers it. The SRAM read into the crossbar register met setup by 384 ps at placement, so the early read costs nothing."
  }
  {
    group "crossbar register"
    sinks {u_xbar.group_word*/CLK}
    planned {SS 0 FF 0}
    reason "The SRAM read into this register met setup by 384 ps at placement, and its worst input by 198 ps, so a late clock would buy nothing."
  }
  {
    group "transmit port registers"
    sinks {g_tx*.u_lane.tx_word*/CLK g_tx*.u_lane.tx_req_reg*/CLK}
    planned {SS 0 FF 0}
    reason "At placement tx_word met its output budget by 106 ps and tx_req its input budget by 145 ps at SS. An early clock would buy setup that is not needed with hold margin that is."
  }
}
