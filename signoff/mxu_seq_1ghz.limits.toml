[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.00
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 2.00
uncertainty_ns = [0.010, 0.060]
