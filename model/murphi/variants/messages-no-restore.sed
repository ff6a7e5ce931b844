# expect: liveness property "the queue can always come to rest with every load complete" violated
# the core never restores a load replayed for two chunks of its own checkpoint
s/^    if load\[m\]\.pending \& load\[m\]\.replays = 2 \& !load\[m\]\.runahead then$/    if false then/
