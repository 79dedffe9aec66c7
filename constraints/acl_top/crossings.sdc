# acl_top crossings between unrelated clocks

# Bound on every crossing path: one core period of the grade (core_clock.sdc), in every mode
set crossing_ns $core_clock_ns

# Core and fabric
# In shift the tester drives clk and hclk from one 40 ns cycle, so the chains' hops between them, through
# lockup latches, are timed as synchronous paths with their hold checks.
if {!$scan_shift} {
    # The bridge passes its request, acknowledge, core-in-reset and status flags through two-flop synchronizers,
    # and holds address, data and response while the request is open. One core period bounds each path, so the
    # bits of a held word settle within one destination cycle, before the synchronized request acts on them.
    set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
    set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
    # Hold between unrelated clocks has no meaning, so it is cut, and the bound above stays.
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
}

# Core and TAP
# The BIST start toggle crosses into clk and the BIST status word into tck, each bit through a two-flop
# synchronizer. One core period bounds each path, so the status bits, which change only at BIST events,
# settle together well before the TAP captures them.
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Hold between unrelated clocks has no meaning, so it is cut, and the bound above stays.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
