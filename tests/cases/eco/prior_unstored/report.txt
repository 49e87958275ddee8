eco patch: PASS
