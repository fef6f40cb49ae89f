Protocol models
===============

The snoop filter answers an invalidate as not forwarded only when it can prove that the L1 does not hold the line.
That proof depends on the order in which snoops, fills, snoop cache writes and forwards meet, so it is checked in two
Murphi models before the RTL is written. You run both with::

    model/check.sh

The script generates each verifier with rumur (2 threads), compiles it with ``cc -O2 -mcx16 -pthread``, runs it with a
limit of 300 s and prints one line per run. Builds and logs go to ``build/model/``. A run that finds an error where none is
expected, fails to build or reaches the time limit counts as a failure, and the script then exits with 1. The limit can be
lowered with ``MODEL_TIMEOUT`` (seconds), which is how a failing run was shown: with ``MODEL_TIMEOUT=5`` the long runs
report ``FAIL: no result within 5 s`` and the script exits with 1.

Each model has constants that select the original timing, in which an invalidate is inserted into the snoop cache
when it is queued and S4 is not compared with the fill at the pins. The script sets them in a copy of the model, and
the runs that use them must fail with a named error. Such runs print ``failed as expected`` together with the error, and
any other outcome is a failure.

Message model
-------------

``model/sf_messages.m`` models the messages between the fabric, one or two slice ports, the agent with its forward queue and
tag port, and the L1. There is no clock. Each step is one message or one agent action, in any order that the rules allow.

+-----------------+-------------------------------------------------------------------------------------------------+
| Agent           | Behaviour in the model                                                                          |
+=================+=================================================================================================+
| Fabric          | Sends an invalidate or a read snoop on a port while it holds a credit.                          |
+-----------------+-------------------------------------------------------------------------------------------------+
| Slice port      | Decides its oldest snoop. An invalidate is filtered when no must-pass mark is set and either    |
|                 | the stream filter is on and neither stream set holds the line, or the port's snoop cache holds  |
|                 | it. A passed snoop is queued. A filtered one returns its credit at once.                        |
+-----------------+-------------------------------------------------------------------------------------------------+
| Forward channel | Moves the head of any port's queue to the agent and returns its credit. An invalidate is        |
|                 | inserted into that port's snoop cache at this point.                                            |
+-----------------+-------------------------------------------------------------------------------------------------+
| Fill            | Presented into an empty L1 way for a line that the L1 does not hold (rule 1). It removes the    |
|                 | line from every snoop cache, adds it to the active stream set, sets the wrap tracker slot and   |
|                 | marks every undecided snoop of the line as must pass. The L1 installs the line later.           |
+-----------------+-------------------------------------------------------------------------------------------------+
| Agent           | Applies accepted forwards in order at the tag port (rule 3). A forward of a line whose fill was |
|                 | presented before its acceptance acts on that fill once it is installed. It acts on a filtered   |
|                 | response only after every forward accepted before the response arrived is applied (rule 4). It  |
|                 | can evict a readable line at any time.                                                          |
+-----------------+-------------------------------------------------------------------------------------------------+

The slice's fill effects are atomic in this model. The pipeline model checks that the real timing gives the same result.
A snoop cache entry may be lost at any time, which stands for victim replacement, dropped inserts and the init walk.

Checks:

* A filtered invalidate is safe. When the agent acts on the response, no L1 way holds the line readable with data from a fill
  presented before the decision. No such fill may become readable later unless a forward has killed it.
* Credits are conserved on every port, and no credit is returned while the fabric holds all of them.
* Every credit can return (a liveness property, so no state can deadlock).
* After the first wrap, the two stream sets together hold every line that the L1 holds or is filling.
* Unexpected messages are errors: a snoop into a full input stage, a passed snoop into a full queue, a credit beyond the
  limit, a forward with an unknown opcode, and a stale mark on an empty way.

Size: one set of two L1 ways, two lines, and a snoop cache and a stream set that can each hold both lines. The one-port
run has 2 credits, and both invalidates and read snoops. The two-port run has 1 credit per port and invalidates only. The
agent accepts one forward at a time, and each port holds at most as many unacted responses as it has credits.

Left out: the range filter, because it rests on software keeping those lines out of the L1 and has no order to check; cycle
timing; configuration packets, BIST and reset; snoop cache capacity beyond two lines; the order of responses, which
is kept by construction because each port decides in order.

The CTRL defeature bits (stream_off and cache_off) are not in this model either. A bit only makes a port pass an
invalidate that a proof would have filtered, which cannot make a response unsafe, and the stream sets and snoop caches
change in the same way whatever the bits are. The pipeline model checks the bits cycle by cycle.

Pipeline model
--------------

``model/sf_pipeline.m`` models one port cycle by cycle. One rule is one clock edge, and the rule's parameters are the inputs
in that cycle: a snoop, a fill (line and way), ``fwd_ready``, an L1 eviction and the CTRL defeature bits ``stream_off`` and
``cache_off``. The model contains:

* snoop stages S1 to S4 with the fill window compares S1 against F1 to F4, S2, S3 and S4 against F1, and S4 against the
  fill at the pins;
* fill stages F1 to F4;
* a snoop cache of one set and two ways, with its snoop-copy read at the edge ending s+1 and fill-copy read at the edge ending
  f+2, a read and a write of one row at the same edge returning the old row;
* the insert stage and one-entry buffer, the way choice by lookup and victim pointer, the three-cycle insert history,
  and the drop rules;
* the removal at the edge ending f+4, which wins the write port;
* a forward queue of 2 entries, an output register and acceptance on ``fwd_ready``;
* the stream unit with one register in each of two sets, affinity by leading matching bits, the swap and ``stream_on``.
  The update at the edge ending f+3 writes the line held in the fill address register, which is loaded from F1 whenever
  F1 holds a fill;
* a wrap tracker of two slots, one for each L1 way, and a slot count. The slot bit and the full count are read in cycle
  f+2 and written at the edge ending f+3, and the count wraps past full as the counter does;
* STATUS.fill_overrun, set at the edge that ends a cycle in which F1 and F2 both hold a fill, after which every snoop
  passes;
* an L1 of two ways, which installs a fill two cycles after it was presented (rule 2) and kills a line when a forward is
  accepted (rules 3 and 4);
* the defeature bits, with ``stream_off`` taken into S3 together with ``stream_on`` in cycle s+2, and ``cache_off`` gating
  the lookup hit at the decision in cycle s+4. The lookup that travels in the queue is not gated, so the insert of an
  invalidate passed only because of ``cache_off`` is dropped. The stream unit, the wrap tracker and the snoop cache run
  the same whatever the bits are.

Fills are at most every second cycle, except in the runs of the next section. The fabric sends a snoop only while fewer
than 2 snoops are in S1 to S4, the queue and the output register together. The model starts from any L1 contents with
every table empty and the stream filter off.

Either defeature bit can change in any cycle, as software may write CTRL at any time, so the bits are inputs and the
model holds no register for them. A bit is offered at 1 only in a cycle that reads it: ``stream_off`` while S2 holds a
snoop and ``stream_on`` is 1, and ``cache_off`` while S4 holds a snoop whose lookup hit (and, in the variants below,
in the cycle in which the unit would stop). In any other cycle its value
changes nothing, and offering it there only repeats transitions. With the bits free in every cycle instead, both runs
reach the same number of states (1,230,684 and 531,883) in about 1.4 times the time. In a run without a proof source,
that source's bit is held at 0. Because the checks hold for every sequence of bit values, they also show that
clearing a bit is safe from the next cycle on.

Checks:

* A filtered invalidate never concerns a line that the L1 holds, or will hold from a fill presented in or before the
  cycle of the decision (S4). The check is made after every forward accepted up to that cycle has been applied.
* A line in the snoop cache is never held by the L1, except while a fill of that line is in F1 to F4.
* While the stream filter is on and STATUS.fill_overrun is 0, every L1 line whose fill has left F3 matches a valid
  register of one of the sets.
* A passed snoop never meets a full queue.

Each proof source is checked in a run of its own, with two lines: the snoop cache with the stream unit off, and the stream
unit with the snoop cache off. Both together, or three lines, did not finish within the limit (more than 7 million states). The
split is sound for safety because a snoop filtered by one source has no effect on the other source's state, and the
fabric could equally have left that snoop out. The same holds for a snoop that a defeature bit passes, because a passed
invalidate of a line that the L1 does not hold changes no proof state that the other source reads.

Two variants stop a unit while its bit is 1, and both must fail. With ``REMOVE_WHILE_CACHE_OFF`` false, the snoop cache
skips a removal whose write cycle (f+4) has ``cache_off`` at 1. With ``UPDATE_WHILE_STREAM_OFF`` false, the stream
registers skip the update of a fill whose F3 cycle has ``stream_off`` at 1, while the wrap tracker still counts it. The
first is run with the cache check off, so that it fails on the filtered invalidate itself (case 6), and the second
fails the stream check (case 7).

Left out: the range filter; the other three ports and their own snoop caches, which a fill also clears; the init walk and BIST;
configuration and reset; CTRL writes and the cycle in which a written bit takes effect; read snoops; the skid register and
the credit return counter (the model holds a credit until acceptance, so fewer snoops are in flight than the design
allows); the Hamming affinity mode and thresholds other than an exact match; more than one register per set; and L1
installs later than two cycles after the fill. With the check
formulated as above, none of the three checks depends on when the L1 installs a line, because a line still being filled
already counts as held.

The model cannot tell in which cycle the decision reads a defeature bit. A bit only withholds a proof and is free in every
cycle, so a decision that reads ``cache_off`` in S3, or ``stream_off`` in S1 or S3, has exactly the behaviours of the
right one. The read cycles are part of the register timing, which the testbench checks against the Orpine-SF
specification, section Configuration.

Fills in consecutive cycles
---------------------------

The agent must leave at least one cycle between fills, and the slice must stay safe when it does not. Two fills in
consecutive cycles (f and f+1) meet in F1 and F2. The stream unit keeps one fill address register, so the update of the
first fill at the edge ending f+3 writes the second fill's line into the register that the first fill's affinity chose,
and the first line is lost. The wrap tracker reads a slot bit and the full count in F2 and writes them in F3, so the
second fill does not see the first one's write. Two fills into one slot are counted twice, and when the count is full
the wrap completes at the edges ending f+3 and f+4. The second swap leaves only the second line in the history set and
empties the active set. Either way an L1 line is left in no stream register. The snoop caches lose nothing, because
each fill's removal has its own write cycle (f+4 and f+5).

The slice therefore sets STATUS.fill_overrun at the edge ending f+2, and from cycle f+3 every port passes every snoop
until the next reset. The constants below select this behaviour. The two that follow the RTL structure default to the
RTL, and with fills at least two cycles apart they give exactly the results of an update and a tracker access in F3
alone. The earlier pipeline runs reach the same state counts as before these constants were added.

+------------------------+---------+--------------------------------------------------------------------------------+
| Constant               | Default | Effect                                                                         |
+========================+=========+================================================================================+
| ``CONSECUTIVE_FILLS``  | false   | The agent may present a fill in the cycle after another.                       |
+------------------------+---------+--------------------------------------------------------------------------------+
| ``OVERRUN_SAME_WAY``   | false   | The second fill of such a pair may go into the way that the first is filling,  |
|                        |         | which then never installs the first line.                                      |
+------------------------+---------+--------------------------------------------------------------------------------+
| ``OVERRUN_FLAG``       | true    | STATUS.fill_overrun is set and passes every snoop from the next cycle.         |
+------------------------+---------+--------------------------------------------------------------------------------+
| ``OVERRUN_DELAY``      | 0       | The flag is set this many cycles later than in the RTL.                        |
+------------------------+---------+--------------------------------------------------------------------------------+
| ``ONE_FILL_ADDRESS``   | true    | The stream update uses the fill address register. With false, each fill's own  |
|                        |         | line.                                                                          |
+------------------------+---------+--------------------------------------------------------------------------------+
| ``TRACKER_READ_IN_F2`` | true    | The tracker is read in F2 and written in F3. With false, both in F3.           |
+------------------------+---------+--------------------------------------------------------------------------------+
| ``CHECK_STREAM``       | true    | The stream register check is made.                                             |
+------------------------+---------+--------------------------------------------------------------------------------+

The cycles of a pair are:

+--------------------------------------------------------------------+------------------------------------------+
| Event                                                              | Cycle                                    |
+====================================================================+==========================================+
| Fills at the pins                                                  | f and f+1                                |
+--------------------------------------------------------------------+------------------------------------------+
| Fill address register loaded                                       | edges ending f+1 and f+2                 |
+--------------------------------------------------------------------+------------------------------------------+
| Tracker read                                                       | f+2 and f+3                              |
+--------------------------------------------------------------------+------------------------------------------+
| STATUS.fill_overrun set                                            | edge ending f+2                          |
+--------------------------------------------------------------------+------------------------------------------+
| Stream update, tracker write and any swap                          | edges ending f+3 and f+4                 |
+--------------------------------------------------------------------+------------------------------------------+
| Snoop cache removals                                               | edges ending f+4 and f+5                 |
+--------------------------------------------------------------------+------------------------------------------+
| First decision (S4) with the flag at 1                             | f+3, snoop at the pins in f-1            |
+--------------------------------------------------------------------+------------------------------------------+
| First decision that can read stream state written by the pair      | f+6, snoop in f+2 (S2 compare in f+4)    |
+--------------------------------------------------------------------+------------------------------------------+
| First unsafe decision without the flag, double count (case 9)      | f+7, snoop in f+3                        |
+--------------------------------------------------------------------+------------------------------------------+
| First unsafe decision without the flag, lost line (case 8)         | f+8, snoop in f+4                        |
+--------------------------------------------------------------------+------------------------------------------+

The flag acts three cycles before any decision can read what the pair wrote. The run with ``OVERRUN_DELAY`` at 1
passes for that reason, so the model does not show that the flag's edge is critical. The edge is still part of the
register behaviour, which the testbench checks cycle by cycle. No later edge was run.

Five runs cover the pair. The stream unit passes with the flag (``pipeline_overrun_flag_stream``), with the pair
allowed into one way. The snoop cache passes with consecutive fills and without the flag
(``pipeline_consecutive_fills_snoop_cache``), which shows that both removals land and that the dropped inserts are
safe. Without the flag the stream unit fails with the filtered invalidate, once through the fill address register
(``pipeline_overrun_lost_line``, case 8) and once through the tracker (``pipeline_overrun_double_count``, case 9). The
second run sets ``ONE_FILL_ADDRESS`` to false so that only the tracker can lose a line. Its trace refills one line
into one way twice, for which the fill address register gives the same result. Both failing runs turn the stream
check off, so that they fail at the ports rather than on the register contents.

Left out, in addition to the pipeline model's own list:

* The affinity scores. The RTL scores a fill in F2 against the registers of that cycle and applies the choice in F3.
  The model chooses in F3. With one register per set there is no choice to make, because a valid register is always
  widened and an empty one is taken.
* Reset. The model starts from reset once and never resets again, so it does not show the flag being cleared.
* The stream unit and the tracker after the flag is set. The model holds them at their reset state, because no
  decision reads them until the next reset. This only removes states, and the RTL keeps updating them.
* The pair into one way in the snoop cache run. With ``OVERRUN_SAME_WAY`` set, that run took 4,085,378 states and
  298 s, beside another run, which is too close to the limit.
* A third fill in consecutive cycles. With two L1 ways and rule 1, a third fill can follow a pair only by replacing a
  line that is being filled, which the model allows only for the second fill of a pair.
* A tracker of more than two slots. The one-bit count wraps past full as the design's 10-bit count does.

Decisions taken to write the models
-----------------------------------

The specification needs each of these, and the RTL must follow them. Where it does not, the model must be changed and run
again.

#. A fill's data includes every write whose invalidate the slice decided before the fill was presented. A fill presented
   in the decision cycle (s+4) or earlier may be older than the invalidate. The must-pass window s-3 <= f <= s+4 relies on this,
   and the Orpine-SF interface states it as ordering rule 5.
#. An invalidate answered as not forwarded is safe if the line is absent when the agent acts on the response, or is
   present only from a fill presented after the decision. Checking "absent" alone would reject correct behaviour.
#. Rule 4 covers forwards accepted in a cycle before the one in which the response is at the pins. A forward accepted in
   that same cycle need not be applied first.
#. Rule 3 covers fills presented in a cycle before the forward's acceptance. A fill at the pins in the acceptance cycle
   is not covered, and it need not be, because its data is newer (decision 1).
#. A removal uses the write port only when the fill-copy read found the line in at least one way. A removal with no match
   does not delay an insert.
#. When the insert stage and the buffer both hold an insert and the write port is free, the insert stage writes and the
   buffered insert is dropped.
#. The three-cycle insert history holds every accepted invalidate of the port, including those whose insert was dropped
   because their lookup hit.
#. The stream proof is ``stream_on`` and no match, with both taken from the register state in cycle s+2.
#. The removal's way match comes from the fill-copy row read at the edge ending f+2. An insert written after that read is
   not seen by the match, and the fill window drops every insert of the same line pending in F1 to F4.
#. While a defeature bit is 1, only the decision ignores its proof. The stream registers take every fill and the snoop
   caches remove every refilled line, because a line refilled while the bit is 1 would otherwise be proven absent as
   soon as the bit is cleared (cases 6 and 7). The read cycle of a bit does not matter for safety.
#. Fills in consecutive cycles are a fault of the agent, which the slice survives but does not repair. The stream
   registers and the wrap tracker may then have lost a line, and only a reset rebuilds them, so STATUS.fill_overrun
   holds until reset and passes every snoop (cases 8 and 9).
#. An agent that breaks the fill spacing may also put the second fill into the way of the first. Rule 1 holds for
   every other fill. This is the only way in which one slot gets two fills in consecutive cycles.
#. The stream check is made only while the flag is 0, because after an overrun the stream registers are known to be
   incomplete and only the pass-all keeps the responses safe.

Results
-------

The figures below are from one run of ``model/check.sh``, the script that ``make model`` runs, on 2026-12-21 with 2
threads per verifier and no other verifier on the machine. The time is the verifier's own, without generating and
compiling it. Two threads search in parallel, so the state count at which a failing run stops, and the counterexample
that it finds first, can change from run to run.

+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| Run                                      | Result                            | States      | Time    | States/s  |
+==========================================+===================================+=============+=========+===========+
| messages_one_port                        | pass                              | 2,299,912   | 33 s    | 70,000    |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| messages_two_ports                       | pass                              | 3,463,474   | 72 s    | 48,000    |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| messages_insert_when_queued              | fails as expected (case 1)        | 501         | < 1 s   |           |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| messages_without_rule_3                  | fails as expected (case 4)        | 11,586      | < 1 s   |           |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| messages_without_rule_4                  | fails as expected (case 5)        | 1,141       | < 1 s   |           |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| pipeline_snoop_cache                     | pass                              | 1,230,684   | 74 s    | 17,000    |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| pipeline_stream                          | pass                              | 531,883     | 47 s    | 11,000    |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| pipeline_original_snoop_cache            | fails as expected (case 1 or 3)   | 55,341      | 3 s     | 18,000    |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| pipeline_original_stream                 | fails as expected (case 2)        | 113,933     | 6 s     | 19,000    |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| pipeline_no_pin_compare_snoop_cache      | fails as expected (case 3)        | 69,571      | 2 s     | 35,000    |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| pipeline_insert_when_queued              | fails as expected (case 1)        | 53,720      | 2 s     | 27,000    |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| pipeline_insert_when_queued_cache_check  | fails as expected (case 1)        | 7,072       | < 1 s   |           |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| pipeline_no_removal_while_cache_off      | fails as expected (case 6)        | 208,237     | 10 s    | 21,000    |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| pipeline_no_update_while_stream_off      | fails as expected (case 7)        | 16,316      | < 1 s   |           |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| pipeline_overrun_flag_stream             | pass                              | 807,822     | 77 s    | 10,000    |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| pipeline_consecutive_fills_snoop_cache   | pass                              | 1,985,454   | 131 s   | 15,000    |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| pipeline_overrun_flag_one_cycle_late     | pass                              | 1,039,642   | 106 s   | 10,000    |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| pipeline_overrun_lost_line               | fails as expected (case 8)        | 469,790     | 23 s    | 20,000    |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+
| pipeline_overrun_double_count            | fails as expected (case 9)        | 854,421     | 46 s    | 19,000    |
+------------------------------------------+-----------------------------------+-------------+---------+-----------+

The whole script took 13 minutes in that run. Fills in consecutive cycles cost the snoop cache run 61% more states
(1,985,454 against 1,230,684) and the stream run with the flag 52% more (807,822 against 531,883). The defeature bits
cost the passing pipeline runs 14% more states in the snoop cache run and 3% in the stream run, and about 1.7 times the
time, mostly for the extra rule instances. The final timing passes every check, the original timing fails in both
models, and the pipeline model fails when either unit stops while its defeature bit is 1 and when fills come in
consecutive cycles without the overrun flag.

Counterexamples and testbench cases
-----------------------------------

Cycle s is the cycle in which the snoop is at the pins, f that of the fill and a that of the forward's acceptance. In
every case the filter is enabled and the ranges are off. The Orpine-SF test plan names the testbench run that covers
each case, and its expected outcome is the final timing's.

Case 1: second invalidate behind an unsent first (insert when queued)
  Line X is in the L1, the stream filter is off, and ``fwd_ready`` is low.

  * Cycle 0: invalidate X on port 0. At cycle 5 it is answered as forwarded and it waits in the forward output.
  * Cycle 5: a second invalidate X on port 0.
  * Cycle 10: its response. With the original timing the first invalidate was inserted at the edge ending cycle 5, the
    second one's lookup hit, and it is answered as not forwarded while X is still valid in the L1.
  * Expected: forwarded = 1 for both. Neither is in the snoop cache until it is accepted. After ``fwd_ready`` rises, both
    leave in order on ``fwd_*``.

Case 2: fill at the pins while the snoop is in S4 (stream proof)
  The stream filter is on and no register of either set matches X (for example, just after a swap in which X was not
  filled). X is not in the L1.

  * Cycle s: invalidate X.
  * Cycle s+2: the stream compare finds no match.
  * Cycle s+4: fill of X at the pins. The original timing compares S4 only with F1, so it does not see this fill.
  * Expected: forwarded = 1 at s+5. With the original timing, the response is not forwarded, and the L1 then fills X with
    data that misses the invalidate.

Case 3: fill at the pins while the snoop is in S4 (snoop cache proof)
  The stream filter is off. An invalidate of X was forwarded and accepted while X was not in the L1, so X is in the
  port's snoop cache.

  * Cycle s: invalidate X. Its lookup at the edge ending s+1 hits.
  * Cycle s+4: fill of X at the pins.
  * Expected: forwarded = 1 at s+5. Repeat with the fill at every offset f - s from -6 to +6. Forwarded = 1 is expected
    from -6 to +4: at -6 to -4 the removal comes before the lookup, and at -3 to +4 the snoop must pass. At +5 and +6,
    forwarded = 0 is expected.

Case 4: forward accepted while its line's fill is pending (rule 3)
  The stream filter is off, and X is neither in the L1 nor in the snoop cache.

  * Cycle f: fill of X into some way.
  * Cycle f+1: invalidate X. It must pass, and it is accepted at a. The testbench's L1 model installs X after a.
  * After the insert at a+1, a second invalidate X hits in the snoop cache and is filtered.
  * Expected: the second response is not forwarded. The testbench's L1 model must apply the first forward to X when X is
    installed, so X is never valid there. If it does not, X becomes valid with data older than the second invalidate,
    which is the fault that rule 3 prevents.

Case 5: accepted forward applied before a filtered response (rule 4, insert timing)
  The stream filter is off, X is in the L1, and ``fwd_ready`` is high.

  * Cycle 0: invalidate X. It is accepted at cycle a and inserted at the edge ending a+1.
  * Cycle a: a second invalidate X. Its lookup at the edge ending a+1 reads the old row. Expected: forwarded = 1.
  * Cycle a+1: a third invalidate X. Its lookup sees the insert. Expected: forwarded = 0 at a+6.
  * The testbench's agent must apply the forward accepted at a before it checks the third response. Without rule 4 the
    response is acted on while X is still valid.

Cases 6 and 7 come from the variants that stop a unit while its defeature bit is 1. A testbench case catches such a
slice only if the bit is 1 in the cycle named, when the unit writes, and 0 again when the invalidate is decided.

Case 6: line refilled while cache_off is 1 (removal kept)
  The stream filter is off. An invalidate of X was forwarded and accepted while X was not in the L1, so X is in the
  port's snoop cache.

  * Cycle f: fill of X. cache_off is 1 in cycle f+4, when the removal is written, and 0 from f+5 on.
  * Cycle s >= f+4: invalidate X, outside the must-pass window.
  * Expected: forwarded = 1, because the removal at the edge ending f+4 took X out of the cache. A slice that skips the
    removal while cache_off is 1 answers forwarded = 0 while the L1 holds X.

Case 7: wrap completed while stream_off is 1 (stream update kept)
  Before the first wrap, Y is filled into one L1 way and then X into the other, so the fill of X completes the wrap. X is
  not in the snoop cache.

  * Cycle f: fill of X. stream_off is 1 in cycle f+3, when the update and the swap are written, and 0 later.
  * Cycle s >= f+4: invalidate X, outside the must-pass window.
  * Expected: forwarded = 1, because X joined the kept set before the swap. A slice whose stream registers skip the
    update while stream_off is 1 keeps only Y's register, proves X absent and answers forwarded = 0 while the L1 holds X.

Cases 8 and 9 come from the runs without the overrun flag. In both, f is the cycle of the first of two fills in
consecutive cycles. With the flag, STATUS.fill_overrun is 1 from cycle f+3 and every snoop at the pins in cycle f-1 or
later is forwarded until the next reset, while a snoop at the pins in cycle f-2 or earlier is decided normally.

Case 8: fills in consecutive cycles, first line lost (fill address register)
  The stream filter is on, X matches no register of either set, and neither X nor Y is in the L1. In the model's trace
  the fill of X is also the one that completes the first wrap.

  * Cycle f: fill of X. Cycle f+1: fill of Y into another slot.
  * Cycle s >= f+4: invalidate X, outside its must-pass window.
  * Expected: forwarded = 1. Without the flag, the update of X at the edge ending f+3 writes Y, X is in no register,
    and the invalidate is filtered at s+4 while the L1 holds X.

Case 9: two fills into one slot (wrap tracker)
  Every slot but one has been refilled since the last swap or reset, so the tracker count is full. Z is in the L1 from
  one of those fills.

  * Cycles f and f+1: fills into the remaining slot (one set and way), for example of one line twice.
  * Cycle s >= f+3: invalidate Z.
  * Expected: forwarded = 1. Without the flag, both fills read the slot as new and the count as full, and the wrap
    completes at the edges ending f+3 and f+4. After the second swap the history set holds only the second fill's
    line, and the invalidate is filtered at s+4 while the L1 holds Z.
