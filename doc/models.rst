Protocol models
===============

Two parts of the design carry protocols that are easy to get wrong and hard to
find in simulation: the crossbar's request and grant, which must keep frames
whole and still serve every queue, and the partition's write and read
pipeline, which reads queue state that it writes later. We checked both with
Murphi models before the RTL was written, using the Rumur model checker.

- ``model/crossbar.m`` is a message model of the crossbar.
- ``model/port_pipeline.m`` is a cycle model of one partition's buffer
  manager and drain engine.

``make model`` translates each model with Rumur (four threads), compiles the
verifier with ``cc -O2 -mcx16 -pthread`` into ``build/model/``, and runs it.
A run fails on a counterexample, on a cover point that no state reaches, and
when it runs past five minutes. The logs stay in ``build/model/``.

Final runs, with four threads:

=================== ========== ============ ========== ======
Run                 States     Rules fired  Time       Result
=================== ========== ============ ========== ======
``crossbar``        405,266    1,528,994    7 s        pass
``crossbar_incast`` 291        427          below 1 s  pass
``port_pipeline``   5,140,216  45,649,452   157 s      pass
=================== ========== ============ ========== ======

The whole of ``make model``, with translation and compilation, takes about
three minutes.

``crossbar_incast`` is ``crossbar.m`` with ``INCAST_CASE`` set, made by the
make rule. Its cover points are dropped, because its restricted sources do not
reach all of the general run's.

Crossbar model
--------------

Contents
~~~~~~~~

The model has two inputs (downlink buffers) and two outputs (uplinks). Each
input holds one virtual output queue per uplink, three flits deep, and frames
have two flits, a header and a data flit. One rule firing is one clock cycle.
Within it the messages pass in the order the crossbar resolves them: each
matched input reads a flit and sends it to its uplink, inputs send requests,
uplinks answer each request with a grant, a refusal or a release, and the
inputs take the answers. Flits written by a downlink in a cycle are visible to
the crossbar from the next cycle.

The arbitration is the single-pass dual round robin of The Dual Round Robin
Matching Switch with Exhaustive Service, sections II and III, with the
project's rules on top:

- A match holds to the end of a frame and continues into the next frame of
  the same queue while that frame has started (its header is in the queue).
- The next match is requested and granted in the cycle in which the current
  frame's last flit is read, so frames follow back to back.
- Once another input has requested the uplink, or the matched input holds a
  frame for another uplink, the match ends at the first frame boundary after
  ``BOUND`` flits, and both pointers move past the pair.

Each source writes at most one flit a cycle, to any queue, frames back to back
or with gaps, without end. Inside a frame the data flit follows the header
within two idle cycles (``MAX_GAP``), or later if its queue is full.

Checks
~~~~~~

- A message that the receiver's state does not expect is an error: a flit from
  an input that is not matched to the uplink, a header inside an open frame, a
  data flit with no open frame, a request from the matched input inside a
  frame, an answer to an input that did not request, a request with no answer.
- Frames carry a tag per queue, so the uplink checks the order of frames and
  that a data flit belongs to the open frame.
- A match is one to one, and both ends agree on it and on its flit count.
- No deadlock (the checker's own detection).
- Bounded waiting: every queue holding a started frame while its pair is not
  matched counts a cycle of waiting, every cycle, with no exclusions. The
  count must stay within ``3 * BOUND - 1 + 3 * (MAX_GAP - 1)``, which is 14 at
  the model's sizes. In the incast case it must stay within ``BOUND``.
- Six cover points make sure the run reaches a read that waits for a data
  flit, a refusal inside a frame, a match that continues while another input
  waits, a release at the bound, an input that leaves at the bound for its
  other queue, and an uplink passed to the other input at a frame boundary.

The incast case restricts the sources: input 1 sends frames back to back to
uplink 0, input 0 sends one frame F to uplink 0 and then frames back to back to
uplink 1, with any starting offset between the two.

Sizes
~~~~~

``BOUND`` is 4 flits (256 in the design). With 2, a contended match always ends
after its first frame, so the run never shows a match continuing while another
input waits. The queue depth of three flits holds the data flit being read and
the whole next frame. A depth of four gives the same bound (887,026 states,
15 s).

Left out
~~~~~~~~

- Four inputs and outputs. With four, a queue can wait behind up to three
  holders at each uplink, and the bound below grows accordingly.
- Frame lengths other than two flits, and the downlink buffer's banks and
  holding registers (its flits simply become visible a cycle after they are
  written).
- The multiplexer select travelling with the data, and any pipeline between
  the crossbar and the partition.
- Resets and BIST.

Decisions
~~~~~~~~~

- A refused input keeps requesting the same uplink until it is granted. This
  is the request rule of section II of the reference. Section III moves the
  pointer past a refusing output, and that starves a queue (see below).
- "Another input has requested" is latched for the whole match, from the grant
  that starts it. With refused inputs requesting again, the latch is set
  exactly when another input is waiting.
- The uplink's pointer moves past the input whenever a match ends, not only at
  the bound. The arbiter then never favours the input it has just served.
- When the matched input reaches the bound and holds a frame for its other
  uplink, it does not ask to continue. It requests the other uplink in the
  same cycle, and the missing continuation ends the match at the uplink.
- When the uplink ends a match at the bound, the input learns it from the
  release, moves its pointer past the uplink and requests again the next
  cycle, so that input loses one cycle for each release.
- Gaps inside a frame must be bounded. If a downlink may hold back a frame's
  data flit without limit, any rule that keeps frames whole lets that frame
  delay other queues. With refused inputs requesting again, an input refused
  by an uplink whose frame has stalled also leaves its other queue waiting,
  while that queue's uplink is free, for as long as the stall lasts. The
  specification should bound gaps inside a downlink frame, or the testbench's
  wait check must leave out the cycles in which a frame stalls.

Findings
~~~~~~~~

**The refusal rule of section III starves a queue.** With that rule
(``KEEP_REFUSED`` false) the incast case fails within a second. In the trace
below, each line gives the flit on each uplink in that cycle and what the
arbiter did. F's header and input 1's first header are written in cycle 1.

===== ================== ================== =================================
Cycle Uplink 0           Uplink 1           Arbitration
===== ================== ================== =================================
2     idle               idle               both ask for uplink 0, which
                                            grants input 1, so input 0 moves
                                            its pointer to uplink 1
3     input 1 header     idle               input 0 has nothing yet for
                                            uplink 1, asks for uplink 0 again
                                            and is refused
4     input 1 data       idle               input 1 continues, uplink 1
                                            grants input 0
5     input 1 header     input 0 header
6     input 1 data,      input 0 data       uplink 0 releases input 1 at the
      4th flit                              bound, but input 0 continues on
                                            uplink 1 and does not ask
7     idle               input 0 header     uplink 0 grants input 1 again
8     input 1 header     input 0 data,      input 0 leaves uplink 1 at its
                         4th flit           bound and asks for uplink 0,
                                            which is inside a frame, so input
                                            0 moves its pointer to uplink 1
9     input 1 data       idle               uplink 1 grants input 0
10    input 1 header     input 0 header
11    input 1 data,      input 0 data       as cycle 6
      4th flit
12    idle               input 0 header     as cycle 7
===== ================== ================== =================================

From cycle 8 the pattern repeats every five cycles. Each uplink carries four
flits in five, every release of uplink 0 falls inside a match of input 0, and
every request of input 0 falls inside a frame at uplink 0. A run with the
limit raised to 40 cycles follows it to the limit. F is never sent. Setting
``KEEP_REFUSED`` to false in ``model/crossbar.m`` reproduces both traces.

The general run fails the same way within seven seconds, and the starvation
does not need a busy uplink. In one trace (from a run with gaps of one cycle)
input 0 sends a two-flit frame to uplink 0 every five cycles, so uplink 0 is
busy two cycles in five. Input 1 sends frames to uplink 1 and has one frame
for uplink 0. Each time input 1 reaches its bound and asks for uplink 0,
uplink 0 is inside one of input 0's frames, so input 1 returns to uplink 1 for
another ``BOUND`` flits. Its frame for uplink 0 never leaves, while uplink 0 is
idle 60% of the time. The bound on exhaustive service cannot help, because
input 0's matches end after one frame anyway.

Two narrower rules fail as well. Keeping a refused input's request only when
the refusing uplink has already served ``BOUND`` flits fails on the last trace,
because input 0's matches never reach the bound. Keeping it only for an input
whose previous match ended at the bound fails even with no gap inside any
frame. In that trace input 1 sends to uplink 1 and has one frame for uplink 0,
and input 0 sends one two-flit frame to uplink 0 every five cycles. Each of
input 1's matches at uplink 1 ends because the next header arrives one cycle
after the frame boundary, so no match of input 1 ever ends at the bound. Its
request for uplink 0 always falls inside one of input 0's frames, it moves on
each time, and its frame for uplink 0 never leaves.

**With refused inputs requesting again, every wait is bounded.** The general
run passes at 14 cycles and fails at 13. The longest wait has three holder
periods: the queue's input waits at another uplink behind the other input's
``BOUND`` flits, then holds that uplink for ``BOUND`` flits itself, then finds
its own uplink granted to the other input in the same cycle and waits for its
``BOUND`` flits. Each period can also stall once on a late data flit. We
checked the figure at other sizes, each time passing at the bound and failing
one below:

========= =========== ========== =========================
BOUND (B) MAX_GAP (G) Worst wait ``3B - 1 + 3(G - 1)``
========= =========== ========== =========================
2         1           5          5
4         1           11         11
6         1           17         17
2         2           7          8
4         2           14         14
6         2           20         20
4         3           17         17
========= =========== ========== =========================

A gap of one cycle inside a frame never stalls a read, because a match starts
only after the header is visible. In the incast case F waits at most ``BOUND``
cycles (checked tight at ``BOUND`` 2, 4 and 6).

For the design's four inputs, a holder period is at most ``BOUND`` plus the
longest frame less one flit (256 + 145 - 1 = 400 cycles without stalls), and a
queue waits behind at most three holders at each of the two uplinks it needs,
plus its own input's period: 7 x 400 = 2,800 cycles, about 1.9 us. This figure
is derived, not checked by the model. The cost of the fix is that a refused
input stops serving its other queues while it waits, up to one holder period
per holder. A downlink buffer of 128 flits can fill in that time under
sustained contention.

Partition pipeline model
------------------------

Contents
~~~~~~~~

The model holds one partition at the smallest size at which its hazards
appear: two queues, four banks, three pages (a page is one row in each bank),
frames of two to four flits, a read-ahead FIFO of two data flits, a guard time
of three cycles and a send window of three or four cycles, the last of which
is the closing cycle. It contains:

- The page store, with next-page pointers, the free list (a stack linked
  through the next-page pointers), and each queue's head, tail and count.
- One holding register per bank. A read always wins its bank, a held write is
  written the next cycle, and a holding register may be written and emptied
  in the same cycle.
- Admission of a whole frame at its header, or its drop, against the free rows
  of the queue's tail page and the free pages.
- The drain, with reads of one or two banks a cycle (a frame's header is read
  in the same cycle as the previous frame's last data flit), the deferral rule
  on each start of frame, the drop of a head frame longer than the window, the
  uplink with ``ul_ready`` free in every cycle, the closing flit or the abort
  (``ul_stomp`` with ``ul_valid`` low), and the skip of a truncated or dropped
  frame.
- Slots for either queue, with either window length, back to back or with
  idle time between them.
- A source that sends any frame to either queue, and may stop inside a frame
  for any time.

The specification's eight pipeline edges map onto five model stages. We merged
the input register into the lookup and the two read data registers into the
FIFO write. That shortens the latency, but keeps the order of write, count,
read request and macro read on which the hazards depend.

============================================== ================================
Edge                                           Model stage
============================================== ================================
0, 1: input register, lookup                   lookup, admission, page allocation
2 (3 if held): write, count visible            write or holding register
3: read request registered                     read request register
4: macro read                                  macro read, bank check
5, 6, 7: read data, bank multiplexer, uplink   FIFO, uplink
============================================== ================================

Checks
~~~~~~

- No write stalls: a write never finds its bank read and its holding register
  full, so ``in_ready`` never has to drop.
- No bank is read twice in a cycle or in two successive cycles.
- A read never finds its row unwritten (a flit still in a holding register),
  and no write lands on a live flit or in a free page.
- Flits carry their queue, frame number, index and length. The uplink checks
  queue, frame order, index order, ``sop`` and ``eop``, and that a frame ends
  either whole or with ``ul_stomp``. No frame is open after the closing cycle.
- No start of frame leaves without passing the deferral rule, and a queue is
  never read while its skip is pending.
- Pages never leak or double-free: each page is on the free list or in exactly
  one queue's chain, a page is freed only with no live flit in it, and each
  queue's count equals the rows between its head and tail.
- No deadlock (the checker's own detection).

Nineteen cover points make sure the run reaches every case the checks are
meant for:

- a write waiting for a read, and a holding register written and emptied in
  one cycle
- a frame dropped at its header, and one admitted into a new page
- a header read with the last data flit, also across a page
- a deferral, also with read-ahead flits dropped
- a head frame longer than the window, dropped by the skip
- a closing flit from the store with stomp, a closing flit that is the frame's
  own last flit, a filler, and an abort with ``ul_valid`` low
- a truncated remainder that is stored, partly stored, or still to arrive
- a page freed, a page freed by the skip, and a skip waiting for flits still
  to arrive

Sizes
~~~~~

Four banks is the smallest count at which two reads a cycle never repeat a
bank in successive cycles. With three banks the run fails at once, because
the reads of banks 0 and 1 are followed by banks 2 and 0. Three pages leave one
free page beyond the page that each queue always holds. Frames reach four flits
because a stored closing flit that needs a stomp, and a remainder that is only
partly stored, both need three data flits. Windows of three and four cycles
let a four-flit frame be longer than a whole window in the short one. Frame
numbers are kept modulo two, which keeps the run well inside five minutes.

Left out
~~~~~~~~

- Counters (drops, deferrals, truncations) and the configuration registers.
  The drain rate is fixed at one flit a cycle.
- The latency figure. The merged stages make the model's latency shorter than
  the design's.
- Two pages freed in one cycle. It needs two queues that each hold two pages,
  so three pages cannot reach it.
- The loss of two successive frames of one queue is not caught by the frame
  number alone, because the number is kept modulo two. The count and page
  checks still catch lost flits.
- Whether a frame that passes the deferral rule, with all its flits stored
  and ``ul_ready`` high, always finishes before the closing cycle. The model
  only checks that whatever does not finish is stomped.
- Resets, BIST and the calendar memory.

Decisions
~~~~~~~~~

- The drain knows at read issue that a data flit ends its frame from one end
  bit per stored flit, held in flops and written by ingress, which has the
  frame's length from the header. The header's own length is registered beside
  its bank two cycles after its read request, which is too late for a frame of
  one data flit and leaves no margin for a frame of two. Without this bit the
  header cannot be read with the previous frame's last data flit in exactly
  the case that needs it (back-to-back 64-byte frames). The cost is one bit
  per row of each bank, 2,048 flops per partition.
- Deferral follows the specification's rule at a drain rate of one flit a
  cycle. A start of frame is presented only in a window cycle with at least as
  many cycles left as the frame has flits (its data flits and the closing
  cycle), and once presented it stays until it is taken or the window ends. A
  frame that fails the rule is deferred. The read-ahead FIFO and the reads in
  flight are dropped, the queue is not read again in that slot, and its next
  slot reads again from the head. The header's length is known by then,
  because the header returns at least a cycle before its first data flit.
- The head advances, and frees pages, as flits leave at the uplink or are
  skipped, not as they are read. Read-ahead flits of a frame that has not
  started at close are dropped and read again in the queue's next slot.
- A page is freed when the head moves into the next page, not when its last
  row is consumed, because the tail may still point into it. Each queue
  therefore always holds one page. With 32 queues, up to 32 of the 256 pages
  are not available to other queues.
- The free list takes up to two freed pages a cycle (the drain and another
  queue's skip) and gives one.
- The queue count becomes visible to the drain at the end of the write cycle,
  also when the write waits in a holding register. The read request register
  adds a cycle, so a held write always lands before its flit is read.
- No read is issued in the closing cycle, and the next slot's first read is
  issued in its first guard cycle and reaches the macro a cycle later. This is
  the idle read cycle between slots. With it, the specification's rule that a
  slot's first read waits if it would repeat the last bank never has to act.
  The model checks instead that no bank is read in two successive cycles.
- The closing cycle is the last cycle of the window. The closing flit is the
  open frame's next flit only if that flit is already in the read-ahead FIFO,
  and a filler otherwise. When it is the frame's own last flit it goes out with
  ``ul_eop`` and without ``ul_stomp``, and the frame is whole. A start of frame
  still waiting in the closing cycle is withdrawn.
- The model aborts in the closing cycle when ``ul_ready`` is low there. The
  specification drives the abort in the first cycle after the window, and no
  check depends on which.
- A frame is dropped as longer than the whole window only at the first
  decision of a slot, when it is the head frame. A frame behind others is
  deferred first.
- The skip advances one row a cycle, over rows already written (their count
  visible), and runs while other queues drain. A slot of the skipping queue
  waits until the skip is done. The specification's discard is faster (three
  cycles a page), and no check depends on the speed.
- Admission counts the free rows of the queue's tail page as well as the pages
  free at the start of the cycle. The specification does not count those
  rows, so it admits fewer frames, and each of its runs is one of the model's
  with the dropped frames' cycles idle at the input.

Findings
~~~~~~~~

With these decisions the run finds no counterexample. Two alternatives that
we considered fail, and each failure is a case the testbench should hold.

**A read issued from the count in its write cycle finds its flit still in a
holding register.** We let the drain see the count in the write cycle itself,
one cycle earlier than specified. The run fails within a second:

===== ==========================================================================
Cycle Event
===== ==========================================================================
11    queue b's data flit for bank 1 waits in bank 1's holding register, because
      the drain reads bank 1
12    the held flit is written, and queue a's next header, also for bank 1,
      takes the holding register in the same cycle, while the drain already
      sees queue a's count and requests queue a's last data flit (bank 0) with
      that header (bank 1)
13    the macro reads bank 1 while the header is still in the holding register
===== ==========================================================================

With the count seen a cycle later, as specified, the request is registered in
cycle 13, the header is written in cycle 13, and the read in cycle 14 finds it.

**A page freed when its last row is consumed is still the queue's tail
page.** The run fails within a second. Two two-flit frames for queue a fill
page 2 exactly, and both leave in one window. When the flit in the page's last
row leaves, page 2 goes onto the free list while queue a's tail still points
at its end, so queue a's next frame would link a new page from a free page.
The skip of a frame that ends at a page end fails the same way.

Tests for the testbench
-----------------------

Each counterexample and each decision above gives a test. The crossbar tests
use equal frame lengths on all downlinks, so that frame boundaries keep a fixed
phase, and sweep the arrival of the watched frame over one frame period.

=== ================================================================================
#   Test
=== ================================================================================
1   Incast. Downlink 1 sends back to back to uplink 0, and downlink 0 sends frame F
    to uplink 0, then back to back to uplink 1. F leaves within the bound.
2   Light load. Downlink 0 sends one 64-byte frame to uplink 0 every few cycles,
    and downlink 1 sends back to back to uplink 1 with one frame for uplink 0.
    That frame leaves within the bound.
3   Longest wait: three holder periods as in the model's worst case, each with a
    late data flit. Every queue's wait stays within the specified bound.
4   Frames from two downlinks to one uplink at a frame boundary: no idle cycle
    between them, and no interleaving.
5   Back-to-back 64-byte frames with ``ul_ready`` high: the header of each frame is
    read with the previous data flit, and the line rate figure is 100.
6   A write that meets a read, then a holding register written and emptied in one
    cycle, then the drain reading that flit as early as it can.
7   A queue drained or skipped exactly to a page end, another queue allocating the
    page after, then a new frame for the first queue.
8   Truncation at close with a stored next flit (stomp), with a source that ran dry
    (filler), and with ``ul_ready`` low in the closing cycle (abort), each with the
    remainder stored, partly stored and still arriving, followed by the same
    queue's next slot.
9   A head frame longer than the window, still arriving: dropped and counted, and
    the queue's next frame sent in the same slot once the skip is done.
10  A short frame followed by one that is deferred: the flits read ahead are
    dropped and the deferred frame is sent whole in the queue's next slot.
11  A skip of one queue freeing a page in the same cycle as the drain of another.
12  The store filled until frames are dropped at their header: only whole frames
    are dropped, ``in_ready`` stays high, and every page returns to the free list
    when the queues drain.
=== ================================================================================

For the specification
---------------------

- A refused input keeps requesting the same uplink until it is granted,
  whatever ended its previous match, and the wait bound on a queue holding a
  started frame.
- Whether a downlink may leave gaps inside a frame, and how long.
- The end bit per stored flit, and how the drain uses it to read a header with
  the last data flit.
- When a page is freed, that each queue always holds one page, and that the
  free list takes two freed pages a cycle.
- When the queue count becomes visible to the drain relative to a held write.
- The closing cycle, the closing flit when it is the frame's own last flit, and
  the filler when the next flit is not yet in the read-ahead FIFO.
- The drop of a frame longer than the whole window applies to the head frame at
  a slot's first decision.
