# Top shift-mode hold ECO on the routed database
# Runs ahead of the two functional rounds, as round 0: the top's ECO (flow/eco_rxdsp.tcl) with the
# shift constraints in place of the functional ones and hold repair only, at SS and FF.
# In shift the clk_cfg tree takes clk_scan straight from its pin, ahead of the trunk that the
# clk_core registers lie behind, so the AXI read-data and scan output ports of that tree launch
# early against the mean clk_scan arrival that their budgets count from: 39 output ports missed
# hold by up to 123.6 ps in run T13's sign-off. The functional flow never reads the shift
# constraints, so nothing else repairs them. Hold buffers go on the port nets, whose functional
# budgets leave far more room than the buffers take, and the functional rounds after this one
# see them.
set eco_mode shift
source flow/eco_rxdsp.tcl
