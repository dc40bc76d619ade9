# Aucuba-FTR fat-tree switch node, compact derivative: the specification's limits for the level ft_node_compact
# every bar as for ft_node; only the outline differs

kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 instances

[limits]
ir_drop_pct = 2                    # static drop on each rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw = { fakeregfile_128x64 = 4.0 }   # SRAM power for IR analysis

# clocks: core, the AXI4-Lite clock divided from it, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets, functional mode
[[timing.port]]
name = ["child*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["parent*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# port budgets, scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# throughput and latency from the sustained workload run
[[goal]]
figure = "bench_link_load_pct"     # FIGURE link_load_pct: least loaded of the 12 link directions, steady window
min = 100

[[goal]]
figure = "bench_head_latency_cycles"   # FIGURE head_latency_cycles: worst head flit, pin to pin, no contention
max = 8

# compact outline: 2:1 at 60% starting utilization of the synthesized netlist and macros, about 20% less area than ft_node
[[goal]]
figure = "die_area_um2"
max = 21300
