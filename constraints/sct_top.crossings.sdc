# resets
set resets [get_ports {core_rst_n link_rst_n hresetn}]

# Each reset is asserted asynchronously and released through two-flop synchronisers in every domain that sees it,
# so it is bounded like a crossing instead of being timed to a clock.
set_max_delay 7.8 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# sample link to core
# The FIFO's Gray write pointer and overflow toggle pass two-flop synchronisers, and its words are read only once
# the synchronised pointer has passed them. The bound keeps the skew between pointer bits under one core period.
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# core to sample link
# The FIFO's Gray read pointer passes a two-flop synchroniser on the link side, bounded to one core period.
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# fabric to core
# The bridge request passes a two-flop synchroniser and its word is held until the acknowledge returns,
# so only the settling time within one core period is bounded.
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# core to fabric
# The acknowledge and the interrupt level pass two-flop synchronisers, and the read word is held under the
# acknowledge, so only the settling time within one core period is bounded.
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
