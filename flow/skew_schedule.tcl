# Planned clock arrival of each group against the mean arrival of the core
# clock's unscheduled registers, at SS. Sinks are pin patterns. A group with
# a negative offset is taken off the clock before the tree is built and hung
# on a tree node that gives the offset.
set ::skew_schedule {
  {
    group "macro clocks"
    sinks {u_deskew.g_macro*.u_sram.u_macro/rclk u_deskew.g_macro*.u_sram.u_macro/wclk}
    offset -60
    reason "The macros need 50 ps of hold on about 1,700 input pins, which an early clock covers without hold buffers on each pin. The read access into the crossbar register gains the same time."
  }
  {
    group "crossbar register"
    sinks {u_xbar.group_word*/CLK}
    offset 0
    reason "The SRAM read into this register met setup by 425 ps at placement, so a late clock would buy nothing."
  }
  {
    group "transmit port registers"
    sinks {g_tx*.u_lane.tx_word*/CLK g_tx*.u_lane.tx_req_reg*/CLK}
    offset 0
    reason "tx_word met its output budget by 85 ps at placement, and an early clock would take the same time from output hold at FF."
  }
}
