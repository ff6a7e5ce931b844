# expect: liveness property "the queue can always come to rest with every load complete" violated
# the drain output register loads only while drn_ready is high
s/^  drn_valid := read_ptr > head;$/  drn_valid := (drn_valid | accepting) \& read_ptr > head;/
