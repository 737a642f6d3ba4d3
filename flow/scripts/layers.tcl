set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# With M7 as the highest layer of its range, global routing counts M7 over
# the top's banks as full, although their abstracts stop at M6. The top
# therefore takes the layer above into the range and gives it no capacity,
# which leaves M7 free over the banks.
set range_top $::env(MAX_ROUTING_LAYER)
if {[info exists ::env(CEILING_LAYER)]} {
  set range_top $::env(CEILING_LAYER)
  set_global_routing_layer_adjustment $range_top 1.0
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$range_top \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
