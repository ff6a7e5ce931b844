# expect: the guard replays a search while the drain cannot read
# the guard counts every search that takes the banks, with or without a line to read
s/^  elsif eligible \& guard < GUARD_LIMIT then$/  elsif bank_user \& guard < GUARD_LIMIT then/
