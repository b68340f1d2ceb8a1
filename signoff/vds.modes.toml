# MODES
[[mode]]
name = "func"
sdc = ["constraints/vds_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vds_shift.sdc"]

[timing]
max_delay_ns = 1.25                  # every crossing between clk and hclk is bounded to one clk period
