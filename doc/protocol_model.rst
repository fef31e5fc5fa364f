=====================
Fetch protocol models
=====================

The codeword fetch moves words from the upstream into the regions of the
codeword queues on credits, and each partition fetches them back with
requests, answers and releases. Its ordering and replay rules are checked by
two Murphi models in ``model/``, which Rumur compiles to a verifier.
``fetch_messages.m`` holds the messages between the upstream, the top and one
partition. ``fetch_pipeline.m`` holds the top's fetch arbiter cycle by cycle.
Both check that the partition receives every word once and in stream order,
that no slot of a region is written before it is released, that credits and
words add up to the region, and that the stream can always continue.
``make model`` builds and runs both. It is not part of CI.

Sizes
=====

The models run at the smallest size at which requests collide. Each word
carries its position in the stream, modulo 4, as its data.

=====================  =====  ========  ================================================
parameter              model  design    reason for the model value
=====================  =====  ========  ================================================
contexts               2      6         a switch has answers of another context in
                                        flight
words per region       2      32        a region can be full while a request waits,
                                        and a release and a write meet on one slot
outstanding requests   2      8         a dry answer leaves another answer to discard
stream values          4      64 bits   twice the region, so a stale or skipped word
                                        differs from the expected one
request FIFO entries   2      8         pipeline model, one per outstanding request
core resets            1      any       see Deadlock
=====================  =====  ========  ================================================

Empty slots, empty queue entries, idle pipeline stages and the data of dry
answers are undefined, so that states which differ only there are one state.

Message model
=============

=================  ==========  ==========  ====================================
message            from        to          content
=================  ==========  ==========  ====================================
word               upstream    top         channel, data
credit             top         upstream    channel, one pulse
``CREDIT_START``   software    top         channel, once after each core reset
request            partition   top         context, word offset in the region
answer             top         partition   context, dry, data
release            partition   top         context
=================  ==========  ==========  ====================================

Requests and releases share one ordered path to the top. A release is applied
when it arrives, and a request then waits in the read queue until the top
reads it, so a release can pass requests that are waiting but never one sent
after it. Answers of both contexts return on one ordered path. Words and
credit pulses are held as counts per channel, because the words of one
channel stay in order and pulses are alike. Every step of the upstream, the
top and the partition interleaves freely with every other.

The partition requests the words of its active context one after another,
starting at the first unreleased word, with at most two outstanding and none
two or more words past the first unreleased word. It takes an answer as
follows:

- While answers remain to be discarded, it discards the answer.
- A dry answer sets the discard count to the requests still outstanding, and
  requests start again at the dry word.
- A data answer must hold the next word of the stream, and the word is kept.

Consuming a word sends a release for the oldest kept word. A context switch,
to either context or to the same one again, sets the discard count to every
outstanding request, drops the kept words, and requests start again at the
context's first unreleased word.

A message that the receiving state does not expect is an error. The errors
are an answer with no request outstanding, an answer of another context while
nothing is being discarded, a word for a full region, a release of an empty
region, a credit that would give the upstream more than a region, and a path
or read queue beyond its size.

A core reset clears the top, the partition, the paths between them, the
upstream's credit count and ``CREDIT_START`` in one step, because every part
of the block leaves reset on the same edge. The stream starts again at word 0.
Words and credit pulses already on the wires between the upstream and the
block are dropped when they arrive during the reset, and the reset ends only
after both wires are empty.

============================================  ============  ===========================================
check                                         kind          condition
============================================  ============  ===========================================
accepted word is the next word of the stream  data, order   a data answer holds the word after the
                                                            last one kept
partition holds only words it asked for       data          kept words never exceed the words
                                                            requested since the last restart
request inside the unreleased words           ownership     a request is read less than a region past
                                                            the top's release pointer
release of a word with a request not yet      ownership     no request for the released word is on
read                                                        the path or in the read queue
credits add up to the region                  ownership     upstream credits, pulses on the wire,
                                                            pending credits, words on the wire and
                                                            words in the region sum to 2 once the
                                                            channel is started, and 0 before
partition and top agree on the first          order         the top's release pointer plus the
unreleased word                                             releases on the path
every outstanding request is on its way       order         requests on the path, in the read queue
                                                            and answers sum to the outstanding count
discards never exceed outstanding             order
stream reaches word 0, word 1                 deadlock      liveness, for each context
============================================  ============  ===========================================

Deadlock
--------

A liveness property in Rumur must be reachable from every state. Each
context's first unreleased word must reach both 0 and 1, which holds only if
its releases continue. A core reset would lead every state back to the start
and hide a deadlock, so one reset is allowed per run. Every state that is
reachable without a reset is reachable again after it, with no reset left, so
the property is proved for every state without that way out. The stuttering
deadlock check of Rumur stays on as well.

Pipeline model
==============

One rule of the model is one clock cycle. All registers are updated together
from their values at the start of the cycle.

==================  ==============================================  ===========================
stage               registers                                       cycle of the fetch timing
==================  ==============================================  ===========================
request FIFO        context, word offset                            arrives at 3
arbiter             head of the FIFO, macro address                 3
read                read valid, context, dry, macro read data       4
capture             answer valid, context, dry, data                5
region              write pointer, release pointer, word count,     updated at every write and
                    two slots per context                           release
credits             release pulse, pending count, ``cw_credit``,    as in the specification,
                    upstream count                                  Fetch arbiters
==================  ==============================================  ===========================

The route stages (cycles 1, 2, 6 and 7) and the partition's pin registers are
delays with no state of the protocol in them, so requests and releases enter
the top in the cycle in which the partition sends them, and answers are
checked as they leave the capture register.

The inputs of each cycle are chosen freely: an ingress word, a request with
its context and word, a release and a ``CREDIT_START`` bit. The upstream
sends a word only while it holds a credit, and may spend a credit in the
cycle in which its pulse arrives. The partition keeps at most two requests
outstanding, counting an answer that leaves in the same cycle as already
taken, and asks only for a word less than two words past its first
unreleased word, a release of the same cycle included. It releases only a
word that has been written and for which no request waits in the FIFO. The
message model checks these rules of the partition, so the two models
together cover the loop.

The only stall is the one the specification states: the arbiter does not
read in a cycle in which the ingress offers a word to the queue, even one
that it drops. There is no bypass. A word written in the cycle of a read is
not present for it, and the presence test uses the release pointer and the
word count as registered at the start of the read cycle, so a release in
that cycle is not seen.

==============================================  ==============================================
check                                           condition
==============================================  ==============================================
answer out of request order                     answers leave in the order of their requests
answer dry when its word was present at the     dry exactly when the word was not written
read, or the reverse                            before the cycle of the read
answer carries the wrong word                   a data answer holds the word requested
read of a slot that holds no word               a read found present always finds a word
word count matches the stream                   word count is words written less words
                                                released, at most 2
pointers match the stream                       write and release pointers follow the counts
credits add up to the region                    upstream credits, ``cw_credit``, pending
                                                credits, release pulse and word count sum to 2
                                                once the channel is started, and 0 before
word for a full region, release of an empty     errors
region, credit beyond the region
pipeline drains                                 liveness
==============================================  ==============================================

Decisions
=========

The models needed the following rules, and the design must keep them.

#. At a context switch and at a dry answer the partition discards exactly as
   many answers as it has requests outstanding. The tag of a discarded answer
   is not looked at. Discarding by tag fails when a context follows itself,
   which happens with one active context or after an overrun.
#. After a dry answer, requests start again at the dry word. It is the
   oldest outstanding request and the first word that the partition still
   needs.
#. A release reaches the top's release pointer no later than any request
   sent after it reaches the read. Requests and releases have the same
   number of route stages and a release is applied when it arrives, so this
   holds.
#. A partition asks only for a word less than 32 words past its first
   unreleased word, counting the releases it has sent. The 5-bit word offset
   then never names a slot outside the words the partition still owns.
#. A partition never releases a word for which a request has not yet been
   read. This follows from answers in order and discard by count. The
   arbiter relies on it, because a request for a released word reads
   whatever the slot holds next.
#. The presence test takes the release pointer and the word count from the
   same cycle, both before a release of that cycle. A design that takes only
   one of them after the release reads a slot outside the region.
#. A read waits in every cycle in which the ingress offers a word to its
   queue. A word written in the cycle of a read counts as not arrived, and
   the read is answered dry.
#. A word or credit pulse sent before a core reset must arrive before the
   reset ends, and the upstream ignores pulses while it is in reset. A pulse
   that crosses the reset gives the upstream a credit beyond its region.
#. The upstream may spend a credit in the cycle in which its pulse arrives.
   The release that freed the slot was applied three cycles earlier.

Results
=======

Run with ``make model``: Rumur 2025.02.02, the verifier built with
``cc -O2 -mcx16`` and run on two threads.

==================  ==========  ===========  ========  ==================================
model               states      rules fired  time      result
==================  ==========  ===========  ========  ==================================
``fetch_messages``  1,870,932   12,182,377   56 s      no error, 5 covers hit,
                                                       4 liveness properties proved
``fetch_pipeline``  501,160     7,310,984    121 s     no error, 4 covers hit,
                                                       liveness proved
==================  ==========  ===========  ========  ==================================

The covers show that the runs reach answers of another context being
discarded, data answers discarded after a restart, dry answers, a full
region with a read waiting, a word dropped during a reset, a read stalled by
a write, a dry answer while the region holds words and a read of a full
region.

Faults found
============

Each check was shown to fail on a copy of a model with a known fault. The
copies are not kept. They were run on one thread, which gives the shortest
trace.

=====================================  ========  =====================================  =====  ==============================
fault                                  model     first check that fails                 steps  bench test
=====================================  ========  =====================================  =====  ==============================
answers discarded by context tag at a  messages  partition holds only words it asked    10     ``flow``: one active context
switch                                           for                                           built back to back after an
                                                                                               overrun, with requests in
                                                                                               flight at every symbol end
same, with that check removed          messages  release of a word with a request not   12     as above
                                                 yet read
same, with both checks removed         messages  accepted word is not the next word     14     as above, all cells compared
                                                 of the stream                                 over three symbols
requests not restarted at the dry      messages  accepted word is not the next word     17     ``flow``: a queue that runs
word                                             of the stream                                 dry and refills by a trickle
no ``CREDIT_START`` after a core       messages  liveness, stream reaches word 1        24     ``core_reset``: reset with full
reset                                                                                          regions, then traffic to the end
reset ends with a credit pulse on the  messages  credits add up to the region           4      ``core_reset``: reset in the
wire                                                                                           cycle after a credit pulse, the
                                                                                               upstream counting at most 32
release pointer seen by a read in      pipeline  read of a slot that holds no word      4      ``workload``: full regions,
the cycle of its release, word count                                                           with a check of every answer's
not                                                                                            dry bit against the writes
=====================================  ========  =====================================  =====  ==============================

In the trace for discard by tag with both checks removed, context 0 follows
itself while the answer to its request for word 0 is on its way. It asks for
word 0 again, and because both answers carry its tag it takes both, so word
0 is taken twice::

    Rule "word arrives", c: 0 fired.
    Rule "partition requests" fired.
    Rule "request or release reaches the top" fired.
    Rule "top reads and answers" fired.
    Rule "context switch", c: 0 fired.
    Rule "partition requests" fired.
    Rule "request or release reaches the top" fired.
    Rule "top reads and answers" fired.
    Rule "partition takes an answer" fired.
    Rule "partition takes an answer" fired.
        accepted word is not the next word of the stream

In the pipeline trace, word 0 is released in the cycle in which the request
for word 1 is read. With the release pointer taken after the release and the
word count before it, word 1 counts as present although only word 0 was
written.

Left out
========

- One port is modelled. Other ports have their own queue and arbiter, and
  share only the ingress, which writes one word a cycle to one queue.
- Descriptors, codeword lengths, bit offsets and the bit extractor's window
  are left out. A descriptor is a word that is released like any other, and
  a release always frees the oldest word.
- The ``filler`` revision's wait before a queue counts as dry is left out.
  The partition acts on a dry answer at once.
- Contexts of ``CHANNELS`` and above, the overflow flag and the AXI4-Lite
  path to ``CREDIT_START`` are left out. A word for a full region is an
  error in both models.
- The message model has no timing. It allows one core reset per run.
- The pipeline model has no core reset and no route stages, and holds the
  partition only to its rules. Its request FIFO has two entries where the
  design has eight, and its pointers wrap at two words where the design's
  wrap at 32.
