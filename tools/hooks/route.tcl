# laypnr keeps the clock trunk on its layers by set_net_routing; the stock
# commands have no layer range for single nets
set_net_routing -layers $trunk_layers $trunk_nets
