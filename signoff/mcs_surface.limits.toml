# Surface partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 6.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# Outline at RTL freeze: 94.392 x 212.760 um (20,082.84 um2), 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 20082
max = 20083
