# bench runs of the release 1.3 metal revision, after those of release 1.1
# The bench takes twelve runs at most, so the FULL location and ID checks
# follow the spill run. It keeps its seed and clock, so its first part is the
# run it replaces.
drop +test=spill +seed=2 +reg_period_ns=4.97
add +test=spill_full_sets +seed=2 +reg_period_ns=4.97
