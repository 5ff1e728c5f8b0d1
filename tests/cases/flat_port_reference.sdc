# ============================================================================
# flat_port_reference.sdc : grant outputs timed against the block's own clock
# ============================================================================

set_output_delay -clock clk -max 530 [get_ports {grant_valid*}]
set_output_delay -clock clk -min 0   [get_ports {grant_valid*}]
