Protocol models
===============

The pin and miss table is checked by two Murphi models before its RTL is
written. The message model treats the lookup, the pin table, L2 and the probe
read as agents that exchange messages. The lookup-pipeline model steps the
lookup and read pipeline cycle by cycle, from cycle 5 to cycle 11 of the
pipeline table in the Specification chapter, with all the tables that the
pipeline reads and writes. Both are written for Rumur, and ``make model``
generates, compiles and runs them together with the bad variants described
below. The target runs outside CI.

Lines, ways and pin entries are scalarsets, so Rumur reduces states that
differ only by a renaming of them. Any choice that the design leaves open (the
next line of the walk, the victim way, ``tex_ready``, ``l2_req_ready``, which
outstanding request L2 answers and when, the reset events) is made freely in
every cycle, so each model covers every order in which these events can meet.

Message model
-------------

``model/murphi/pin_protocol.m`` holds one set of two ways in one tag bank,
three lines, three pin entries, a probe queue of two records and the L2 port.
A lookup names a line and one or two lanes. Each message is handled in one
step, and a message that arrives in a state that does not expect it stops the
model with an error.

=================  =========================  ==================================================  ===========================================
Message            Direction                  Expected when                                       Error otherwise
=================  =========================  ==================================================  ===========================================
lookup             walk to pin table          the line is pinned (count raised), its tag hits an  none, because the lookup waits when no entry
                                              unpinned way (entry allocated resident), or it      or way is free, the queue is full, or the
                                              misses (entry allocated pending)                    prefetch reserve applies
evict              lookup to pin table        no entry holds the victim way                       "evict of a pinned slot"
miss               pin table to ``l2_req``    the entry is pending and ``l2_req`` is empty        none
request taken      L2 to pin table            the entry is pending for the same line, or free     "second request in flight for one id",
                                              after a core reset, and the id is not in flight     "request taken for an entry that did not
                                                                                                  send it"
fill               L2 to fill buffer          the id's outstanding bit is set                     "fill for an id that is not outstanding"
fill write         fill buffer to pin table   the entry is issued (written, made resident) or     "fill for an entry that does not wait for
                                              free after a core reset (dropped)                   one", "fill carries another line"
probe read         read side to pin table     the entry is resident, holds the record's line      "probe read of an entry that does not hold
                                              and has a count of at least the record's lanes      its line", "probe read returns another
                                                                                                  line's data", "use count below zero"
free               pin table                  the count has reached zero and no fill is           "free of an entry with its fill
                                              outstanding                                         outstanding"
=================  =========================  ==================================================  ===========================================

The outstanding bit is set when L2 takes the request and cleared when the fill
is accepted. The fill buffer holds one fill. A prefetch allocation (a lookup
with a record ahead of it in the queue) needs at least two free entries.

Lookup-pipeline model
---------------------

``model/murphi/lookup_pipeline.m`` holds the same set of two ways, three
lines, two pin entries and a probe queue of two records. The rule ``clock``
is one clock edge, and the next group of the walk and the reset events are
rules between edges. A group carries one line, and its count step is one.

=====  ==========================================================================
Cycle  Model
=====  ==========================================================================
5      The group reads its tag row in the cycle it leaves cycle 5. It waits one
       cycle when the group in cycle 7 writes the row, because the macro has one
       port.
6      Pin compare against the table as it stands at the clock edge, so a group
       sees the entry allocated by the group ahead of it. Way compare on the row
       forwarded from the write in cycle 7. Victim choice among the ways that no
       entry holds. Count update, allocation and free. The group waits when no
       entry can be allocated, when both ways are pinned, or when the probe queue
       has no room for its record. A waiting group takes every write to its row
       into its held row.
7      Write of the whole tag row (the new way and the forwarded partner way) and
       of the probe record.
8      Queue read, in order.
9      Residency check. The record waits until its entry is resident.
10     Bank address (no other effect in the model).
11     Data read, data and order checks, count lowered. Fill arbitration: the fill
       buffer writes in a cycle without a data read, or after two cycles of
       waiting, when the read waits one cycle instead.
=====  ==========================================================================

The read side from cycle 8 to cycle 11 stalls in place when ``tex_ready``
is low. The L2 request arbiter loads ``l2_req`` with the pending entry of the
oldest record, and reloads it in the cycle in which ``l2_req_ready`` takes the
request. ``l2_fill_ready`` is high when the fill buffer is empty and the core
is neither held in reset nor sweeping. The fill buffer clears the outstanding
bit of its id in the cycle after acceptance, including cycles in which the
core is held in reset, and drops a fill whose entry is free. A core reset
clears the walk, the pipeline, the queue and the pin entries, keeps the
outstanding bits, the fill buffer and the request on ``l2_req``, and is
followed by a sweep that clears the tag valid bits. Asserting both resets also
clears the outstanding bits, the fill buffer and ``l2_req``.

Size
----

======================  =========================  =========================
Item                    Message model              Lookup-pipeline model
======================  =========================  =========================
Lines                   3                          3
Tags                    one set of 2 ways          one set of 2 ways
Pin entries             3                          2
Probe queue             2 records                  2 records, plus cycles 7,
                                                   9, 10 and 11
Lanes per lookup        1 or 2                     1
Use count               0 to 4                     0 to 6
Prefetch reserve        2 entries                  not modelled
Reset events per run    2                          1
Tag sweep               one step                   one cycle
======================  =========================  =========================

A use count above its range stops the model with "use count overflow". The
range in each model is the number of lanes that all records alive at one time
can hold, which is also how the 10-bit count of the RTL is bounded (four
lanes for each of the 128 queue records and the records in cycles 7 to 11,
about 530 in all).

Properties
----------

==========  ===========================================================  ==================
Kind        Property                                                     Model
==========  ===========================================================  ==================
Ownership   Two live entries differ in way and in line (invariant "a     both
            slot is held for one line").
Ownership   A pinned slot keeps its tag (invariant). A row write never   both, the row write
            changes the tag of a slot that an entry holds ("row write    in the pipeline
            evicts a pinned slot").                                      model
Data        A resident entry's slot holds its line's data, and an        both
            unpinned valid tag has its line's data (invariants). A
            probe read returns the data of the line it looked up.
Data        A use count equals the lanes of the records that name the    both
            entry, and every record names a live entry of its line.
Order       An id is never in flight twice, and an outstanding bit has   both
            its request in flight or in the fill buffer.
Order       Probe records are read in the order their groups entered     pipeline
            cycle 5 ("probe records read out of order").
Deadlock    From every reachable state a state can be reached in which   both
            the pipeline and queue are empty, every entry is free, no
            outstanding bit is set and ``l2_req`` and the fill buffer
            are empty (liveness "every pin and request drains"). No
            state is without a successor.
==========  ===========================================================  ==================

Resets are limited to a budget per run, so that a reset cannot serve as the
way out of a stall. Quiet resets at power-up lead back to the start state with
no budget left, so every state of normal operation is also checked with no
reset available. The three reset cases are covered as follows.

- A core reset with fills outstanding. The reset may fall in any cycle, and L2
  returns the old fills at any time after the sweep.
- A register-port reset, then a core reset within one L2 latency. The message
  model asserts and releases the register-port reset as separate events, and
  its second reset event may be the core reset. In the design a register-port
  reset alone changes nothing in the core domain, so in the pipeline model
  this case is the same as the first.
- A fill accepted just before a core reset. The fill may be accepted in the
  cycle before the reset, and it stays in the fill buffer through the reset.

Both resets together are allowed only while L2 holds no request of the block,
as the Interface chapter requires.

What the models leave out
-------------------------

- Other sets, other tag banks and the second row of a set. The pseudo-LRU
  choice is replaced by a free choice among the unpinned ways.
- Groups of more than one line, so the split of a group and the allocation of
  several entries by one group are not checked. The pipeline model has one
  lane per group.
- The data banks, the bank plan, the crossbar, the output register and the
  skid queue. The output is reduced to ``tex_ready``.
- The timing of the reset synchronizers and of the ``core_quiesce`` cycle. A
  reset is applied between two clock edges. The sweep is one cycle long
  instead of 32.
- Configuration writes. The prefetch reserve is fixed, and only the message
  model has it.
- The pipeline model runs one reset per run (a core reset, or both resets
  together). Two resets in one run are checked by the message model.

Run
---

``make model`` ran both models and the twelve bad variants, on two threads,
in 3 minutes 9 seconds, most of it spent compiling the generated verifiers.

================  ==========  ============  ========  ======
Model             States      Rules fired   Time      Result
================  ==========  ============  ========  ======
Message           24,666      89,764        2 s       pass
Lookup pipeline   540,834     2,490,392     55 s      pass
================  ==========  ============  ========  ======

An earlier version of the pipeline model with two reset events per run had
1,508,526 states and took 213 seconds, too close to the five-minute limit, so
the model runs with one.

Findings
--------

A request on ``l2_req`` that L2 has not yet taken survives a core reset, but
its entry is free after the reset and its outstanding bit is not yet set. A
new miss can take the entry, so that L2 later takes the old request and the
new one with the same id. Both models fail this way when allocation does not
check the id on ``l2_req`` (variant ``pin_protocol.loaded_request_reuse``).

The first run of the message model stopped on a counterexample in which a
fill of an old request was accepted after a core reset and its entry was
allocated again before the fill buffer had dropped it. In the pipeline
model the drop happens in the cycle after acceptance, before any lookup can
use the entry, so the failure needs a fill buffer that can hold such a fill
for longer. Allocation that also skips
the id in the fill buffer removes the dependence on that timing.

A group that waits in cycle 6 must see every tag write to its row while it
waits, not only the write of the group directly ahead. Without that, a group
that waits for a free way keeps a row from before the write of the group
ahead, and its own row write later erases that group's tag (variant
``held_row_stale``, a wait on both pinned ways followed by a free).

The rule that a tag hit on a slot held for another line counts as a miss
never changed an outcome in the pipeline model. With the forwarding and the
held row above, a tag hit on a held slot cannot occur, and the rule can stay
as a guard.

The exception of the prefetch reserve for the next group to be read is not
needed to avoid a deadlock. With the reserve applied to every allocation the
message model still drains, because entries are pinned only by records, and
every record drains once its fill arrives. The exception matters only for
latency.

The walk needs one stall that the pipeline table does not list. A group waits
in cycle 6 when the probe queue cannot take its record.

Each bad variant below removes one rule of the design, from the design review
or from the decisions below, and fails.

Decisions for the specification
-------------------------------

1. An entry is allocated only when its outstanding bit is clear and neither
   the request on ``l2_req`` nor the fill buffer names its id. Setting the
   outstanding bit when the request is loaded onto ``l2_req`` would serve as
   well, and would make the fill-buffer check the only compare.
2. A group held in cycle 6 keeps its tag row up to date with every write to
   that row, through the forwarding path, or reads the row again before it
   proceeds.
3. A lookup and a lowered count on the same entry in one cycle add up, and the
   entry is freed only when the sum is zero and the entry is resident.
4. Allocation and victim choice see the pin table as it stands at the clock
   edge. An entry freed in a cycle, and its way, can be taken from the next
   cycle.
5. The walk stalls in cycle 6 while the probe queue has no room for the
   group's record, counting the record being written in cycle 7.
6. The fill buffer clears the outstanding bit in the cycle after the fill is
   accepted, also while the core is in reset, and drops the fill in that cycle
   when its entry is free. The entry becomes resident at the edge at which the
   fill data is written, and the residency check sees it from the next cycle.
7. The L2 request arbiter loads ``l2_req`` with the pending entry that the
   oldest record waits on, and the model checks no other order.
8. The count of free entries that the prefetch reserve is compared against
   counts only entries that could be allocated (decision 1).

Bad variants
------------

Each variant is a patch in ``tests/cases/murphi`` whose first line names the
failure it must produce. ``make model`` applies it to a copy of the model and
fails if the verifier passes or stops on another error. The trace lengths are
those of the recorded run, counting the start state. With two threads the
trace found can differ from run to run.

==========================================  ==============================================  ================================================  =====
Variant                                     Change                                          Failure                                           Steps
==========================================  ==============================================  ================================================  =====
``lookup_pipeline.no_forwarding``           no forwarding into the way compare or the       row write evicts a pinned slot                    8
                                            partner way
``lookup_pipeline.no_partner_forwarding``   partner way of a row write taken from the       row write evicts a pinned slot                    8
                                            macro read
``lookup_pipeline.no_port_stall``           tag read allowed in the cycle of a row write    row write evicts a pinned slot                    9
``lookup_pipeline.held_row_stale``          held row in cycle 6 not updated                 row write evicts a pinned slot                    18
``lookup_pipeline.stale_pin_compare``       pin compare misses the entry allocated one      a slot is held for one line                       7
                                            cycle earlier
``lookup_pipeline.count_at_record_read``    count lowered at the queue read                 probe read of an entry that does not hold its     12
                                                                                            line
``lookup_pipeline.outstanding_core_reset``  core reset clears the outstanding bits          fill for an id that is not outstanding            10
``lookup_pipeline.captured_fill_reset``     core reset empties the fill buffer              an outstanding bit has its request in flight      8
``pin_protocol.register_reset_clears``      register-port reset alone clears the            fill for an id that is not outstanding            7
                                            outstanding bits
``pin_protocol.both_resets_busy``           both resets asserted while L2 holds a request   fill for an id that is not outstanding            9
``pin_protocol.loaded_request_reuse``       allocation ignores the id on ``l2_req``         request taken for an entry that did not send it   8
``pin_protocol.captured_fill_reuse``        allocation ignores the id in the fill buffer    fill for an entry that does not wait for one      10
==========================================  ==============================================  ================================================  =====

The three forwarding variants fail on the same short case: a miss allocates a
way, the next group (or the group after one idle cycle) reads the row before
that write, misses into the other way, and its row write erases the first tag.
``count_at_record_read`` fails when two groups share a line, the second record
is read from the queue while the first is still on its way to cycle 11, and
the entry is freed before the first data read.

Cases for the testbench
-----------------------

The cases use two families of 4-probe samples, each a single group and a
single beat. Every field not named is 0.

- ``S(k)``: ``base_block`` = 0x10000 + 0x200 k, ``pitch_blocks`` = 1,
  ``width_m1`` = ``height_m1`` = 15, ``center_u`` = ``center_v`` = 0x180
  (1.5 texels), ``count_m1`` = 3. All four probes read texels (1, 1) to
  (2, 2), which lie in the line at address 16 ``base_block``. These lines
  differ only in the tag, so all ``S(k)`` fall in set 0 of tag bank 0.
- ``U(j)`` for j from 0 to 63: ``base_block`` = 0x20000 + (j mod 8),
  ``center_u`` = 0x180 + 0x400 (j div 8 mod 4), ``center_v`` = 0x180 + 0x400
  (j div 32), other fields as ``S``. The 64 lines fall in 64 different sets.

Unless a case says otherwise, L2 takes every request at once and answers after
20 cycles, ``tex_ready`` is high, and every beat is compared with the
reference model. The L2 model also fails the run when an id is sent again
before its fill has been accepted.

1. Back-to-back misses in one set. After reset, ``S(0)`` to ``S(3)`` are
   offered with ``req_valid`` held high, so that they are accepted on
   consecutive ready cycles. The case is repeated with one and with two idle
   cycles between the requests, and with L2 answering in reverse order.
   (Variants ``no_forwarding``, ``no_partner_forwarding``, ``no_port_stall``.)
2. A lookup waiting on a full set. After reset, ``S(0)``, ``S(1)`` and
   ``S(2)`` are sent with L2 holding their fills, then ``S(3)`` and ``S(4)``
   back to back, so that ``S(4)`` waits with all four ways pinned. L2 then
   returns the fill of ``S(0)``, and the others 40 cycles later. Whether the
   way freed by ``S(0)`` shares a tag row with the way of ``S(3)`` depends on
   the pseudo-LRU order, so the case is repeated after warming the set with
   each of the four rotations of ``S(5)`` to ``S(8)``. The texels of ``S(3)``
   are the ones at risk. (Variant ``held_row_stale``.)
3. One line in consecutive groups. After reset, ``S(0)`` is sent twice back to
   back. ``l2_req`` must carry its line once, and both samples return the same
   texels. (Variant ``stale_pin_compare``.)
4. A pin held until its data is read. ``tex_ready`` is low from the start of
   the case for 80 cycles. ``S(0)`` is sent twice back to back, with its fill
   after 20 cycles, then ``S(1)`` to ``S(4)``, which L2 answers after 2
   cycles. ``S(4)`` must wait until the second ``S(0)`` beat has been read.
   The beats of both ``S(0)`` samples are checked when ``tex_ready`` rises.
   (Variant ``count_at_record_read``.)
5. A core reset with fills outstanding. ``U(0)`` to ``U(7)`` are sent and L2
   takes all eight requests but holds the fills. ``rst_n`` is low for 4
   cycles. In the first cycle after the sweep ``U(8)`` to ``U(15)`` are
   offered. L2 returns the eight old fills 5 cycles after the sweep, before
   the new ones. A second run sends ``U(0)`` to ``U(63)`` before the reset
   (every entry outstanding with 64 entries), so that the walk must wait after
   the reset until old fills return. (Variant ``outstanding_core_reset``.)
6. A fill accepted just before a core reset. ``U(0)`` is sent, and L2 raises
   ``l2_fill_valid`` for it 0, 1, 2 or 3 cycles after ``rst_n`` falls, one
   run each, so that one run takes the fill on the last edge before
   ``l2_fill_ready`` falls. After the sweep ``U(0)`` to ``U(63)`` are sent.
   All must complete, and ``STATUS`` must show no outstanding request at the
   end. (Variant ``captured_fill_reset``.)
7. A request on ``l2_req`` through a core reset. ``l2_req_ready`` is held low,
   ``U(0)`` is sent until its request stands on ``l2_req``, and ``rst_n`` is
   pulsed. ``l2_req_ready`` stays low for 20 cycles after the sweep while
   ``U(1)`` to ``U(63)`` are offered, then rises. The old request must be
   taken unchanged, no request with its id may follow before its fill, and L2
   returns that fill last. (Variant ``loaded_request_reuse``.)
8. A register-port reset, then a core reset. With ``U(0)`` to ``U(7)``
   outstanding, ``reg_rst_n`` is low for 3 ``reg_clk`` cycles, and 10
   ``clk`` cycles after it rises ``rst_n`` is pulsed. L2 returns the old fills
   50 cycles after the sweep, after new requests for ``U(8)`` to ``U(63)``. A
   register read of ``STATUS`` starts in the first ``reg_clk`` cycle after
   ``reg_rst_n`` rises. (Variant ``register_reset_clears``.)
9. Both resets together. After all fills have returned, ``rst_n`` and
   ``reg_rst_n`` are asserted together for 4 cycles in the middle of a run of
   ``U(j)`` samples, and the L2 model empties its list of requests. Traffic
   resumes in the first cycle after the sweep. (Variant ``both_resets_busy``.)
10. An old fill returning at the end of the sweep. ``U(0)`` is outstanding when
    ``rst_n`` is pulsed. L2 returns its fill in the first cycle with
    ``l2_fill_ready`` high after the sweep, the same cycle in which ``U(0)``
    to ``U(63)`` start to be offered. (Variant ``captured_fill_reuse``.)
