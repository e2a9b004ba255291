# Intra prediction and reconstruction unit, 900 MHz grade: sign-off limits from the specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; ceiling at twice that
cells = 100000

[timing]
# crossings and asynchronous inputs, bounded by the core period
max_delay_ns = 1.111

# scan shift, both clock ports at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# core clock, 900 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0334]

# parser clock, 533 MHz, asynchronous to the core
[[timing.clock]]
name = "clk_prs"
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.0563]

# parser port, nearby neighbor, on the parser clock
[[timing.port]]
name = "prs_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# deblocking port, across the core: wire delay that does not scale with the period
[[timing.port]]
name = "dbk_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan ports, and every port in shift: half of its clock period outside
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
# 3% at 1.25 times full-load power, held at full-load power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR is signed off hot; SRAM power scaled with the core clock
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 2.82, fakeram7_128x64 = 1.35 }

# full-load workload, two lanes at one sample per lane per cycle, less unit overhead
[[goal]]
figure = "bench_samples_per_kcycle"
min = 1800

# the frozen outline of the 800 MHz grade: 3:2 die, 316.71 x 211.14 um
[[goal]]
figure = "die_area_um2"
max = 66871
