kind = "block"
kit = "asap7"
# Planned size from the first synthesis (27,945 cells).
cells = 28000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Outline at 58% utilization, from the frozen RTL's routed cell area.
[[goal]]
figure = "die_area_um2"
max = 9300
