eco trial row_seen: PASS setup +614.5 ps at SS (at least +30.0)
eco trial drain_under: FAIL the trial stopped, see build/tpe_trials/drain_under.log
