# Floorplan settings with signals on met5

set max_routing_layer met5
