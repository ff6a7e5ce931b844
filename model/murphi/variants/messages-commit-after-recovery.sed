# expect: committed chunk waits for the L1D once
# the queue applies a recovery before the commit taken at the same edge
/^    commit(t);$/d
/^  -- answer$/i\  if committing then commit(t); end;
