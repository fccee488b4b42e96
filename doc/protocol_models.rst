Protocol models
===============

The link, miss and reset protocols of the block and the hazard rules of its request pipeline are checked by
two Murphi models in ``model/murphi``. The message model follows whole messages between the host, the block
and the emulator. The pipeline model follows the lookup pipeline cycle by cycle, with every table that it
reads in one stage and writes in a later one. Both are checked exhaustively by Rumur at the smallest size at
which requests collide on a tag, a credit, a line, a set, an MSHR or a victim entry.

``make model`` builds and runs both (Debian package ``rumur``). The checkers are generated with
``--deadlock-detection stuck``, compiled with ``cc -O2 -mcx16`` and run on 4 threads, with a limit of
300 s each. A run that times out, crashes or prints no verdict fails. The target is not part of CI.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - ``message``
     - 9,886,522
     - 38,717,335
     - 186 s
     - no error, liveness included
   * - ``pipeline``
     - 15,546,533
     - 53,051,464
     - 155 s
     - no error
   * - ``pipeline_no_fill_spacing``
     - 85,518
     - 164,418
     - 1 s
     - lost dirty bit, expected and required

Message model
-------------

``message.m`` contains the host, both link directions as ordered channels, the block and the emulator.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - host
     - sends reads, write headers and their write data as separate messages while it holds request and
       write-data credits, takes completions, link-down and clean flags, answers every init flit with its own
       and sets its credits to the absolute counts, and asserts the recovery core reset once clean is seen
   * - block
     - link state (init, up, down), OTT, issue queue with head-of-line wait, write-data entries, one way,
       MSHRs with linked requests, victim entries, the ordered command queue, flush and clean
   * - emulator interface
     - request FIFO, staging register that offers one command, owed fetch count and discard count in the
       ``emu_clk`` domain, fill FIFO, ``wb_done`` events
   * - emulator
     - memory, fetches performed in command order and answered later
   * - events
     - at most one core reset, one emulator reset and one link-down in a run, each at any point (eight
       start states choose which are allowed); a link-down either keeps or clears the TX flits in flight

Lookups are atomic in this model, and fills, replays and new requests interleave freely.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Size
   * - tags (request credits)
     - 2
   * - write-data entries (credits)
     - 1
   * - lines, all in one set
     - 2
   * - ways
     - 1
   * - MSHRs, victim entries
     - 1, 1
   * - data values
     - 2
   * - RX and TX channel depth
     - 3 and 4 messages

The checked properties are these:

- A tag is owned by at most one of the RX channel, the OTT and the TX channel. A write-data entry is owned by
  exactly one queued write.
- While both sides are up, the host's request credits plus those held in flight and in the block equal 64 in
  the design (2 here), and likewise for write-data credits. The host asserts that no completion returns a
  credit it already holds, which catches doubling across a core reset.
- A read returns the data of the latest write to its line that arrived before it. After a core reset in
  mid-traffic every line is unknown until it is written again.
- Once clean is reported, emulator memory holds the data of the latest performed write of every line.
- Every message is expected by the state that takes it: a completion outside the up state, a fill with no
  fetch outstanding or for another line, a ``wb_done`` with no write-back outstanding, write data for no
  queued write and a host init in the up state are errors.
- From every state the host can again be up with no request outstanding (Rumur ``liveness``). Because each
  event may occur once at most, a request left waiting for ever cannot be hidden by a later reset.

Pipeline model
--------------

``pipeline.m`` advances one ``core_clk`` cycle per rule. In each cycle C2 decides from the state at the start
of the cycle, C0 issues, and then C3 and C0 apply their writes, C0 first. The environment may in the same
cycle deliver one new request (with its write data), let the emulator perform the oldest command, and let the
response unit send one read line.

.. list-table:: Pipeline model contents and sizes
   :header-rows: 1

   * - Table
     - Model
   * - tag store
     - 2 sets, one row per set holding 2 ways (valid, dirty, tag), read at C0 and written as a whole row in
       C3 from the row that the operation read
   * - LRU
     - one bit per set, read in C2, written in C3
   * - data banks
     - one value per way, accessed in C3
   * - lines
     - 3 in set 0 and 1 in set 1, so that set 0 evicts and set 1 gives back-to-back traffic on another set
   * - requests
     - 2 tags, 1 write-data entry, issue queue in arrival order
   * - MSHRs
     - 2, with linked request lists, holding a way each
   * - victim entries
     - 1
   * - response line buffer
     - 1 entry, reserved at C0 by a read lookup, released in C3 when it does not hit
   * - emulator
     - ordered command queue of 3, performed one per cycle at most
   * - data values
     - 2

The stalls and bypasses are exactly these: rule 1 for every operation (no operation of the same set in C1 or
C2), rule 3, priority fill, then replay, then new request, each taken only if eligible, rule 7 applied at
issue as described below, and rule 11. There is no bypass.

The checked properties are these:

- A valid clean line equals the emulator memory that will hold once queued write-backs are done. This is the
  invariant that a lost dirty bit or a lost tag write breaks.
- A line sits in one way. No two MSHRs hold one line or one way.
- Every request is in exactly one place (issue queue, a pipeline stage, an MSHR list or a write fill).
  Write-data entries and victim entries match their owners.
- A read returns the data of the latest write to its line in arrival order. A replay always hits.
- No deadlock: with requests outstanding, an empty pipeline, no command queued and no line waiting in the
  response buffer, C0 must be able to issue.

Counterexample for the bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``FILL_SPACING`` false, a fill may issue one cycle after a write hit on its set. ``make model`` builds
this variant and requires it to fail. Its trace (cycle n is the write's C0):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - before n
     - line 1 is clean in way 0 of set 0; a read of line 0 missed and holds way 1 with its fetch queued
   * - n
     - write hit W to line 1 issues; the fetch data for line 0 arrives at the end of the cycle
   * - n+1
     - fill of line 0 issues and reads the tag row, in which way 0 is still clean
   * - n+3
     - C3 of W writes line 1 into the banks and the row with way 0 dirty
   * - n+4
     - C3 of the fill writes the whole row from its own read: way 1 valid and clean, way 0 clean

Way 0 then holds data that emulator memory does not have, and its later eviction writes nothing back. Rule 3
does not cover this case, because the two tag writes are in different cycles. Rule 1 for fills does: the fill
may issue no earlier than n+4. The bench reproduces the sequence with a write hit followed at once by a
returning fetch for the other way of the same set, then evicts the written line and reads it back.

Counterexamples found
---------------------

Each row gives what the model found and the rule that now prevents it. Rows marked "rule removed" were
produced by running the model without that rule, and each is a bench case.

.. list-table::
   :header-rows: 1

   * - Model
     - Failing sequence
     - Rule
   * - pipeline
     - A request to line X issues at cycle n-3 and decides in C2 to link to X's MSHR. The last linked request
       replays at cycle n (rule 1 allows it, because the link writes no tags). The replay's C0 frees the
       MSHR in the cycle in which the link's C3 appends to it, so the request is lost
       ("request linked to a freed MSHR").
     - An MSHR is freed in C3 of its last replay, and only if no request was linked to it meanwhile.
       Otherwise its replays continue.
   * - pipeline, rule removed
     - Lost dirty bit, above.
     - Rule 1 applies to fills.
   * - message, rule removed
     - A read misses and its fetch is in the staging register when core reset asserts. The discard count
       takes only the fetches already accepted, so the old line arrives as a fill for a miss after the
       reset.
     - After a core reset the discard count includes a fetch being offered.
   * - message, rule removed
     - After link-down a dirty line is written back and the write-back is staged when the recovery core
       reset asserts. It completes after the reset and its ``wb_done`` reaches a miss unit that has no
       write-back outstanding, or frees the victim entry of a newer one.
     - A command offered before a core reset raises no ``wb_done``.
   * - message, rule removed
     - After link-down clean is reported once the dirty line is queued for write-back. The recovery core
       reset then clears the queue and the line never reaches the emulator.
     - Clean is reported only when no line is dirty, every victim entry is free and the command queue is
       empty, that is, after every write-back was accepted.
   * - message, rule removed
     - The head waits for a victim entry and is not woken when the write-back completes. Every other
       request queues behind it (stuck state, the R3 case of the design review).
     - The head retries when an MSHR or a victim entry is freed.

Open finding
~~~~~~~~~~~~

The message model clears the RX link at a core reset. It assumes that every flit that the host sent before
the reset reaches the block during the sweep (128 cycles after the reset ends) and is discarded there. With
``STALE_RX`` true this assumption is dropped, and the model finds a host init flit that answered the init
flit from before the reset. The block takes it as the answer to its new init flit and accepts the requests
sent behind it, so a tag is owned twice once the host answers the new init flit and reuses the tag
("one owner per tag"). The interface does not yet say how a stale init flit is told apart. Until it does,
the host must answer an init flit within the sweep time, and a core reset must not be asserted while an
init answer from the host is on its way.

Decisions
---------

These points are not stated by the interface or microarchitecture and were fixed for the models.

- Requests are ordered by the arrival of their headers. A read that arrives behind a write whose chunks are
  still arriving waits behind it in the issue queue and returns its data.
- The pipeline model applies rule 7 at issue, while the block decides it in C2. A new request issues only
  when the free MSHRs and the free victim entries each outnumber the new requests in C1 to C3, and fewer than
  all ways of its set are held (counting a new request on that set in C3). The head therefore never fails in
  C2, nothing passes it, and it retries each cycle. Hits wait too while the MSHRs or the victim entries are
  used up.
- A write hit writes the tag row only when it sets the dirty bit. A read hit and a link write no tags.
- A miss writes its way invalid with the new tag in C3 and leaves LRU alone. The fill makes the way most
  recently used.
- The model allows a write-back that the emulator accepted but whose ``wb_done`` was lost in an emulator reset
  to be sent again. The block does so only for one whose last beat was accepted at the last ``emu_clk`` edge
  before the reset. This is harmless, because every later command to the line is sent again behind it.
- A host init flit in the up state is a protocol error.
- The recovery core reset keeps the emulator's data. A core reset in mid-traffic loses the cache, and the
  data of every line is then unknown to the host until it writes the line again.

Not modelled
------------

- Flit packing, CRC, the start bit rule and the link's beat timing. A CRC error, a start bit error, an RX or
  TX reset and ``CTRL.LINK_DOWN`` are one link-down event, optionally clearing the TX flits in flight.
- Chunks of a write, beats of a line and of a write-back. Each moves as one message, and the owed count is
  counted in lines.
- In the message model: more than one way or set, LRU, the pipeline, two write-data credits (the run
  exceeded five minutes with liveness), simultaneous resets, and more than one of each event in a run.
- In the pipeline model: the link, credits, resets, link-down and flush, the sweep, stage C4 (a read completes
  in C3, and the response unit sends it in a later cycle), the OTT read and its bypass (rule 2), and
  liveness. The deadlock check covers a stopped pipeline but not a livelock.
- Four ways and 128 sets. Two ways in one row show the shared-row writes, and a second set shows
  back-to-back operations on different sets.
