# ROUTING ALLOWANCE
# Metal2 carries the cells' pins and keeps the allowance of placement. The
# layers above carry no pins, and the overflow at placement sat on Metal3 and
# Metal5 at the mouth of the west channel, where the read words of two banks
# turn east into the spine, and on Metal4 where they turn south into the
# lanes: those keep back less.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

