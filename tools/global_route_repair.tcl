# The repair on global routes mends the hold ends that miss the margin and
# pads none of those that meet it; by default the router keeps slack in hand
# there, which added 914 buffers to the top after its worst end had met.
rename ::repair_timing_helper ::repair_timing_helper_flow
proc ::repair_timing_helper {args} {
  ::repair_timing_helper_flow -hold_missed_only {*}$args
}
