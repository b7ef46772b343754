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

``make model`` translates each model with Rumur (eight threads), compiles the
verifier with ``cc -O2 -mcx16 -pthread`` into ``build/model/``, and runs it.
A run fails on a counterexample, on a cover point that no state reaches, and
when it runs past five minutes. The logs stay in ``build/model/``.

Final runs of ``make model``, with eight threads, while other runs held about seven of the fifteen cores:

================================ ========== ============ ========== ===================
Run                              States     Rules fired  Time       Result
================================ ========== ============ ========== ===================
``crossbar``                     2,580,626  9,311,458    33 s       pass
``crossbar_incast``              316        446          below 1 s  pass
``crossbar_light_load``          35,624     105,596      1 s        pass
``crossbar_incast_no_aging``     172        187          below 1 s  counterexample,
                                                                    expected
``crossbar_light_load_no_aging`` 22,094     57,843       below 1 s  counterexample,
                                                                    expected
``port_pipeline``                5,953,903  30,256,240   142 s      pass
================================ ========== ============ ========== ===================

The pipeline run took 297 s with four threads on a loaded machine and 570 s with two, so the make rule
uses eight, and a change of the thread count translates the models again.
The counterexample runs stop at their first error, so their counts vary a
little from run to run with several threads.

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

**For the design we derive 1,858 cycles, and 1,347 more for each urgent queue
ahead.** We derive the bound for four inputs and outputs and sources that send
one flit a cycle, so no read waits for a flit:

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
most ``M - 1`` cycles and cannot show the four-port chain. The two terms lie
within the crossing bound of the Flatworm-VOQ interface, section "Crossbar":
1,858 cycles within its figure for at most one urgent queue in each buffer,
and 1,347 within its figure for each further urgent queue. They are upper
bounds from this argument. We have no trace that reaches them, and no model
checks them. The cost of aging is that an urgent input serves none of its
queues while it waits, up to 1,202 cycles for each urgent grant, so a downlink
buffer of 128 flits fills and ``dl<k>_ready`` falls under sustained
contention.

Partition pipeline model
------------------------

Contents
~~~~~~~~

The model holds one partition at the smallest size at which its hazards
appear: two queues, four banks, three pages (a page is one row in each bank),
a read-ahead FIFO of two data flits, a guard time of three cycles and a send
window of three or four cycles, the last of which is the closing cycle. Queue
0 takes frames of three or four flits, in the long or the short window, and
queue 1 frames of two flits, in the short window. It follows the page rules of
the Flatworm-VOQ plan, section "Pages and lookups", and contains:

- The page store, with next-page pointers, one end bit per stored flit, each
  queue's head, tail and count, and a head valid bit, since a queue may hold
  no page.
- The free-page map, the finder that takes a free page into a register in one
  cycle, and the two-entry prefetch that it fills in the next. A flit in the
  first bank opens its page from the prefetch and pops it in its write cycle,
  and a lookup behind such a flit takes the second entry. A freed page
  reaches the map a cycle after the head leaves it.
- Admission of a whole frame at its header against the free pages less those
  popped this cycle or freed in the two cycles before, without the room left
  in the queue's tail page, as the Flatworm-VOQ interface, section "Partition
  admission", states.
- The head advance engine. It holds one queue at a time and takes requests
  through a request register and an inbox. It moves the head over flits that
  have left or are discarded, up to the end of the page in a cycle, and frees
  every page that the head leaves. A queue that empties after a flit in the
  last bank therefore frees its page as well, and its next flit opens a new
  page that is not linked from the freed one. A new page is linked only while
  the queue holds a page.
- The two-stage lookups of the next-page table at the head and at the read
  position. A lookup answers a cycle after its page is presented, with the
  table after that edge, and the link written in the current cycle is
  forwarded. The head leaves a page no sooner than two cycles after entering
  it, so a discard moves one page in three cycles, and a read that leaves a
  page with flits behind it waits three cycles after its page changes and a
  cycle after a forwarded link.
- Discards after a truncation and of a head frame longer than the window, by
  the same engine. A frame still arriving is cut: the engine compares what it
  must pass with what is stored, passes that, and ingress drops the rest of
  the frame from the next cycle.
- The drain, with reads of one or two banks a cycle (a frame's header is read
  in the same cycle as the previous frame's last data flit), the deferral rule,
  the uplink with ``ul_ready`` free in every cycle, the withdrawal of a
  waiting start of frame, the closing flit or the abort (``ul_stomp`` with ``ul_valid`` low). A read that empties the queue at
  a page end leaves its position open and takes the next written flit's
  position. A slot takes up its queue from the head once the head has stopped
  moving.
- A source that sends any of these frames and may stop inside a frame for any
  time, and slots back to back or with idle time between them.

The specification's eight pipeline edges map onto five model stages, as
before. We merged the input register into the lookup and the two read data
registers into the FIFO write, and flits that leave at the uplink reach the
request register in the same cycle, one cycle sooner than in the design.

============================================== ================================
Edge                                           Model stage
============================================== ================================
0, 1: input register, lookup                   lookup, admission, page from the
                                               prefetch
2 (3 if held): write, count visible            write or holding register,
                                               prefetch pop, next-page and end
                                               bits written
3: read request registered                     read request register
4: macro read                                  macro read, bank and page checks
5, 6, 7: read data, bank multiplexer, uplink   FIFO, uplink
============================================== ================================

Checks
~~~~~~

- No page is both free and in a queue. The free side is the map (with the
  page found for the prefetch) and the prefetch, less the page that the write
  register takes. The queue side is each queue's chain from its head page to
  its tail page, with the link being written.
- No page is lost: every page is free, in flight from the head to the map, or
  in exactly one queue, and every queue's chain reaches its tail page.
- A queue's flits come out in order. Flits carry their queue, frame number,
  index and length. The uplink checks queue, frame order, index order, ``sop``
  and ``eop``, and that a frame ends either whole or with ``ul_stomp``. No
  frame is open after the closing cycle.
- No read of a page after it is freed: every macro read finds its page off
  the free side and not in flight, and its row written.
- The head never passes a flit not yet written, every lookup that is used
  equals the table, each queue's count equals the rows between its head and
  tail, no write lands on a live flit or in a free page, no page is freed
  twice, and an admitted frame always finds a page in the prefetch.
- No write stalls, and no bank is read twice in a cycle or in two successive
  cycles.
- No start of frame leaves without passing the deferral rule or in a cycle in
  which the rule fails, a cut concerns
  the frame that ingress is receiving, and a head advance request never
  merges the counts of two queues.
- No deadlock (the checker's own detection).

Thirty-three cover points make sure the run reaches every case the checks are
meant for. Those on the page rules are a page freed as the head leaves it, a
queue emptied after its last bank that frees its page, the same with a flit
written in that cycle, a new page of an empty queue that is not linked, a
link written from a page on its way to the map, both prefetch entries filled
and the second taken, a frame dropped while a freed page is not yet usable, a
discard that crosses a page, a discard that cuts a frame still arriving, both
lookups answered by forwarding, a read waiting for the next page's lookup, a
read emptying the queue at a page end, a read restarting at a written flit,
and a slot waiting for its queue's head. The others are those of the previous
model: a write waiting for a read, a holding register written and emptied in
one cycle, drops, deferrals, the double read also across a page, every kind
of closing flit and abort, and a truncated remainder that is stored, partly
stored or still to arrive. Two more cover a waiting start of frame withdrawn
before the closing cycle and in it.

Sizes
~~~~~

Four banks is the smallest count at which two reads a cycle never repeat a
bank in successive cycles. Three pages let one queue hold two pages while the
other holds one, and let every page stand in the prefetch at once. A queue
that empties after its last bank can now hold no page, so three pages also
reach a page freed under one queue and taken by the other. Frames reach four
flits, because a stored closing flit that needs a stomp and a remainder that
is only partly stored both need three data flits, and windows of three and
four cycles let a four-flit frame be longer than a whole window in the short
one. A guard of three cycles is the shortest in which the read-ahead holds a
four-flit frame's first data flit in the first window cycle. With a guard of
two, the stomped closing flit from the store and the partly stored remainder
are never reached. Frame numbers are kept modulo two.

The run with frames of two to four flits for both queues and both windows for
both did not end in 15 minutes (over 24 million states). We therefore gave
queue 1 only two-flit frames and the short window, and queue 0 only three- and
four-flit frames. Queue 1 still brings page contention and back-to-back short
frames. The pages are not a scalarset, because the finder takes the lowest
free page as the design does. A symmetric model whose finder takes any free
page was about two and a half times slower per state.

Left out
~~~~~~~~

- Counters (drops, deferrals, truncations), the configuration registers, and
  the drain rate, which is fixed at one flit a cycle.
- The latency figure. The merged stages make the model's latency shorter than
  the design's, and the head advances a cycle sooner after a flit leaves.
- The drain's own read-ahead across slots. The model reads again from the
  head at the start of each slot and drops what it read ahead at the close.
  The design keeps the FIFO for the same queue, so the model does not check
  the design's flush and restart of the read-ahead, nor its rule that keeps
  the banks of its last two read cycles.
- The frame-end table's own lookups. The model reads the end bits directly at
  read issue and has the design's wait of three cycles after a page change
  instead.
- The registered copy of a linking write, from which the design's read takes
  the frame ends of a page linked at the last edge (design review C14). The
  model's read still waits a cycle after a forwarded link.
- The engine's hand-over of heads and counts to the per-queue registers. The
  model keeps every queue's head in one place, and the engine only selects
  which queue it moves.
- The loss of two successive frames of one queue is not caught by the frame
  number alone, because the number is kept modulo two. The count and page
  checks still catch lost flits.
- Whether a frame that passes the deferral rule, with all its flits stored
  and ``ul_ready`` high, always finishes before the closing cycle.
- Resets, BIST and the calendar memory.

Decisions
~~~~~~~~~

- The drain knows at read issue that a data flit ends its frame from one end
  bit per stored flit, written by ingress, which has the frame's length from
  the header. Without this bit the header cannot be read with the previous
  frame's last data flit in exactly the case that needs it (back-to-back
  64-byte frames).
- Deferral follows the specification's rule at a drain rate of one flit a
  cycle. A start of frame is presented only in a window cycle with at least as
  many cycles left as the frame has flits, and only while no head advance
  request of another queue waits. A frame that fails the rule is deferred, and
  its queue is read again from the head in its next slot. A start of frame
  that waits for ``ul_ready`` is withdrawn in the first cycle with fewer
  cycles left than its frame has flits, and its queue is then read again from
  the head in its next slot, as after a deferral.
- The head advances, and frees pages, as flits leave at the uplink or are
  discarded, never as they are read. A page is freed when the head leaves it,
  which happens when the head passes the last bank. A queue that empties
  elsewhere keeps the page of its last flit, because its tail still points
  into that page.
- A queue without a page has no valid head, and the drain then takes the
  position of the queue's next written flit. The new page of such a queue is
  not linked from the old tail page, because that page may already belong to
  the other queue. Where the head leaves its page in the same cycle as the
  lookup of the queue's next flit, the lookup still sees the page and the
  link is written into a page on its way to the map. That link is never
  followed, and the page's pointer is written again when it is next used.
- The engine frees at most one page a cycle, so the free map takes one freed
  page and the prefetch gives one page a cycle.
- The queue count becomes visible to the drain at the end of the write cycle,
  also when the write waits in a holding register. The read request register
  adds a cycle, so a held write always lands before its flit is read.
- No read is issued in the closing cycle, and the next slot's first read is
  issued in its guard. This is the idle read cycle between slots.
- The closing cycle is the last cycle of the window. The closing flit is the
  open frame's next flit only if that flit is already in the read-ahead FIFO,
  and a filler otherwise. When it is the frame's own last flit it goes out with
  ``ul_eop`` and without ``ul_stomp``. No start of frame leaves in the closing
  cycle, where the rule fails for every frame. The model aborts in the closing
  cycle when ``ul_ready`` is low there, where the specification drives the
  abort in the first cycle after the window. No check depends on which.
- A frame is dropped as longer than the whole window only at the first
  decision of a slot, when it is the head frame.

Findings
~~~~~~~~

The run finds no counterexample to the design's page rules, its prefetch, its
lookups with forwarding or its discard, nor to the withdrawal of a waiting
start of frame. Each of the four main checks, and the check of the deferral
rule at the uplink, was seen to fail on a copy of the model with one rule
changed, each within a few seconds. The state counts at the first error vary a little from run to run.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Result
   * - The page is freed when the head reaches its last bank, a cycle before it
       leaves
     - ``invariant "no page is both free and in a queue" failed``, 10,125 states
   * - A queue that empties after its last bank drops its page without freeing
       it
     - ``invariant "no page is lost: free, in flight and queued pages are all
       pages" failed``, 7,239 states
   * - A truncation discards one flit too few
     - ``Assertion failed: ... data flit out of order``, 82,924 states
   * - A slot takes up its queue while the head is still moving over a discard
     - ``Assertion failed: ... read of a freed page``, 25,387 states
   * - A waiting start of frame is not withdrawn and may leave up to the
       closing cycle
     - ``Assertion failed: ... start of frame sent where the deferral rule
       fails``, 4,890 states

In the last copy a read of a row that the head has already passed first fails
as a read of an unwritten row, and a dropped frame is then found not to be the
head frame. The copy therefore also returns no data for such a row and drops
the head-frame check, so that the read reaches a page that has been freed.
In the copy without the withdrawal, a frame of two data flits is presented in
the long window with three cycles left, ``ul_ready`` is low in that cycle, and
the frame is taken with two cycles left, where it can only be truncated.

The earlier findings still hold. A read issued from the count in its write
cycle finds its flit still in a holding register, and a page freed when its
last row is consumed, while the queue's tail still points at its end, lets the
queue's next frame link a new page from a free page (design review M4).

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
8   A queue drained or discarded exactly to the end of a page's last bank, so that
    its page is freed, the other queue taking that page, then a new frame for the
    first queue, which opens a new page not linked from the freed one. Also with
    the new frame's first flit arriving in the cycle in which the head leaves the
    page, and with a queue drained to the end of another bank, which keeps its
    page.
9   Truncation at close with a stored next flit (stomp), with a source that ran dry
    (filler), and with ``ul_ready`` low in the closing cycle (abort), each with the
    remainder stored, partly stored and still arriving, followed by the same
    queue's next slot.
10  A head frame longer than the window, still arriving: dropped and counted, and
    the queue's next frame sent in the same slot once the skip is done.
11  A short frame followed by one that is deferred: the flits read ahead are
    dropped and the deferred frame is sent whole in the queue's next slot.
12  A discard of one queue while flits of the other queue leave: the other queue's
    head waits for the discard, and its next slot starts only once its head has
    stopped moving.
13  The store filled until frames are dropped at their header: only whole frames
    are dropped, ``in_ready`` stays high, and every page returns to the free list
    when the queues drain.
14  Pages opened in two successive cycles (one queue's frame entering a new page,
    then another queue's header needing one), so that the second takes the
    prefetch's second entry, and a header that arrives while the only free page
    was freed in the two cycles before.
15  A truncation whose remainder is still arriving, with the stored part ending at
    a page end: the discard passes the stored part, ingress drops the rest, and
    the queue's next frame follows in the same page or a new one.
16  A first flit held with ``ul_ready`` low past the last cycle in which the
    deferral rule lets its frame start, for frames of one and more data flits:
    ``ul_valid`` falls in the first cycle in which the rule fails, no first flit
    leaves in the last window cycle, and the frame goes whole in the queue's
    next slot without a count in ``DEFERRALS``.
=== ================================================================================

For the specification
---------------------

- How a queue's wait is counted for aging (per queue, restarting when the
  queue is matched), that an input keeps its urgent target until it is granted,
  and that a refused urgent request does not move the input's pointer.
- That an uplink's pointer stays at the input it granted unless the bound ends
  the match.
- Whether a downlink may leave gaps inside a frame, and how long.
- The end bit per stored flit, and how the drain uses it to read a header with
  the last data flit.
- That a link may be written into a page on its way to the free map, when the
  head leaves that page in the cycle of the lookup of the queue's next flit,
  and is never followed.
- When the queue count becomes visible to the drain relative to a held write.
- The closing cycle, the closing flit when it is the frame's own last flit, and
  the filler when the next flit is not yet in the read-ahead FIFO.
- The drop of a frame longer than the whole window applies to the head frame at
  a slot's first decision.
