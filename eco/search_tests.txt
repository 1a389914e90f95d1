# bench runs of release 1.1 against those of design.json
# The bench takes twelve runs at most, so the second seeds of three 1.0 runs
# make room for the SEARCH runs.
drop +test=core_reset +seed=2
drop +test=reg_reset +seed=3
drop +test=random +seed=2
add +test=search
add +test=search_resets
add +test=search_resets +seed=2 +reg_period_ns=5.03
