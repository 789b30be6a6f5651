/sg13g2_and2_1 \\engine_clamp\./{
n
s/\.B([^)]*)/.B(1'b1)/
}
