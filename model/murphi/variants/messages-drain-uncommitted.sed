# expect: committed chunk waits for the L1D once
# the drain read pointer runs past the commit pointer
s/^  if !needs_banks \& read_ptr < commit_ptr \& /  if !needs_banks \& read_ptr < tail \& /
