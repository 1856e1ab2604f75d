# Rila-GRS sector tile: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 27,000 cells of one tile
cells = 54000

# 3% at 1.25 times peak power is 2.4% at the workload's own power;
# the tile's share is 0.6%, the top's 1.8%
[limits]
ir_drop_pct = 0.6

# Tiles route signals on M1 to M6 and carry their grid up to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock 1.0625 GHz (941.176 ps); setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.02823]

# Scan shift clock 100 MHz, on port clk in mode shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at RTL freeze: 146.88 x 73.44 um, the die that 54% utilization of
# the frozen netlist's placed cells gives
[[goal]]
figure = "die_area_um2"
min = 10786.0
max = 10788.0
