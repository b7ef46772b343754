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

================================ ========== ============ ========== ===================
Run                              States     Rules fired  Time       Result
================================ ========== ============ ========== ===================
``crossbar``                     2,580,626  9,311,458    55 s       pass
``crossbar_incast``              316        446          below 1 s  pass
``crossbar_light_load``          35,624     105,596      1 s        pass
``crossbar_incast_no_aging``     257        356          below 1 s  counterexample,
                                                                    expected
``crossbar_light_load_no_aging`` 18,610     47,990       below 1 s  counterexample,
                                                                    expected
``port_pipeline``                5,140,216  45,649,452   150 s      pass
================================ ========== ============ ========== ===================

The whole of ``make model``, with translation and compilation, takes about
four minutes. The counterexample runs stop at their first error, so their
counts vary a little from run to run with four threads.

The four other crossbar runs are copies of ``crossbar.m`` with some constants
changed, made by the make rule. ``crossbar_incast`` and ``crossbar_light_load``
restrict the sources to the two cases below. Their cover points are dropped,
because the restricted sources do not reach all of the general run's. The two
runs ending in ``_no_aging`` also set ``AGING`` to false, which leaves the
reference's request rule alone. They are counterexample runs: ``make model``
passes them only when they end in a wait past the bound, and fails them if
they pass. They keep the starvation traces below reproducible and show that
the wait check catches them.

Crossbar model
--------------

Contents
~~~~~~~~

The model has two inputs (downlink buffers) and two outputs (uplinks). Each
input holds one virtual output queue per uplink, three flits deep, and frames
have two flits, a header and a data flit. One rule firing is one clock cycle.
Within it the messages pass in the order the crossbar resolves them: each
matched input reads a flit and sends it to its uplink, inputs send requests,
uplinks answer each request with a grant or a refusal, and the inputs take the
answers. Flits written by a downlink in a cycle are visible to the crossbar
from the next cycle.

The arbitration is the single-pass dual round robin of The Dual Round Robin
Matching Switch with Exhaustive Service, sections II and III, with the rules
of the specification's section "Crossbar" on top:

- A match holds to the end of a frame and continues into the next frame of the
  same queue while that frame has started (its header is in the queue).
- The next match is requested and granted in the cycle in which the current
  frame's last flit is read, so frames follow back to back.
- An input requests, from its round-robin pointer, the first uplink that is
  free or ending a frame and for which it holds a started frame. A refused
  input moves its pointer past that uplink. An input that ends a match starts
  from the uplink after it.
- Once another input has requested the uplink, or the matched input holds a
  started frame for its other uplink, the match is contended. A contended
  match ends at the first frame boundary at which the bound decision is set.
  As in the RTL, that decision is registered and uses the flit count of two
  cycles before, so a boundary at exactly ``BOUND`` flits does not end the
  match, and one more frame follows. The uplink's pointer then moves past the
  input.
- A queue that has waited ``AGE`` cycles is urgent. Its input ends its current
  match at the next frame boundary, starts no other match, and requests that
  uplink every cycle until it is granted. An urgent request makes the uplink's
  match contended. An uplink grants urgent requests before normal ones, each
  by its round-robin pointer.

Each source writes at most one flit a cycle, to any queue, frames back to back
or with gaps, without end. Inside a frame the data flit follows the header
within two idle cycles (``MAX_GAP``), or later if its queue is full.

Checks
~~~~~~

- A message that the receiver's state does not expect is an error: a flit from
  an input that is not matched to the uplink, a header inside an open frame, a
  data flit with no open frame, a request from the matched input inside a
  frame, a normal request for an uplink inside a frame, a refused request to
  continue a match, a grant to an urgent input for another uplink, an answer
  to an input that did not request, a request with no answer.
- Frames carry a tag per queue, so the uplink checks the order of frames and
  that a data flit belongs to the open frame.
- A match is one to one, and both ends agree on it and on its flit count. An
  urgent queue holds a started frame and is not matched.
- No deadlock (the checker's own detection).
- Bounded waiting: every queue holding a started frame while its input is not
  matched to its uplink counts a cycle of waiting, every cycle, with no
  exclusions. Every one of the four queues is checked. The count must stay
  within ``max(AGE, M) + M + 2 * (MAX_GAP - 1)``, with ``M = BOUND + 2`` the
  longest contended match in cycles. That is 16 at the model's sizes. In the
  two restricted cases it must stay within 12.
- Eleven cover points make sure the general run reaches a read that waits for
  a data flit, a queue that becomes urgent while its input is matched, an
  urgent input leaving its match at a frame boundary, an urgent request
  refused inside a frame, an urgent request granted before a normal one
  against the pointer, a normal request refused at a free uplink, a match that
  continues while another input requests, a contended match that runs past
  ``BOUND`` flits, a match ended at the bound, an input leaving at the bound
  for its other queue, and an uplink passed to the other input at a frame
  boundary.

The two restricted cases are the traces that starved a queue under the earlier
rules:

- Incast. Input 1 sends frames back to back to uplink 0. Input 0 sends one
  frame F to uplink 0 and then frames back to back to uplink 1, with any
  starting offset between the two.
- Light load. Input 0 sends only to uplink 0, with at least one idle cycle
  after each frame. Input 1 sends anything.

Sizes
~~~~~

``BOUND`` is 4 flits (256 in the design), so that a contended match runs two
or three frames and the registered decision's extra frame shows. ``AGE`` is 8
cycles, twice ``BOUND`` as in the design (512), and above the longest
contended match of 6 cycles, as 512 is above 401 in the design. The queue
depth of three flits holds the data flit being read and the whole next frame.
A depth of four gives the same bound (9,817,298 states, 208 s). A depth of two
lowers it, because a queue of two flits cannot feed back-to-back frames, so it
would hide the longest matches.

Left out
~~~~~~~~

- Four inputs and outputs. Three inputs and two outputs, or two and three,
  run past five minutes (over eleven million states) even with ``BOUND`` 2 and
  no gaps. The four-port bound below is derived, not checked.
- Frame lengths other than two flits, and the downlink buffer's banks and
  holding registers (its flits simply become visible a cycle after they are
  written). In the RTL a last-flit read refused for a bank conflict holds the
  next grant as an offer. The model's reads never wait for a bank.
- The partition's ``in_ready`` (always high here), the multiplexer select
  travelling with the data, and any pipeline between the crossbar and the
  partition.
- Resets and BIST.

Decisions
~~~~~~~~~

- The wait that ages a queue is counted per queue, not per frame. It counts
  the cycles in which the queue holds a started frame and its input is not
  matched to its uplink, and it restarts at zero when the queue is matched.
  Cycles that a frame spends behind earlier frames of its own queue do not
  count. In the RTL this is one counter per queue.
- A queue is urgent from the start of the cycle after its count reaches
  ``AGE``.
- An input with more than one urgent queue takes the first from its pointer
  and keeps that target until it is granted. Otherwise a second queue reaching
  ``AGE`` could take the input away from the first.
- A refused urgent request does not move the input's pointer.
- Contention is latched for the whole match and set by any request from
  another input, a normal one at a frame boundary or an urgent one in any
  cycle. The RTL sets it whenever another input holds a started frame for the
  uplink, which is never later, so its matches end no later than the model's.
- As in the RTL, an uplink's pointer is set to the input it grants and moves
  past that input only when the bound ends the match. After a match that ends
  because its queue ran dry, that input wins the next tie at the uplink. This
  is how input 0 wins every tie in the light-load trace below. Aging bounds
  it.
- Gaps inside a frame must be bounded. If a downlink may hold back a frame's
  data flit without limit, any rule that keeps frames whole lets that frame
  delay other queues, and an urgent input waiting at an uplink whose frame has
  stalled leaves all its queues waiting. The specification should bound gaps
  inside a downlink frame, or the testbench's wait check must leave out the
  cycles in which a frame stalls.

Findings
~~~~~~~~

**The reference's request rule alone starves a queue, in both cases.** With
``AGING`` false both restricted runs fail within a second, and both also fail
with the limit raised to 40 cycles. In the incast trace, F waits from cycle 2.
Input 0's matches on uplink 1 end at the bound, because input 0 holds F for
its other uplink, but each time input 0 looks for a free uplink, uplink 0 is inside one of input 1's
frames, so input 0 takes uplink 1 again. When input 1's contended match ends
in cycle 14, no other input is requesting, so uplink 0 grants input 1 again,
and that match is never contended:

===== ================== ================== ==================================
Cycle Uplink 0           Uplink 1           Arbitration
===== ================== ================== ==================================
16    input 1 data       input 0 header     input 0's match is past the bound
17    input 1 header     input 0 data       input 0 leaves, uplink 0 is not
                                            ending a frame, so input 0 asks
                                            for uplink 1 again and gets it
18    input 1 data       input 0 header     uplink 0 ends a frame, input 0 is
                                            inside one and does not ask
===== ================== ================== ==================================

From cycle 17 the pattern repeats every six cycles: input 0's frames on
uplink 1 end in odd cycles and input 1's frames on uplink 0 in even cycles. F
is never sent.

In the light-load trace, input 1 holds a frame for uplink 0 and sends to
uplink 1. Input 0 sends single frames to uplink 0, some with a late data flit.
Each time input 1 asks for uplink 0, the uplink is inside one of input 0's
frames, or input 0 asks in the same cycle and wins the tie, because uplink 0's
pointer stays at input 0. Uplink 0 carries a flit in fewer than half the
cycles, and the frame waits past 40 cycles.

**With aging, every wait is bounded.** The general run passes at 16 cycles and
fails at 15. The incast and light-load runs pass at 12 and fail at 11. The
longest trace:

===== =========================================================================
Cycle Event
===== =========================================================================
2     Input 1's frame for uplink 0 starts waiting. Both inputs ask for uplink 0,
      and its pointer gives it to input 0.
10    The queue has waited 8 cycles and is urgent. Input 1 reads a header on
      uplink 1, and the data flit is a cycle late. Input 0 ends its match on
      uplink 0, because its next header is not visible yet.
11    Input 0 asks for uplink 0 again and is granted, since no urgent request
      is there yet.
12    Input 1 reads its data flit, leaves uplink 1 and asks for uplink 0 as
      urgent. It is refused inside input 0's frame, which makes the match
      contended.
15    Input 0's match reaches 4 flits at a frame boundary. The registered bound
      decision is not set yet, so the match continues.
17    Input 0's third data flit is a cycle late.
18    Input 0 reads it, the bound ends the match, and uplink 0 grants input 1.
      The queue has waited 16 cycles.
===== =========================================================================

The longest wait has one of two forms. With ``L`` the longest frame (2 here),
``M = BOUND + L`` the longest contended match, and one late data flit in each
of two periods:

- Aging: the queue waits ``AGE`` cycles, and its input's current frame ends
  within ``L - 1`` more. The uplink was granted to the other input in the
  cycle before the urgent request, so it grants the urgent input at most
  ``M - 1`` cycles after the request. That is ``AGE + (L - 1) + (M - 1)``, 14
  cycles, plus 2 for the late flits.
- Chain: the queue starts waiting while its input is urgent for its other
  queue. That grant comes within ``M - 1`` cycles, the input reads one frame of
  ``L``, and its urgent request for this queue then waits up to ``M - 1``
  again. That is ``2M + L - 2``, 12 cycles, plus 2.

We checked the figure at other sizes, each time passing at the bound and
failing one below:

========= =========== ================== ================= ================
BOUND (B) MAX_GAP (G) AGE up to B + 2    AGE 8             AGE 10
========= =========== ================== ================= ================
2         2           10                 14                16
4         2           14                 16                18
6         2           18                 18                20
4         1           12                 14                16
4         0           12                 14                16
========= =========== ================== ================= ================

Each figure equals ``max(AGE, M) + M + 2(G - 1)``, and a gap of zero gives the
same as a gap of one, because a gap of one cycle inside a frame never stalls a
read.

**For the design we derive 5,899 cycles, and 3,000 cannot be confirmed.** We
derive the bound for four inputs and outputs and sources that send one flit a cycle, so no read waits
for a flit:

- A contended match lasts at most ``M = 256 + 145 = 401`` cycles, because a
  boundary at exactly 256 flits does not end it and one more frame of up to
  145 flits follows.
- An urgent request waits for the match in progress, granted at the latest in
  the cycle before the request, and for at most two other urgent inputs ahead
  of it by the uplink's pointer, each with a contended match. It is granted
  within ``3M - 1 = 1,202`` cycles. The model has one other input, so there it
  is ``M - 1``.
- A queue is urgent after 512 cycles, and its input's current frame ends
  within 144 more. A queue whose input is urgent for no other queue therefore
  waits at most 512 + 144 + 1,202 = 1,858 cycles.
- The input may be urgent for another of its queues first. After each urgent
  grant it reads one frame and turns to its next urgent queue, which costs
  ``L + 3M - 1 = 1,347`` cycles. The input's pointer lets at most three of its
  other queues go first. With four uplinks the first of them can become urgent
  just before this queue does, because the input can hold a third uplink
  while both queues age. The wait is then at most 1,858 + 3 x 1,347 = 5,899
  cycles, about 4.0 us.

With only two uplinks an input can wait for its other queue's grant only if it
did so before this queue started waiting, so the model's chain starts with at
most ``M - 1`` cycles and cannot show the four-port chain. With one other
queue ahead the argument already allows 1,858 + 1,347 = 3,205 cycles, so the
specification's 3,000 cycles is not supported under this rule. The figure of
5,899 cycles is an upper bound from this argument. We have no trace that
reaches it, and no model checks it. The cost of aging is that an urgent input
serves none of its queues while it waits, up to 1,202 cycles for each urgent
grant, so a downlink buffer of 128 flits fills and ``dl<k>_ready`` falls under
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
    to uplink 0, then back to back to uplink 1, with the two streams' frame ends
    one cycle apart. F becomes urgent and leaves within the bound.
2   Light load. Downlink 0 sends one 64-byte frame to uplink 0 every few cycles,
    and downlink 1 sends back to back to uplink 1 with one frame for uplink 0.
    That frame leaves within the bound.
3   Longest wait without a chain: a queue becomes urgent while its downlink is
    inside a frame, and its uplink is granted to another downlink in the cycle
    before the urgent request, with a frame boundary at exactly 256 flits in that
    match. Then the same with the downlink urgent for another queue first. Every
    queue's wait stays within the specified bound.
4   Urgent requests from two downlinks and a normal request at one uplink: the
    urgent ones are granted first, in the uplink's round-robin order, and an
    urgent downlink starts no other match while it waits.
5   Frames from two downlinks to one uplink at a frame boundary: no idle cycle
    between them, and no interleaving.
6   Back-to-back 64-byte frames with ``ul_ready`` high: the header of each frame is
    read with the previous data flit, and the line rate figure is 100.
7   A write that meets a read, then a holding register written and emptied in one
    cycle, then the drain reading that flit as early as it can.
8   A queue drained or skipped exactly to a page end, another queue allocating the
    page after, then a new frame for the first queue.
9   Truncation at close with a stored next flit (stomp), with a source that ran dry
    (filler), and with ``ul_ready`` low in the closing cycle (abort), each with the
    remainder stored, partly stored and still arriving, followed by the same
    queue's next slot.
10  A head frame longer than the window, still arriving: dropped and counted, and
    the queue's next frame sent in the same slot once the skip is done.
11  A short frame followed by one that is deferred: the flits read ahead are
    dropped and the deferred frame is sent whole in the queue's next slot.
12  A skip of one queue freeing a page in the same cycle as the drain of another.
13  The store filled until frames are dropped at their header: only whole frames
    are dropped, ``in_ready`` stays high, and every page returns to the free list
    when the queues drain.
=== ================================================================================

For the specification
---------------------

- The wait bound of the section "Crossbar": 5,900 cycles (5,899 derived above)
  instead of 3,000, unless the rule changes.
- How a queue's wait is counted for aging (per queue, restarting when the
  queue is matched), that an input keeps its urgent target until it is granted,
  and that a refused urgent request does not move the input's pointer.
- That an uplink's pointer stays at the input it granted unless the bound ends
  the match.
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
