# expect: a search answer differs from the specification
# stage C stops comparing a line once the L1D has accepted it
s/^    lingering := count(3);$/    lingering := 0;/
