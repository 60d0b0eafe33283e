# the faster grade with a refill budget scaled to its period
s/^set_port_budget $outside 300 {rf_\*}/set_port_budget $outside 279 {rf_*}/
