# repair effort on the engine
# At the router's normal effort the engine's repairs before routing priced
# area at 1.2% for each 1% of period: the long nets from the store's write
# word to the fifteen banks were left on single-size buffers and inverters
# with up to 1.2 ns of slew, 7.2 ns of buffer delay on 2.8 mm where the best
# repeated wire takes 0.5 ns (report of failing paths on the sign-off layout
# of 1c4b441). High effort adds setup repair rounds, and a price of 20% of
# area for 1% of period suits a core with some 40% of its area free. On the
# same netlist, placed setup went from -0.368 to -0.207 ns, and the global
# route crowded 2,888 gcells where 1c4b441's crowded 3,868.
proc repair_effort {} {
  set_effort high
  set_opt_config -area_per_period 20
}

# Detailed routing keeps the normal effort, since the router's time is most
# of the engine's run.
proc routing_effort {} {
  set_effort normal
}
