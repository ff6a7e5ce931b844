Interface
=========

Kirtle-VSQ is the vector store queue of the vector load-store unit. It takes
store chunks from the vector address unit, forwards their bytes to younger
loads, drains committed lines to the L1 data cache and trims itself back to a
checkpoint on a branch, a fault or a runahead exit. This chapter is the
specification of what is seen at the ports and registers. The testbench and
the reference model are written from it.

Conventions
-----------

Both clocks are rising-edge. A transfer is *taken* at a rising edge of its
clock at which its valid (and ready, where the port has one) are sampled
high. Edges of ``clk`` are counted as edge k, k+1 and so on, and "the cycle
after edge k" is the clock period that edge k starts. A request presented in
the cycle before edge k is taken at edge k.

Every output comes straight from a register. Every input reaches its first
register through a few gates only.

The block is built in two speed grades with the same ports and registers.
Releases 1.1 and 1.2 run ``clk`` at 1.25 ns. The 1 GHz grade of release 1.3
has the function of release 1.2 and runs ``clk`` at 1.000 ns. Where the
grades differ, this chapter gives the figure of each.

The 1 GHz grade has two steppings. A0 is its layout with spare cells and has
the function of release 1.2. A1 is a metal-only revision of A0 and differs
from it in two register fields: a register reset that meets a core reset
sets FWD_OFF, so that the block leaves power-on with forwarding off, and
STATUS bit 25 reads FWD_OFF as the searches take it.
Where this chapter names no stepping, A0 and A1 behave alike.

Release 1.5 adds the derivative ``kvsq_e32``, which has the function of A1
at 32 entries and runs ``clk`` at 1.25 ns. Its ports and registers are those
of A1, and its port timing is that of releases 1.1 and 1.2. Every rule that
this chapter gives for A1 holds for the derivative.

Release 1.6 adds the low-power revision ``kvsq_lp``, which gates the clock
of each bank port by that port's enable. It behaves exactly as release 1.2
at its ports and registers: the same answers in the same cycles, the same
register values and the same reset behaviour, at 48 entries and 1.25 ns.
Every rule that this chapter gives for release 1.2 holds for the revision.

``NUM_ENTRIES`` (N below) is the number of entries. It is a parameter of the
top level and may lie from 32 to 48. N is 48 in releases 1.1 and 1.2, in
the 1 GHz grade and in the low-power revision, and 32 in the derivative.

Queue positions
~~~~~~~~~~~~~~~

A position is 7 bits: an entry index in bits 5:0 (0 to N-1) and a wrap bit in
bit 6. The position after {w, N-1} is {not w, 0}. The distance from position
a to position b is ((b.w * N + b.index) - (a.w * N + a.index)) modulo 2N, so
it runs from 0 to 2N-1. Chunks take consecutive positions in program order.

At 32 entries an index runs from 0 to 31, so bit 5 of every position of the
queue is 0, and a distance runs from 0 to 63.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 61

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 ns, or 1.000 ns in the 1 GHz grade
   * - ``rst_n``
     - in
     - 1
     -
     - core-domain reset, active low, asynchronous
   * - ``enq_valid``
     - in
     - 1
     - clk
     - a store chunk is offered
   * - ``enq_ready``
     - out
     - 1
     - clk
     - a position is free for a chunk taken at the next edge
   * - ``enq_addr``
     - in
     - 40
     - clk
     - byte address of the line; bits 5:0 must be zero
   * - ``enq_data``
     - in
     - 512
     - clk
     - line data, byte b in bits 8b+7:8b
   * - ``enq_mask``
     - in
     - 64
     - clk
     - byte mask, bit b for byte b
   * - ``enq_ckpt``
     - in
     - 3
     - clk
     - checkpoint tag
   * - ``enq_runahead``
     - in
     - 1
     - clk
     - the chunk is a runahead store
   * - ``ld_valid``
     - in
     - 1
     - clk
     - a load search is presented (no ready)
   * - ``ld_line``
     - in
     - 34
     - clk
     - line address, address bits 39:6
   * - ``ld_mask``
     - in
     - 64
     - clk
     - bytes the load reads
   * - ``ld_age``
     - in
     - 7
     - clk
     - position of the first chunk younger than the load
   * - ``fwd_valid``
     - out
     - 1
     - clk
     - answer of the search taken at the fifth edge before
   * - ``fwd_data``
     - out
     - 512
     - clk
     - forwarded bytes, zero where ``fwd_hit`` is low
   * - ``fwd_hit``
     - out
     - 64
     - clk
     - bytes that are forwarded
   * - ``fwd_replay``
     - out
     - 1
     - clk
     - the load must be replayed; ``fwd_hit`` and ``fwd_data`` are zero
   * - ``drn_valid``
     - out
     - 1
     - clk
     - a committed line is offered to the L1D
   * - ``drn_ready``
     - in
     - 1
     - clk
     - the L1D takes the offered line
   * - ``drn_line``
     - out
     - 34
     - clk
     - line address of the offered line
   * - ``drn_data``
     - out
     - 512
     - clk
     - data of the offered line, every byte as it was enqueued
   * - ``drn_mask``
     - out
     - 64
     - clk
     - byte mask of the offered line
   * - ``cmt_valid``
     - in
     - 1
     - clk
     - commit of one checkpoint
   * - ``cmt_ckpt``
     - in
     - 3
     - clk
     - tag of the committed checkpoint
   * - ``cmt_drained``
     - out
     - 1
     - clk
     - no committed line awaits the L1D
   * - ``rcv_valid``
     - in
     - 1
     - clk
     - recovery
   * - ``rcv_squash``
     - in
     - 8
     - clk
     - bit t set: checkpoint t is squashed
   * - ``rcv_cause``
     - in
     - 2
     - clk
     - 0 branch, 1 fault, 2 runahead exit, 3 reserved
   * - ``apb_clk``
     - in
     - 1
     -
     - register clock, 10 ns, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     -
     - register-domain reset, active low, asynchronous
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 3
     - apb_clk
     - APB select, enable and direction
   * - ``apb_addr``
     - in
     - 12
     - apb_clk
     - byte address; bits 1:0 are ignored
   * - ``apb_wdata``
     - in
     - 32
     - apb_clk
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - apb_clk
     - read data, valid with ``apb_ready`` on a read
   * - ``apb_ready``
     - out
     - 1
     - apb_clk
     - the access completes
   * - ``apb_slverr``
     - out
     - 1
     - apb_clk
     - the access failed, valid with ``apb_ready``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 17
     -
     - chain inputs, chains 0 to 15 on ``clk``, chain 16 on ``apb_clk``
   * - ``scan_out``
     - out
     - 17
     -
     - chain outputs

The core-clock interfaces never stall one another. ``ld_valid``,
``cmt_valid`` and ``rcv_valid`` have no ready and are taken at every edge at
which they are high while the core domain is out of reset.

Port timing
~~~~~~~~~~~

The table gives the budget of each interface in the functional mode, its
largest input or output delay. A budget counts from the mean arrival of its clock at
the block's registers, at every corner. An input settles within its input
delay after that arrival, and an output leaves its output delay to the
logic outside before the next edge. The minimum delay is 0 ps on every
interface, so an input must be held until the clock edge has reached the
registers.

.. list-table::
   :header-rows: 1
   :widths: 40 8 12 20 20

   * - ports
     - dir
     - clock
     - releases 1.1 and 1.2
     - 1 GHz grade
   * - enqueue (``enq_valid``, ``enq_addr``, ``enq_data``, ``enq_mask``,
       ``enq_ckpt``, ``enq_runahead``)
     - in
     - clk
     - 500 ps
     - 400 ps
   * - ``enq_ready``
     - out
     - clk
     - 500 ps
     - 400 ps
   * - search (``ld_valid``, ``ld_line``, ``ld_mask``, ``ld_age``)
     - in
     - clk
     - 560 ps
     - 448 ps
   * - forward (``fwd_valid``, ``fwd_data``, ``fwd_hit``, ``fwd_replay``)
     - out
     - clk
     - 625 ps
     - 500 ps
   * - ``drn_ready``
     - in
     - clk
     - 500 ps
     - 400 ps
   * - drain (``drn_valid``, ``drn_line``, ``drn_data``, ``drn_mask``)
     - out
     - clk
     - 500 ps
     - 400 ps
   * - commit and recovery (``cmt_valid``, ``cmt_ckpt``, ``rcv_valid``,
       ``rcv_squash``, ``rcv_cause``)
     - in
     - clk
     - 680 ps
     - 544 ps
   * - ``cmt_drained``
     - out
     - clk
     - 680 ps
     - 544 ps
   * - APB (``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``,
       ``apb_wdata``)
     - in
     - apb_clk
     - 4.0 ns
     - 4.0 ns
   * - APB (``apb_rdata``, ``apb_ready``, ``apb_slverr``)
     - out
     - apb_clk
     - 4.0 ns
     - 4.0 ns

The scan ports have 40% of the period of their chain's clock in the
functional mode. In the shift mode both clocks run at 10 ns, and every port
has 40% of that period (4.0 ns) in both grades.

Enqueue
-------

A chunk is taken at an edge at which ``enq_valid`` and ``enq_ready`` are both
high. Its position is the tail, the position after the youngest chunk in the
queue, as left by every recovery taken at an earlier edge. A chunk whose
``enq_addr[5:0]`` is not zero is taken as if those bits were zero and sets
error flag ALIGN.

``enq_ready`` in the cycle before edge u is high exactly when fewer than N
positions are held for edge u. A position is held for edge u while it holds a
chunk taken at an edge up to u-1, unless

* a recovery taken at an edge up to u-3 removed the chunk, or
* the L1D accepted the chunk's line at an edge up to u-5.

``enq_ready`` takes ``enq_valid`` from the port, so it stays high while one
position is free and nothing is offered. The delay of five edges after
acceptance lets every search that can still select the line read the banks
before the position is written again.

Search
------

A search taken at edge k is answered in the fifth cycle after it is
presented, the cycle after edge k+4, with ``fwd_valid`` high whatever its
outcome. The forwarding latency is therefore exactly five cycles in both
speed grades, because the core's load pipe merges the forwarded bytes at
that stage in both bins. There is no back-pressure. Answers come in the
order the searches were taken.

The search sees every chunk taken at an edge up to and including k, except

* chunks removed by a recovery taken at an edge before k, and
* chunks whose line the L1D accepted at an edge up to k-3.

A chunk is older than the load if its line was already accepted by the L1D,
or if its distance from the head is below the distance from the head to
``ld_age``. The head is the position of the oldest chunk whose line the L1D
has not accepted, as it stands after edge k. Where ``ld_age`` lies beyond
the tail, every chunk the search sees is older. Every distance from 0 to
2N-1 reads as ahead of the head, because a live load's age is never behind
it.

An ``ld_age`` whose index lies from N to 63 is not a position of the queue,
and the core never presents one (Rules for the core). At 32 entries the
block answers an age outside the queue as follows.

* If its wrap bit equals the head's wrap bit w, it counts as the position
  after {w, N-1}, which is {not w, 0}. Every chunk that the search sees with
  an index from the head's up to N-1 is older, and no other chunk is.
* If its wrap bit differs from the head's, every chunk that the search sees
  is older, as for an age beyond the tail.

Lines already accepted by the L1D are older in both cases. The search is
answered in the fifth cycle like any other and changes no entry.

For each byte b with ``ld_mask[b]`` set, the candidates are the older chunks
that the search sees with the same line address and ``enq_mask[b]`` set. The
winner of byte b is the youngest candidate in queue order. Lines already
accepted by the L1D are older than every chunk still in the queue, and among
themselves they are ordered by acceptance. Column c holds bytes 8c to 8c+7.

* If the winners within some column are two or more different chunks, the
  answer is a replay: ``fwd_replay`` is high and ``fwd_hit`` and
  ``fwd_data`` are zero.
* If the starvation guard fires for this search, the answer is a replay too.
* If FWD_OFF is set for this search and at least one byte has a winner, the
  answer is a replay too (see Forwarding disable below).
* Otherwise ``fwd_hit[b]`` is set for every byte with a winner,
  ``fwd_data`` holds the winner's byte there, and every other byte is zero.

A search needs the banks if at least one byte has a winner, FWD_OFF is clear
for it and the search is not replayed for two winners in a column.

If a recovery taken at edge k or k+1 removes a chunk that the search
selects, its answer is not specified, because the position can be written
again before the search reads the banks. Such a load is younger than the
restored checkpoint, so the core squashes it too.

Forwarding disable
~~~~~~~~~~~~~~~~~~

From release 1.2 on, bit FWD_OFF of register CONTROL turns store-to-load
forwarding off for bring-up of the core. Release 1.1 has no CONTROL
register.

Each search takes the value of FWD_OFF once, in the cycle after edge k+2 for
a search taken at edge k (stage A of the search pipeline), and its bank slot,
its answer and the counters all follow that one value. While it is set, a
search that would forward, with at least one byte that has a winner and no
column with two, is answered with a replay: ``fwd_replay`` is high and
``fwd_hit`` and ``fwd_data`` are zero. It counts in REPLAY_COUNT and not in
HIT_COUNT. It does not need the banks, so the drain may read in its slot,
and the starvation guard neither counts its cycle nor fires on it. Searches
with no winner, replays for two winners in a column and guard replays
answer as they do with FWD_OFF clear. Every answer still comes in the fifth
cycle after its search.

A write of CONTROL is taken at the ``apb_clk`` edge W that ends its setup
cycle, one ``apb_clk`` cycle before the write completes. Let p be the first
``clk`` edge at or after W. A search taken at edge p-3 or earlier sees the
old value, a search taken at edge p-2, p-1 or p may see either value, and a
search taken at edge p+1 or later sees the new one. The edges are those at
the ports, and the window holds one ``clk`` period on each side for the
difference between the two clock trees and the synchronizer. Every search
taken after the write completes therefore sees the new value. The same
window applies when a register reset clears FWD_OFF, with W the first
``apb_clk`` edge at which the register domain is in reset, and in A1 when
resets set it, with W the first ``apb_clk`` edge at which the register domain
is in reset and sees the core in reset.

FWD_OFF is kept through a core reset, so a value whose write completed
before the core left reset holds for the first search after it. Only the
register reset changes it without a write. In release 1.2 and in A0 it
clears FWD_OFF. In A1 it sets FWD_OFF only where it meets a core reset:
CONTROL takes 0x1 at each ``apb_clk`` edge at which the register domain is in
reset and sees the core in reset, and keeps its value at every other edge of
the register reset. Resets that overlap by two ``apb_clk`` cycles or more set
FWD_OFF, resets that do not overlap leave it, and a shorter overlap may do
either. A register reset alone therefore leaves FWD_OFF at the value that
the core last wrote. When both resets are applied together for at least
their minimum length, as at power-on, the first search after the core leaves
reset sees FWD_OFF set, and so does every later search until a write of 0 to
FWD_OFF takes effect by the window above.

In A1, STATUS bit 25 shows the value of FWD_OFF that the searches take, as
given under Registers. Software reads it to see which value the searches take,
for example after its write of 0 has completed. It reads 0 in A0 and in
release 1.2.

Commit
------

A commit taken at edge c with ``cmt_ckpt`` = T acts on the uncommitted chunks
in queue order, including a chunk taken at the same edge. It commits the
longest run of them, starting from the oldest, that are tagged T and are not
runahead chunks. It sets error flag CMT_ORDER if a chunk tagged T remains
uncommitted behind that run, and flag CMT_RUNAHEAD if a runahead chunk is
tagged T. A commit of a tag that no uncommitted chunk carries commits nothing
and sets no flag. Chunks taken after edge c are never committed by it, so a
tag can be reused from the next edge on.

The core gives checkpoint tags in order and reuses a tag only after its
checkpoint has been committed or squashed. A checkpoint holds at most 32
chunks, which fits every accepted entry count, so the core opens a new
checkpoint before the 33rd. Without that rule a checkpoint larger than the
queue can never commit, and nothing drains. At 32 entries one checkpoint
may hold every entry of the queue.

Recovery
--------

A recovery taken at edge r acts after any commit taken at the same edge. It
removes every uncommitted chunk whose tag t has ``rcv_squash[t]`` set, and,
with cause 2 (runahead exit), every uncommitted runahead chunk. A chunk taken
at edge r is judged by the same rule. The tail moves back to the position of
the oldest removed chunk, so every chunk behind it goes as well. A chunk
taken at edge r+1 or later takes the new tail. Committed chunks are never
removed. A recovery that removes nothing changes nothing in the queue.
Cause 3 acts as cause 0 and sets error flag CAUSE, whether or not it removes
anything.

The core sets ``rcv_squash`` for the restored checkpoint and every live
checkpoint younger than it, and offers no wrong-path chunk after edge r.

Drain
-----

Committed lines are offered on the ``drn_`` ports in queue order, each
exactly once, and the L1D accepts a line at an edge at which ``drn_valid``
and ``drn_ready`` are high. Uncommitted and runahead chunks are never
offered. An empty output register loads the next line whatever
``drn_ready`` is, so an L1D may wait for ``drn_valid`` before it raises
``drn_ready``. While ``drn_ready`` stays high, no search is presented and
committed lines wait, one line is accepted at every edge. A line committed
at edge c is accepted at edge c+4 at the earliest, so the rate holds for
lines committed four edges or more before.

The drain reads the banks in cycles in which no search needs them, into a
buffer of three lines whose head is the output register. A search that needs
the banks takes precedence, within the limit of the starvation guard.

A line accepted at edge j is still seen by searches taken at edges up to j+2.
The L1D must return the accepted bytes to loads presented to it at edge j+3
or later.

Starvation guard
~~~~~~~~~~~~~~~~

The guard counts the cycles in which a committed line has not been read from
the banks, a buffer line is free for it, and a search takes the banks
instead. A drain read clears the count. When the count has reached the limit
in register GUARD, the next search that needs the banks is answered with a
replay, and the drain reads in its slot. The limit lies from 1 to 255, and
64 after reset.

``cmt_drained``
~~~~~~~~~~~~~~~

``cmt_drained`` is a level. It is low in the cycles after the edge at which a
commit is taken, whether or not it commits a chunk, and after the edge that
follows it. Otherwise it is high exactly when every committed line has been
accepted by the L1D, counting a line accepted at the edge that starts the
cycle. A fence may therefore
complete in the first cycle after its commit in which ``cmt_drained`` is
high. It is high while the core domain is in reset.

Rules for the core
~~~~~~~~~~~~~~~~~~

A load whose bytes in one column come from two chunks of its own checkpoint
is replayed until the older chunk drains, and that checkpoint can't commit
before the load completes. After its second replay for that reason, the core
must restore the load's checkpoint and execute again with a new checkpoint
opened directly before the load, so that the older chunks commit and drain
first.

While the core has FWD_OFF set, every load with a winner is replayed until
that chunk drains, so a load on a chunk of its own checkpoint would wait for
ever. The rule above is therefore widened: while the core has set FWD_OFF, a
load replayed twice restores its checkpoint and executes again with a new
checkpoint opened directly before it. A load replayed on runahead chunks is
replayed until the runahead exit removes them, since runahead chunks never
drain.

In A1 a register reset that meets a core reset sets FWD_OFF without any
write by the core, as at power-on. The core therefore applies the widened
rule from each of its own resets until its own write of 0 to FWD_OFF has
completed, counting only a write whose setup cycle starts three ``apb_clk``
cycles or more after ``rst_n`` rises. A register reset alone, which the core
need not see, leaves FWD_OFF at the value that the core last wrote, so the
core follows the rule after it as before it.

Ages presented on ``ld_age`` are positions of the queue, with an index from
0 to N-1, and lie at most 2N-1 positions ahead of the head.
Chunks that the block has not yet taken, offered or not, are the core's own
concern: a search never sees a chunk that waits on ``enq_valid`` with
``enq_ready`` low, so the core holds a younger load or merges those bytes
itself.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - enqueue and search at one edge
     - the search sees the chunk
   * - search at edge k, enqueue at edge k+1 or later
     - the search does not see the chunk
   * - commit and recovery at one edge
     - the commit is applied first, and its chunks are safe from the recovery
   * - a chunk taken at the edge of a commit or a recovery
     - judged by the same rule as the chunks already in the queue
   * - a chunk taken at the edge after a recovery
     - takes the moved-back tail and is kept
   * - search and recovery at one edge
     - the search still sees the chunks that the recovery removes
   * - drain read and a search that needs the banks
     - the search goes first, unless the guard fires
   * - L1D acceptance at edge j and a search
     - seen by searches up to edge j+2, not from edge j+3
   * - reuse of a drained position
     - from edge j+5 after acceptance at edge j
   * - reuse of a removed position
     - by the first chunk taken after the recovery
   * - reuse of a checkpoint tag
     - from the edge after its commit or recovery
   * - commit of a tag not in the queue
     - no chunk is committed
   * - APB access to a core register and core traffic
     - the order is free, the value is one that the register held during the
       access
   * - error event and clear of the same flag in one core cycle
     - the flag stays set
   * - write of FWD_OFF and searches in flight
     - each search answers by the old or the new value, as the window under
       Forwarding disable gives, never by a mix, and its counters match its
       answer
   * - write of FWD_OFF and a core reset
     - the write is taken and completes as usual, and a value whose write
       completed before the core left reset holds for the first search
       after it
   * - register reset alone and searches in flight (A1)
     - FWD_OFF keeps its value, and every search answers by it
   * - register reset and core reset that meet, and searches in flight (A1)
     - each search answers by the old value or by FWD_OFF set, as the
       window under Forwarding disable gives, never by a mix

Registers
---------

The registers are 32 bits wide, on an APB3 slave. ``apb_addr[1:0]`` is
ignored. ``apb_ready`` is high only in the access cycle that completes a
transfer, also when the next setup phase follows at once with ``apb_sel``
held high. ID, CONFIG and CONTROL live in the register domain and complete in
the first access cycle, also while the core is in reset. The others live in the core domain and are reached through a
request and acknowledge crossing, so an access to them takes wait states, at
most 16 ``apb_clk`` cycles while both domains run. An access to an unmapped
address completes in the first access cycle with ``apb_slverr``; a read
returns zero and a write is dropped. Fields not listed read zero and ignore
writes. A write to a read-only register completes without ``apb_slverr`` and
changes nothing. GUARD takes bits 7:0 of the write data, and a write whose
bits 7:0 are zero is refused. Every field of one STATUS read describes the
same core edge, and the 16-cycle bound counts the setup cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4B565351
     - block identifier
   * - 0x004
     - CONFIG
     - RO
     - N, 32 in the derivative
     - 7:0 entry count
   * - 0x008
     - GUARD
     - RW
     - 64
     - 7:0 starvation guard limit; a write of zero is refused with
       ``apb_slverr`` and leaves the limit unchanged
   * - 0x00C
     - ERROR
     - RW1C
     - 0
     - 0 ALIGN, 1 CMT_ORDER, 2 CMT_RUNAHEAD, 3 CAUSE; writing 1 clears
   * - 0x010
     - STATUS
     - RO
     - see fields
     - 6:0 chunks in the queue, 14:8 committed lines not accepted, 17:16
       lines held in the drain buffer, the output register included, 24
       cmt_drained, 25 FWD_OFF as the searches take it (A1 and the
       derivative, 0 in A0)
   * - 0x014
     - CONTROL
     - RW
     - 0, 0x1 in A1
     - 0 FWD_OFF, forwarding off (from release 1.2); changed without a write
       only by the register reset, which clears it, or in A1 sets it where
       it meets a core reset and otherwise keeps it
   * - 0x020
     - ENQ_COUNT
     - RO
     - 0
     - chunks taken
   * - 0x024
     - SEARCH_COUNT
     - RO
     - 0
     - searches taken
   * - 0x028
     - HIT_COUNT
     - RO
     - 0
     - answers with at least one ``fwd_hit`` bit
   * - 0x02C
     - REPLAY_COUNT
     - RO
     - 0
     - answers with ``fwd_replay``
   * - 0x030
     - GUARD_COUNT
     - RO
     - 0
     - replays forced by the starvation guard
   * - 0x034
     - DRAIN_COUNT
     - RO
     - 0
     - lines accepted by the L1D
   * - 0x038
     - SQUASH_COUNT
     - RO
     - 0
     - chunks removed by recoveries

The counters are 32 bits and wrap. ENQ_COUNT, SEARCH_COUNT and DRAIN_COUNT
count a transfer taken at edge e from edge e+1. HIT_COUNT, REPLAY_COUNT and
GUARD_COUNT count the answer to a search taken at edge k from edge k+4.
SQUASH_COUNT counts a recovery taken at edge r from edge r+2. STATUS counts
chunks in the queue from the head to the tail. Bit 25 reads the value of
FWD_OFF taken by a search taken at the edge that the other STATUS fields
describe. "Chunks in the queue" after reset is 0, and cmt_drained is
1. In A1, bit 25 after resets that set FWD_OFF reads 1 once the new value
has reached the core domain, within the window under Forwarding disable.

Resets
------

Each reset is asynchronous at the pin and passes a two-flop synchronizer in
its own domain, then acts synchronously. Each half of the request and
acknowledge crossing is also cleared by the other domain's reset, through a
synchronized copy of it. FWD_OFF crosses as a level instead. Its source,
CONTROL, is changed without a write only by the register reset (cleared, or
in A1 set where it meets a core reset), and its synchronizer in the core
domain has no reset.

Minimum length
~~~~~~~~~~~~~~

``rst_n`` and ``apb_rst_n`` must each be held low for at least 80 ns with
both clocks running, in both speed grades. That is 8 ``apb_clk`` cycles,
and 64 ``clk`` cycles at 1.25 ns or 80 ``clk`` cycles at 1.000 ns. It covers
the synchronizers of both domains and the round trip of a crossing, about
four ``apb_clk`` cycles.

Core reset
~~~~~~~~~~

Let F be the first ``clk`` edge at which ``rst_n`` is sampled low. The core
domain is in reset from edge F+2 on. Transfers taken at edges before F+2 are
lost with the rest of the queue, and answers due at or after F+2 are not
given. After edge F+2, ``enq_ready``, ``fwd_valid`` and ``drn_valid`` are low
and ``cmt_drained`` is high.

Let R be the first ``clk`` edge at which ``rst_n`` is sampled high again. The
core domain is out of reset from edge R+2 on. A search, commit or recovery
can be taken from edge R+2, and ``enq_ready`` is first high in the cycle after
edge R+2, so the first chunk can be taken at edge R+3.

A core reset clears the queue and the core-domain registers: GUARD to 64,
ERROR and the counters to zero. The head, the tail and every other position of
the queue start at {0, 0}. The register domain is not reset, and CONTROL keeps
its value. An access to a core-domain register that the register domain starts
while it sees the core in reset completes in its first access cycle with
``apb_slverr`` and read data zero. The register domain sees the core reset
from the second ``apb_clk`` edge after the first that samples ``rst_n`` low to
the second after the first that samples it high. An access whose setup cycle
starts within three ``apb_clk`` cycles of a fall or rise of ``rst_n`` may see
either state. An access in progress when the core reset reaches it completes
with ``apb_slverr`` within 8 ``apb_clk`` cycles of the fall of ``rst_n``. ID,
CONFIG and CONTROL answer normally throughout.

Register reset
~~~~~~~~~~~~~~

Let G be the first ``apb_clk`` edge at which ``apb_rst_n`` is sampled low. The
register domain is in reset from edge G+2 on. In release 1.2 and A0, CONTROL
holds 0 from that edge. In A1, CONTROL takes 0x1 at each edge of the reset at
which the register domain also sees the core in reset, and keeps its value at
the others. Let A be the first ``apb_clk`` edge at which ``apb_rst_n`` is
sampled high. The register domain is out of reset from edge A+2 on. While it
is in reset, ``apb_ready``, ``apb_slverr`` and ``apb_rdata`` are low, so a
transfer is never completed. A transfer that is waiting when the register
domain leaves reset completes as usual. A write that waits through a register
reset is taken at edge A+2, which is its W, and is applied. A register reset
alone clears only the APB slave, CONTROL (which A1 keeps) and both halves of
the crossing. The queue runs on, and GUARD, ERROR and the counters keep their
values.

Both resets
~~~~~~~~~~~

With both resets, each domain follows its own rule above. After both have
ended, every register reads its reset value, except CONTROL where it was
written after the register domain left reset. In A1 the first search after
both resets sees FWD_OFF set, since resets that overlap set it, as given under
Forwarding disable.