# Engine global route settings
# The horizontal layers exist only in the south strip and the channels, so
# keep their full capacity. A quarter cut on M2 to M7 left 15,768 overflows
# in the strip and the channel between the rows, and a tenth still left 348.
set_global_routing_layer_adjustment M2-M7 0.0
