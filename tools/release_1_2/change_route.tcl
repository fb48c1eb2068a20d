# CHANGE ROUTING HOOK
# laypnr's detailed router cures antennas with diodes unless told to use metal bridges alone. A metal-only
# change may add no cell, so the touched nets are routed with bridges only.
proc change_route {} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -bridge_antennas -verbose 1
}
