# expect: the L1D is offered a line out of queue order
# the drain read pointer stays on the line it has read
/^    read_ptr := next(read_ptr);$/d
