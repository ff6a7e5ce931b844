# expect: liveness property "every committed line reaches the L1D and the queue empties" violated
# the drain output register loads only while drn_ready is high
s/^    if (output\.valid \& !accepting) | ((!output\.valid | ready) \& n > 0) then$/    if (output.valid \& !accepting) | (ready \& n > 0) then/
