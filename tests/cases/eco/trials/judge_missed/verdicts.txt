eco trial row_seen: PASS setup +614.5 ps at SS (at least +30.0), hold +44.6 ps at SS and +17.7 ps at FF (at least +8.0) through its new cells
eco trial drain_under: FAIL setup +12.8 ps at SS (at least +30.0)
