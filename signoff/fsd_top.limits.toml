kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.5

[timing]
max_delay_ns = 0.909

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

# apb clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# r load stream
[[timing.port]]
name = "s_rld_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# received vector stream
[[timing.port]]
name = "s_rxv_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# llr stream
[[timing.port]]
name = "m_llr_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# apb
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained throughput, six engines at 1.10 GHz (550 for eight, scaled)
[[goal]]
figure = "bench_mtones_per_s"
min = 412.5

# outline: six engines at 52% utilization, two rows of three, channels of
# at most 12 um, strip of 33 to 36 um, 2:1
[[goal]]
figure = "die_area_um2"
max = 200500.0
