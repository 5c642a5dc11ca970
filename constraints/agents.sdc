# AGENT REGISTERS
# The agents' registers launch the request and partial-response inputs in func, and in shift
# during capture, where scan_en is low and the same registers launch them on the same tree. Both
# modes give these inputs the requirements' minimum of 60 ps, against the mean arrival of the
# mode's clock at the registers (fclk in func, scan_clk in shift).
set agent_input_min 60
