# Speed grade of saurashtra_sc: the core clock at 1.2 GHz. Every other limit
# is the product's. The bank and event macros' power scales with the clock.
kind = "block"
kit = "asap7"
cells = 53000

[limits]
ir_drop_pct = 3

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 3.6
macro_mw.fakeregfile_64x64 = 2.4

[routing]
top_layer = "M7"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# PIPE INTERFACE
[[timing.port]]
name = ["desc_valid", "desc_meter", "desc_length"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "dec_forward"
modes = ["func"]
output_ns = [0.0, 0.450]

# HEADER-METADATA BUS
[[timing.port]]
name = "hdr_in"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "hdr_out"
modes = ["func"]
output_ns = [0.0, 0.500]

# REGISTER PORT
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.0, 1.600]

[[timing.port]]
name = ["reg_ack", "reg_rdata", "event_irq"]
modes = ["func"]
output_ns = [0.0, 1.600]

# OTHER PORTS AND SCAN SHIFT
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# PERFORMANCE
[[goal]]
figure = "bench_descriptors_per_cycle"
min = 4.0

[[goal]]
figure = "bench_decision_latency_cycles"
max = 4

[[goal]]
figure = "bench_refill_interval_cycles"
max = 1024

# OUTLINE: the product's, so that the speed grade drops into the same place
[[goal]]
figure = "die_area_um2"
max = 28227
