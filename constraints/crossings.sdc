# CORE AND RING CLOCKS
# The ring handshake and its held word cross through the synchroniser wrapper. Each
# direction is bounded to one core period, so that a word settles before the far side
# can sample it, and hold between the unrelated clocks is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# CORE AND TAP CLOCKS
# The MBIST start bit, its update pulse and the status word cross through the
# synchroniser wrapper, bounded to one core period for the same reason.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
