# expect: a load gets a byte other than the youngest older store's
# searches stop seeing a line at its acceptance, before the L1D returns it
s/^    return entry\[o\]\.since <= 1;$/    return false;/
