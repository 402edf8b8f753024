# vbf_top: spine logic, geometry table and four vbf_partition instances

kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # twice the planned 13,000 of the top's own logic

[limits]
ir_drop_pct = 1.0                  # 1.0% here and 2.0% in each partition share the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# Functional clocks, 3% setup and 50 ps hold uncertainty
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 9.765625               # 102.4 MHz
uncertainty_ns = [0.05, 0.293]

[[timing.clock]]
name = ["clk_ingest"]
modes = ["func"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_apb"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz
uncertainty_ns = [0.05, 0.60]

# Scan shift, every clock at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets by interface, functional mode
[[timing.port]]
name = ["ingest_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["raw_in_*", "raw_out_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["partial_*", "voxel_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan shift, tester at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drive and load at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 15

# Throughput: one voxel per core cycle, printed by the workload run
[[goal]]
figure = "bench_voxels_per_kcycle"
min = 999

# Voxel issue to accumulated output, bounded from the partial-voxel port
[[goal]]
figure = "bench_latency_cycles"
max = 20

# Outline at RTL freeze: two partitions at 52% utilization, the 60 um channel
# and a 120-row spine for the top's synthesized logic, at 1.6:1
# (3,882.72 x 2,426.76 um = 9,422,430 um2)
[[goal]]
figure = "die_area_um2"
max = 9422500
