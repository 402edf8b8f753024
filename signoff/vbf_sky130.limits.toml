# vbf_sky130: the sky130 reference, synthesized only

kind = "block"
kit = "sky130hd"
cells = 120000                     # twice the planned 60,000 for the whole design in one netlist

[[timing.clock]]
name = ["clk_core"]
period_ns = 13.0208333             # 76.8 MHz
uncertainty_ns = [0.05, 0.391]

[[timing.clock]]
name = ["clk_ingest"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_apb"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]
