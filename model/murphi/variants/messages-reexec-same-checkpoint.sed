# expect: a load executed again is replayed for two chunks of its own checkpoint
# the load executed again joins the checkpoint of the chunks before it
s/^    reexec\.pending \& open \& fresh \& /    reexec.pending \& open \& /
