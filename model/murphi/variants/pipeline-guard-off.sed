# expect: the drain waits past the guard limit
# the starvation guard never takes the banks from a search
s/^  firing := bank_user \& guard = GUARD_LIMIT;$/  firing := false;/
