# expect: cmt_drained differs from the specification
# cmt_drained is low for one cycle after a commit instead of two
s/^  cmt_drained := !committing \& !committed_before \& head = commit_ptr;$/  cmt_drained := !committing \& head = commit_ptr;/
