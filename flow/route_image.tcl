# ==============================================================================
# route_image.tcl: pictures of the routed design and its clock tree
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage 6_final.odb

set pictures $::env(WORK_HOME)/pictures
file mkdir $pictures

# Signal routing with the SRAMs and cells, the power grid left out
save_image -width 2400 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Pins} false} \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Misc/Scale bar} true} \
  $pictures/route.png
puts "Wrote $pictures/route.png"

# The clock nets over the SRAMs, the flops and the tree's buffers
save_image -width 2400 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Instances/StdCells/Combinational} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Misc/Instances/Pins} false} \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Misc/Scale bar} true} \
  $pictures/clock_tree.png
puts "Wrote $pictures/clock_tree.png"

# Latency of every clk sink against its depth in the tree, with placement
# estimates of the wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement
save_clocktree_image -clock clk -width 1600 -height 1000 -scene slow $pictures/clock_latency.png
puts "Wrote $pictures/clock_latency.png"
