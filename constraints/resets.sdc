# both resets are asynchronous and meet a two-flop synchronizer, so only their delay to the first stage is bounded, to one core period
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]

# a synchronizer has no hold requirement on its asynchronous input
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
