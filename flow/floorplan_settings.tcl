# Floorplan settings for greywacke_psp

# Outline
# The core is frozen with the RTL at 52% utilization, about 2.5:1 with the long edge south.
set site asap7sc7p5t
set core_width 313.038
set core_height 125.01
set core_margin 1.08
set target_utilization 0.52
# Share at detailed placement, before the clock tree, hold repair and port balancing add their cells
set placed_utilization 0.46

# Macro row along the north edge
# Tracker ways stand in mirrored pairs around a compare channel, the queue memories east of them face west.
set tracker_start 32.0
set compare_channel 8.0
set pair_gap 2.0
set queue_channel 12.0
set macro_halo 1.0
set channel_density 60

# Placement
# At 0.62 the placer packed the logic into the south and middle of the core and left the east empty, and
# with the response stage global routing had not converged after 40 extra iterations (run route_14).
set place_density 0.55
