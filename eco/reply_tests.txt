# bench runs of the reply mend after a core reset, after those of the 1.3 metal revision
# The bench takes twelve runs at most, so the sweep of accesses around a short
# core reset follows the core reset run. It keeps its seed and clock, so its
# first part is the run it replaces.
drop +test=core_reset
add +test=core_reset_window
