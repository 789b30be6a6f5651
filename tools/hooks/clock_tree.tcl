# clock tree with bounded skew
# The router's tree builder spends skew on setup unless -max_skew bounds it.
# On the engine it clocked the store's head registers 0.9 ns after the banks
# they write, and one port register 0.55 ns after the mean of the port
# registers (sign-off allows 0.5 ns).
proc bounded_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}
