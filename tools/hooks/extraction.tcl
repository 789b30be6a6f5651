# extraction for the timer
# The router's extraction hands its wires to the timer only with
# -for_timing. Without it a fresh session timed the routed layout with no
# wire at all: the engine's final figures read setup 1.33 ns better and
# hold 0.84 ns worse than the routed repair's own, and its timing views
# were written so.
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}
