[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.11
uncertainty_ns = [0.010, 0.0333]

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 2.22
uncertainty_ns = [0.010, 0.0666]
