# expect: a position is written before a search that selects it reads the bank
# enq_ready frees a drained position four edges after acceptance, not five
s/^  held_from := back(head, count(HISTORY));$/  held_from := back(head, count(HISTORY - 1));/
