# ============================================================================
# lc3e_meco.toml : metal-only change at 120 MHz, with the discard flag
# ============================================================================

# The changed function, resynthesized
design = "design_meco.json"

[files]
synth = "build/synth_meco/lc3e.synth.v"

# Power, on the workload run at this period
[power]
workload = "test=workload +period_ns=8.333"

# Modes, clk_core at 8.333 ns
[[mode]]
name = "func"
sdc = ["flow/constraints/lc3e.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/lc3e.sdc"]
vars = { CORE_PERIOD = "8.333" }

# Spare cells are joined in metal on Metal1 to Metal3. The cells, the
# fillers and every layer above Via2 stay as in the 120 MHz database.
[frozen]
start = "build/flow/results/ihp-sg13g2/lc3e/eco/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ECO targets
[[goal]]
figure = "period_ns"                 # 120 MHz, 2,500 x 48 kHz
max = 8.333

[[goal]]
figure = "eco_changes"               # a metal-only change adds, removes, resizes and moves no cell
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
