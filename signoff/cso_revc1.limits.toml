# Gallery-CSO, revision C1: revision C's limits for its metal-only ECO on
# revision C's routed database, which brings a packet behind a dropped
# packet within the latency limit

kind = "block"
kit = "asap7"

# planned size about 50,000 placed cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_128x64 = 1.5 }

# Clocks. Scan shift runs both clocks from the tester at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Ports in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Tx in, from the DMA engine
[[timing.port]]
name = "tx_in_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Tx out, to the MAC, with revision B's budgets
[[timing.port]]
name = "tx_out_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Passthrough, MAC to Rx parser
[[timing.port]]
name = "rx_in_*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Passthrough exits, in the eastern third of the north edge as in revision B
[[timing.port]]
name = "rx_out_*"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan and the rest in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained workload and the largest latency without back-pressure, a
# packet behind a dropped packet included, printed by the bench
[[goal]]
figure = "bench_throughput_gbps"
min = 544.0

[[goal]]
figure = "bench_latency_cycles"
max = 11

# Outline of revision A, which revision C and its ECO keep (225.4 x 151.2 um die)
[[goal]]
figure = "die_area_um2"
max = 34100
