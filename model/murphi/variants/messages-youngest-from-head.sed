# expect: a load gets a byte other than the youngest older store's
# the youngest candidate is the one furthest from the head, so an accepted
# line behind the head wins over a chunk still in the queue
s/^  return o;$/  return (o + 2 * ENTRIES - head) % (2 * ENTRIES);/
