# expect: liveness property "the queue can always come to rest with every load complete" violated
# a checkpoint may hold one chunk more than there are entries
s/open_size() < CHECKPOINT_LIMIT/open_size() <= CHECKPOINT_LIMIT/
