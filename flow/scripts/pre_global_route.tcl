# Before global routing

# Clock nets
# The tree was built against M5 wire, so clock nets keep to M4 and above.
set_routing_layers -clock M4-M7
