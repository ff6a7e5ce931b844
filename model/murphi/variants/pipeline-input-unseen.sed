# expect: a search answer differs from the specification
# stage C compares the entries only, not the enqueue input register
s/^      search\.candidate\[i\] := o < distance(base, tail) \& /      search.candidate[i] := o + (input.valid ? 1 : 0) < distance(base, tail) \& /
