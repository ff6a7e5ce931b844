# expect: a search answer differs from the specification
# stage S takes the youngest candidate counting from the head, so a line
# behind the head wins over a chunk in the queue
s/^    search\.base := index(base);$/    search.base := index(head);/
