# LAYER CAPACITY
# No cell pin stands on M4 to M6 inside the tile, and the grid's straps and via stacks there are
# obstructions already, so global routing keeps back only about one track a gcell on these layers.
# With the stock 0.25 the middle of the register file ended a track short on about 20 gcell edges:
# the scan flops' own M2 shapes close M2 along the entry columns, and the M5 straps' via stacks
# took two more M4 tracks a gcell where they crossed the second column (the floorplan now keeps
# every pair clear of the columns). Detailed routing filled all ten M4 tracks left there without
# a violation.
# The placer reads the floorplan's adjustment, so it is changed here and placement is not.
set_global_routing_layer_adjustment M4-M6 0.10
