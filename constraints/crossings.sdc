# CORE TO RING NODE
# Status and table responses enter the ring domain through synchronizers or a handshake, so their paths are bounded to one core period without clock latency.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# The receiving side reads them only after the handshake settles, so hold does not apply.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# RING NODE TO CORE
# Configuration, commits and table requests enter the core through synchronizers or a handshake, so their paths are bounded to one core period without clock latency.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# The receiving side reads them only after the handshake settles, so hold does not apply.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
