# Planned clock arrival of each group against the mean arrival of the core
# clock's unscheduled registers, at SS and at FF. Sinks are pin patterns. A
# group with a negative offset is taken off the clock before the tree is
# built and hung on a tree node that gives the offset.
#
# An offset is made of tree delay, so it shrinks with the tree at FF. The FF
# plan is the SS plan times 0.57, the FF-to-SS delay ratio of the core tree
# from the nodes that the macro clocks hang on down to the unscheduled
# registers (103.3 to 141.9 ps at SS against 58.6 to 81.8 ps at FF after
# routing, run k01).
set ::skew_schedule {
  {
    group "macro clocks"
    sinks {u_deskew.g_macro*.u_sram.u_macro/rclk u_deskew.g_macro*.u_sram.u_macro/wclk}
    planned {SS -60 FF -34}
    reason "The macro view asks 50 ps of hold on 640 inputs driven by logic, which with a common clock would need about two hold buffers each. An early clock covers it, and the read access into the crossbar register gains the same time."
  }
  {
    group "crossbar register"
    sinks {u_xbar.group_word*/CLK}
    planned {SS 0 FF 0}
    reason "The SRAM read into this register met setup by 425 ps at placement, so a late clock would buy nothing."
  }
  {
    group "transmit port registers"
    sinks {g_tx*.u_lane.tx_word*/CLK g_tx*.u_lane.tx_req_reg*/CLK}
    planned {SS 0 FF 0}
    reason "After the tree tx_word meets its output budget by 49 ps at SS and output hold by 40 ps at FF. An early clock would buy setup that is not needed with hold margin that is."
  }
}
