# Planned clock arrival of each group against the mean arrival of the core
# clock's unscheduled registers, at SS. Sinks are pin patterns. A group with
# a negative offset is taken off the clock before the tree is built and hung
# on a tree node that gives the offset.
set ::skew_schedule {
  {
    group "macro clocks"
    sinks {u_deskew.g_macro*.u_sram.u_macro/rclk u_deskew.g_macro*.u_sram.u_macro/wclk}
    offset -60
    reason "The macro view asks 50 ps of hold on 640 inputs driven by logic, which with a common clock would need about two hold buffers each. An early clock covers it, and the read access into the crossbar register gains the same time."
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
    reason "After the tree tx_word meets its output budget by 49 ps at SS and output hold by 40 ps at FF. An early clock would buy setup that is not needed with hold margin that is."
  }
}
