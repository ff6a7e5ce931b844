# expect: a load gets a byte other than the youngest older store's
# the core uses the answer as it is for a load younger than a chunk that is
# offered but not yet taken
s/^          elsif !(load\[l\]\.behind \& offer\.valid \& w = tail) then$/          else/
