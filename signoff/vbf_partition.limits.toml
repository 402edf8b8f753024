# vbf_partition: one pair-channel partition, hardened once, placed four times

kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the planned 17,000

[limits]
ir_drop_pct = 2.0                  # 2.0% here and 1.0% in the top share the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Scan shift, every clock at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at RTL freeze: three trace banks with halos and the free area that
# gives 52% utilization at global placement (1,797.12 x 986.58 um = 1,773,003 um2)
[[goal]]
figure = "die_area_um2"
max = 1773100
