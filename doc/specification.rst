Orpine-SF snoop filter slice
============================

Orpine-SF is the snoop filter slice of one core in a 64-core processor. It sits
between the core's coherence agent and the L1 data cache, whose single tag port
is shared by loads, stores and snoops. The slice answers every snoop from the
fabric and forwards to the tag port only those that it cannot prove useless. It
takes four snoops a cycle, one from each fabric snoop channel, and forwards at
most one a cycle. The block is built flat as one level, ``orpine_sf``, on ASAP7
at 1.0 GHz, with about 29,900 logic cells (29,865 in synthesis run synth-2)
and eight ``fakeregfile_128x64`` macros.

The filter scheme follows Design and Implementation of the Blue Gene/P Snoop
Filter (HPCA 2008), sections Multi-component port filters, Stream registers,
Stream registers: cache wrapping, and Snoop cache. The ports, registers and
every rule that the agent must keep are given in the Orpine-SF interface, which
you need beside this one.

Data flow
---------

Each fabric snoop channel feeds its own port filter, and the four filters work
independently. A snoop is registered at the north edge, looked up in three
filters at once and decided four cycles after it was sampled. Its response
leaves one cycle later. A passed snoop joins its port's forward queue, and a
round-robin merge sends one queue head a cycle to the agent on ``fwd_*``.

Fills come from the agent on one channel, at most one every second cycle. A
fill updates the stream registers, marks its L1 slot in the wrap tracker and
removes its line from all four snoop caches. Every snoop in flight is compared
with every fill whose effects it cannot yet see, and such a snoop is passed.
From release 1.4, two fills in consecutive cycles set STATUS.fill_overrun,
after which every snoop passes until the next reset (see Fill overrun).

Slice packets on channel 0 read and write the configuration registers and start
the memory built-in self-test (BIST). Their answers leave on ``cfg_*``.

Throughout, cycle s is the cycle in which a snoop is valid at the pins, sampled
at the edge ending s, and cycle f is the same for a fill.

Filter rules
------------

A port filters a snoop, that is, answers it as not forwarded and drops it, when
all of the following hold in its decision stage S4:

* it is a snoop with opcode 0 (invalidate), CTRL.filter_en is 1, and, from
  release 1.4, STATUS.fill_overrun is 0, both as they stand in cycle s+4,
* no must-pass condition holds (see below),
* at least one of the three filters proves the line absent from the L1.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Filter
     - Proves the line absent when
   * - Range
     - some range r has range_en[r] set and base_r <= addr <= limit_r, compared
       as 38-bit unsigned line addresses, both ends included. Software sets the
       ranges over memory that is not shared.
   * - Stream
     - stream_on is 1, CTRL.stream_off is 0, and no valid register of either
       stream set matches the address, where register r matches when
       ``((addr ^ base_r) & mask_r)`` is zero. stream_on, stream_off and the
       registers are all taken as they stand in cycle s+2.
   * - Snoop cache
     - CTRL.cache_off is 0 in cycle s+4, and the port's own snoop copy, read
       at the edge ending s+1, holds a valid way at index addr[6:0] whose tag
       equals addr[37:7]. The hit and the valid bits that the lookup records
       for its insert are forced to 0 if the cache was in its init walk or in
       BIST during cycle s+1.

Opcodes 1 to 7 are never filtered. Every snoop that is not filtered is passed,
answered with ``rspP_forwarded`` = 1 and queued, whatever its opcode.

Switching off one proof
~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1, CTRL has two defeature bits, so that software can stop one
proof and keep the others if that proof is ever found wrong. CTRL.filter_en
still stops all of them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Bit
     - Field
     - At 1
     - Read by a snoop sampled in cycle s
   * - 2
     - stream_off
     - the stream registers prove no line absent
     - in cycle s+2, together with stream_on
   * - 3
     - cache_off
     - the snoop caches prove no line absent
     - in cycle s+4, together with filter_en

Both bits reset to 0 and read back, so software that writes 0 to the unused
CTRL bits keeps the behaviour of release 1.0. The bits act on the decision
only. While either is 1, the stream registers still take every fill, the wrap
tracker still counts and swaps the sets, and the snoop caches still insert,
remove, run their init walk and take part in BIST. The sets therefore still
hold a superset of the L1, and a cache entry still means an invalidated line,
so clearing a bit is safe in the very next cycle. An invalidate that passes
only because cache_off is 1 still carries its lookup_hit into the queue, so
its insert is dropped as before and a line never occupies a second way for
that reason.

stream_off is taken in S2 because the stream proof is folded into one
registered absent bit at the end of S3, together with the range proof. Taking
it there adds one gate ahead of the four S3 registers that hold stream_on. The
cache proof is gated in S4, on the registered hit, ahead of the decision.

Stream registers
----------------

The stream unit holds two sets of ``STREAM_REGS`` registers, each a valid bit,
a 38-bit base and a 38-bit mask. ``STREAM_REGS`` is a parameter of
``sf_stream`` and of the top. It may be 6 to 10, and the slice is built with 10
(see Units and size). One set is
active, selected by the index A, and the other holds history. Together the two
sets hold a superset of the lines in the L1, because a register is only ever
widened, and a set is cleared only when every line it could describe has left
the L1.

Affinity
~~~~~~~~

For a fill with line address addr, each valid register r of the active set gets
two scores from ``d_r = (addr ^ base_r) & mask_r``, using the register state of
cycle f+2:

* the leading score L_r, the number of consecutive zero bits of d_r counted from
  bit 37 downwards (0 to 38),
* the Hamming distance H_r, the number of one bits in d_r.

CTRL.affinity_hamming selects the rule. With 0, the best register has the
largest L_r. With 1, it has the smallest H_r. A tie goes to the lowest index.
The best register is worse than the threshold when L_best < CTRL.threshold
(mode 0) or H_best > CTRL.threshold (mode 1). The threshold resets to 32.

Update
~~~~~~

The fill then changes exactly one register of the active set:

1. If no register of the active set is valid, register 0 takes the fill
   (valid, base = addr, mask = all ones).
2. Else, if the best register is worse than the threshold and some register
   of the active set is invalid, the lowest-index invalid one takes the fill
   in the same way.
3. Else the best register joins the fill. Its mask loses the bits in which the
   fill differs from its base (``mask &= ~(addr ^ base)``), and its base stays.

The update is written at the edge ending f+3. A fill may arrive two cycles after
the previous one, and it computes its scores from the state of its own cycle
f+2, which already holds that update. This two-cycle loop is the one that extra
pipeline stages cannot shorten, and it sets the stream unit's timing.

Wrap tracker and swap
~~~~~~~~~~~~~~~~~~~~~

The wrap tracker (``sf_wrap``) holds one bit for each L1 slot, indexed by
``fill_set * 8 + fill_way`` (1,024 bits), and a 10-bit count of bits set. A
fill whose slot bit is clear sets it. If the count was 1,023, that fill
completes the wrap: every line that was in the L1 at the last swap has since
been replaced.

At the edge ending f+3 of the fill that completes the wrap, in this order:

1. the fill's own update goes into the current active set A,
2. the history set 1-A is cleared (all registers invalid) and becomes active,
   so A becomes 1-A,
3. every tracker bit and the count are cleared (the completing fill's slot is
   not set in the new tracker),
4. stream_on becomes 1.

The completing fill therefore lies in the set that is kept. After reset both
sets are invalid, A is 0, the tracker is clear and stream_on is 0, so the
stream filter stays off until the first wrap. It cannot be on earlier because
the slice does not know which lines the L1 took while the slice was in reset.

Snoop caches
------------

Each port owns a snoop cache (``sf_snoop_cache``) of 2 ways by 128 sets that
holds lines already invalidated, as in Design and Implementation of the Blue
Gene/P Snoop Filter (HPCA 2008), section Snoop cache. The index is addr[6:0]
and the tag addr[37:7] (31 bits). One set is one 64-bit row:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Bit 63
     - Bits 62:32
     - Bit 31
     - Bits 30:0
   * - way 1 valid
     - way 1 tag
     - way 0 valid
     - way 0 tag

The cache is held twice, in two macros. The snoop copy is read by the port's
snoops and the fill copy by fills. Both copies get every write in the same
cycle with the same data and write mask, so they never differ.

Removal
~~~~~~~

A fill reads the fill copy of all four ports at index fill_addr[6:0] (address
sampled at the edge ending f+2), finds every way whose valid bit is set and
whose tag equals the fill's, and clears those ways in both copies at the edge
ending f+4. The way match comes from the row read at the edge ending f+2, so an
insert written after that read is not seen by it. The fill-window drop rule
below removes such inserts. A removal uses the write port only when its read
matched a way, and then it wins the port. A removal that matched nothing does
not delay an insert.

Insert
~~~~~~

An invalidate is inserted into its port's cache only when the agent accepts it
on ``fwd_*`` (``fwd_valid`` and ``fwd_ready`` both 1 in cycle a). Inserting
any earlier would let a second invalidate of the line be filtered while the
first still waits in a queue. Each queue entry carries lookup_hit (its own
lookup found the line) and the two valid bits its lookup read.

The insert reaches the port's insert stage in cycle a+1 and is written at the
edge ending a+1, unless a removal holds the write port in that cycle. Then it
waits in a one-entry buffer and tries again every cycle. A newer insert of the
same port always replaces a waiting one. When both the insert stage and the
buffer hold an insert and the write port is free, the stage's insert is
written and the buffered one is dropped. An insert is dropped when any of these
holds:

* its own lookup_hit was 1,
* its line equals that of an invalidate of the same port accepted in one of
  the three previous cycles (this history holds every accepted invalidate,
  including those whose lookup hit),
* in any cycle while it is waiting, its write cycle included, a fill in F1,
  F2, F3 or F4 carries its line,
* the init walk or BIST is running.

The third rule is needed because a removal clears only the ways that its own
read found. Dropping an insert only costs filtering, never correctness.

The insert takes the lowest way that was invalid in its lookup's valid bits.
If both were valid it takes the way named by the port's victim pointer, a
single bit, 0 after reset and kept through BIST and the walk, that toggles
after each insert written into the way it names. A
line can still end up in both ways, for instance when two inserts of one line
are accepted more than three cycles apart. That is safe because a removal
clears every way holding the line.

Init walk
~~~~~~~~~

After reset and after BIST, each cache writes zeros to rows 0 to 127, one row
a cycle. After reset the walk writes row k at the edge ending cycle R+k (R is
defined under Reset). While it runs, lookups miss and inserts and removals are
dropped, and STATUS.init_busy reads 1. A BIST started during the walk stops it
at once, so init_busy falls in the cycle in which bist_busy rises, and the walk
runs again in full after BIST.

Must-pass window
----------------

A snoop sampled in cycle s must pass when a fill of the same 38-bit line address
was presented in any cycle f with s-3 <= f <= s+4. A fill presented at s-4 or
earlier has removed its line at the edge ending s at the latest, before the
snoop-copy read at the edge ending s+1, and its stream update was written by
the edge ending s-1. A fill presented at s+4 is the last one that the decision
register can still see. A fill presented at s+5 or later finds the response
already at the pins, and the agent's rule that a new line becomes readable no
earlier than two cycles after its fill keeps that response ahead of the line.
Such a fill also carries data that includes the invalidate's write, because a
fill's data includes every write whose invalidate the slice decided before the
fill was presented. The window rests on that rule (ordering rule 5 of the
Orpine-SF interface). A fill presented at s+4 or earlier may be older than the
invalidate.

The window is built from these compares of the port's own address:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Snoop stage
     - Fill stage
     - Fill presented in cycle
   * - S1
     - F1, F2, F3, F4
     - s, s-1, s-2, s-3
   * - S2
     - F1
     - s+1
   * - S3
     - F1
     - s+2
   * - S4
     - F1
     - s+3
   * - S4
     - pins
     - s+4

The S4 compare with the pins is the one path from an input port that does not
start at a register. ``fill_valid`` and ``fill_addr`` go through a 38-bit
equality compare into each port's decision register, so that compare is kept to
a few gate levels.

Pipelines
---------

Stage Xn names the register contents during cycle s+n or f+n.

.. list-table:: Snoop pipeline, each port
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Cycle
     - Work
   * - S1
     - s+1
     - Input register in the north strip and opcode decode. Range compares,
       registered into S2. Snoop-copy read address, sampled by the macro at the
       edge ending s+1. The address goes to the stream unit, which registers
       its own copy at the edge ending s+1. Window compare with F1 to F4.
   * - S2
     - s+2
     - Snoop-copy row out of the macro, registered at the end of the cycle. The
       stream unit compares its copy with all 2 x ``STREAM_REGS`` registers (20
       with ten a set) and registers the match bits. stream_on is taken in
       this cycle too. Window compare with F1.
   * - S3
     - s+3
     - Tag compare of both ways. The stream unit ORs the port's registered
       match bits and returns the result, registered into S4. Window compare
       with F1.
   * - S4
     - s+4
     - Decision. Window compares with F1 and with the fill at the pins. The
       response register, the queue write and, for a slice packet, the
       configuration access take effect at the edge ending s+4.
   * - S5
     - s+5
     - Response at the pins. A passed snoop is visible in its queue. A filtered
       snoop's credit release is counted.

.. list-table:: Fill pipeline
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Cycle
     - Work
   * - F1
     - f+1
     - Input register (``sf_fill_in``). The same unit keeps the valid bit and
       address of F1 to F4 for the window compares and the insert drop rule.
   * - F2
     - f+2
     - Address registered at the stream unit, at each snoop cache and at the
       wrap tracker. Fill-copy read address, sampled at the edge ending f+2.
       Affinity scores from the state of cycle f+2, registered. The tracker
       reads the slot bit and registers whether the fill completes the wrap.
   * - F3
     - f+3
     - Fill-copy row out, way match registered. Best register chosen and its
       update written at the edge ending f+3, with the swap if the fill
       completes the wrap. Tracker bit set, or the tracker cleared on a swap,
       at the same edge.
   * - F4
     - f+4
     - Removal written to both copies of every port whose row holds the line,
       at the edge ending f+4.

Every lookup whose S1 falls in cycle f+5 or later, that is every snoop sampled
at f+4 or later, sees all of the fill's effects. A fill therefore reaches every
lookup within 5 cycles, as the Orpine-SF requirements ask.

Fill overrun
------------

The fill pipeline relies on the agent's spacing of fills in two places. The
stream unit keeps one copy of the fill address, ``fill_addr_f2``, which is
loaded whenever F1 holds a fill and which the update at the edge ending f+3
writes. The wrap tracker reads a slot's bit and the full count in F2 and writes
them in F3. With fills two or more cycles apart, each update finds its own
fill's line in that copy, and each fill's tracker read sees every earlier
fill's write.

Two fills in consecutive cycles, f and f+1, meet in F1 and F2. The copy holds
the first line from the edge ending f+1 and the second from the edge ending
f+2, so the first fill's update at the edge ending f+3 puts the second line
into the register that the first fill's scores chose. The first line is then
in no stream register. The second fill reads the tracker in cycle f+3, before
the first fill's write lands, so two fills into one slot both find it new and
count it twice. When the count was full, both complete the wrap and the sets
swap at the edges ending f+3 and f+4. After the second swap the history set
holds only the second fill's line and the active set is empty, so every other
line in the L1 is unprotected. With the count not yet full, the double count
makes the next wrap complete while one slot is still unrefilled, and a line
left in that slot from before the last swap is in no register. The double
count needs both fills in one L1 slot, which only an agent outside the rules
presents, because the second fill replaces a line that is still being filled.
The snoop caches lose nothing, because each fill reads
its own fill-copy row and writes its removal in a write-port cycle of its own,
at the edges ending f+4 and f+5.

From release 1.4, ``sf_fill_in`` sets ``fill_overrun`` at the edge ending a
cycle in which F1 and F2 both hold a fill, that is the edge ending f+2, and
holds it until the slice is reset. The slice cannot tell when its stream
registers and tracker cover the L1 again, whereas a reset, with the whole L1
invalidated by the agent, starts both from a known state. The port filters
take ``filter_en & ~fill_overrun`` as their enable, while ``sf_cfg`` stores
CTRL.filter_en as written, reads it back, and returns the flag as STATUS bit
16. The stream unit, the tracker and the snoop caches keep
running after an overrun, but STREAM and STATUS.stream_on are not specified
until the next reset. A third fill in f+2, or any later pair, changes nothing
further.

The cycles of a pair, from the RTL:

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Event
     - Cycle
   * - Fills at the pins
     - f and f+1
   * - ``fill_addr_f2`` loaded with the first and the second line
     - edges ending f+1 and f+2
   * - Tracker read of the slot bit and the full count
     - f+2 and f+3
   * - ``fill_overrun`` set
     - edge ending f+2, reads 1 from f+3
   * - Stream updates, tracker writes and any swap
     - edges ending f+3 and f+4
   * - Snoop-cache removals
     - edges ending f+4 and f+5
   * - First decision (S4) with the flag at 1
     - f+3, snoop sampled in f-1
   * - First decision that can read stream registers written by the pair
     - f+6, snoop sampled in f+2, whose S2 compare is in f+4
   * - First decision that can read the second swap
     - f+7, snoop sampled in f+3
   * - First wrong decision without the flag, double count
     - f+7, invalidate of an older L1 line sampled in f+3
   * - First wrong decision without the flag, lost line
     - f+8, invalidate of the first fill's line sampled in f+4

The lost line shows first at f+4 because an invalidate of the first fill's
line sampled in f+3 or earlier still lies in its must-pass window
s-3 <= f <= s+4. The flag acts on decisions from cycle f+3, three cycles
before the first decision that can read what the pair wrote, and the pipeline
model in Protocol models, section Fills in consecutive cycles, also passes with
the flag one cycle late. The rule of the Orpine-SF interface, that every snoop
sampled in cycle f-1 or later is forwarded, is therefore exact behaviour of
the register, which the testbench checks cycle by cycle, and not a limit that
safety sets.

Passing every snoop costs filtering until the next reset, never correctness.
The change takes one register and ten gates, and release 1.4 makes it from
spare cells in metal alone (see Release 1.4 on the base).

Forward queues and merge
------------------------

Each port has a 12-entry queue (``sf_fwd_queue``), written at the edge ending
s+4. An entry holds the line address, opcode[2:0], the requester ID,
lookup_hit and the two valid bits of the lookup. The merge (``sf_fwd_merge``)
takes the queue heads in round-robin order into an output register backed by a
skid register. ``fwd_ready`` drives only the output and skid registers, so its
late input meets a short path. Order is kept within a port and is free across
ports. With ``fwd_ready`` high the merge sends one forward every cycle.

A queue cannot overflow, because each entry holds a credit until it leaves the
queue, and a channel has as many credits as the queue has entries.

Credits and the return counter
------------------------------

Each channel has 12 credits. The agent's counter starts at 12 together with the
slice, and the slice sends no initial credit pulses. Each snoop or slice packet
uses one credit, and the slice releases it:

* for a filtered snoop and for every slice packet, in cycle s+5, when its
  response or configuration answer leaves (or would leave, for a dropped
  packet),
* for a passed snoop, when it leaves its queue for the output stage.

A filtered snoop and a passed snoop of one port can release in the same cycle,
so ``sf_port_in`` keeps a return counter per port. It adds up to two releases a
cycle and pulses ``snpP_credit`` once per cycle while it is non-zero. A release
counted at the edge ending cycle c can pulse in cycle c+1 at the earliest.

Twelve credits let one channel forward every cycle on its own. A passed snoop
sampled in cycle s can leave its queue at the edge ending s+5 at the earliest,
its credit pulses in s+6, and the agent can reuse it in s+7. That loop of 7
cycles grows to about 9 with a turn of the round robin and the agent's own
register, which leaves 3 credits spare (estimate).

Protocol model results
----------------------

The order in which snoops, fills, snoop-cache writes and forwards meet was
model-checked in Murphi before the RTL was written. One model covers the
messages between the fabric, the slice ports, the agent and the L1. The other
follows one port's pipeline cycle by cycle, with its snoop cache, insert
buffer, forward queue and stream unit. They check that a filtered invalidate
never concerns a line that the L1 holds, or will hold from a fill presented up
to the decision, that credits are conserved and can always return, and that
after the first wrap the stream sets cover every line in the L1.

With the timing given here every model run passes. The plan's first timing,
which inserted an invalidate when it was queued and did not compare S4 with
the fill at the pins, fails in both models. The Orpine-SF test plan names the
testbench run that covers each counterexample. The choices that the models
needed are part of the rules above: the stream proof and the removal's way
match, the removal's use of the write port, the insert buffer and the insert
history. The models' sizes, runs and what they leave out are given in Protocol
models.

For release 1.4 the pipeline model was changed to work as the RTL does, with
one fill address register and the tracker read in F2 and written in F3, and it
was run with fills in consecutive cycles before the RTL patch was written.
Without the overrun flag it fails twice, once on a lost line and once on a
double count in the tracker (cases 8 and 9 of Protocol models). With the flag
every run passes, also with the flag set one cycle late, and the snoop cache
passes with consecutive fills and no flag. The model has no reset, so the
flag's clear is covered only by the testbench.

Configuration
-------------

The configuration registers live in ``sf_cfg``. A slice packet of channel 0
reaches them from port 0's S4 stage. A write takes effect at the edge ending
s+4, and a read returns the value held in cycle s+4. Either is answered on
``cfg_*`` in cycle s+5, the same latency as a snoop response. The register map
and every field are in the Orpine-SF interface.

A CTRL write sampled in cycle w holds its new value from cycle w+5. A snoop
sampled in cycle s therefore sees the new filter_en and cache_off when
s >= w+1, the new stream_off when s >= w+3, and the new range_en when
s >= w+4. A snoop sampled at w+1 or w+2 sees the new filter_en and cache_off
with the old stream_off, and its response leaves in cycle w+6 or w+7, after
the write's answer.

From release 1.4, STATUS bit 16 is ``fill_overrun`` (see Fill overrun). The
register itself lies in ``sf_fill_in``, and ``sf_cfg`` only reads it. The four
port filters get ``filter_en & ~fill_overrun`` in place of filter_en, so the
flag passes every snoop in the same cycle s+4 in which filter_en is read. The
CTRL register is unchanged. A CTRL write while the flag is 1 is stored and read
back as usual, but no snoop is filtered again until a reset clears the flag. A
STATUS read sampled in cycle s returns the flag of cycle s+4, so it reads 1
from s = f-1, the same cycle from which snoops pass.

Reset and the first cycle after reset
-------------------------------------

There is one clock domain, so a reset always resets the whole slice. ``rst_n``
is asynchronous and passes through ``sf_sync``, two flip-flops without reset.
The internal reset ``rst`` is active high and is ``!rst_n`` in test mode and
the synchronized ``!rst_n`` otherwise. Every flip-flop is reset synchronously,
because ASAP7 scan flip-flops have no asynchronous reset, so ``clk`` must run
while ``rst_n`` is low. Control state is reset. Wide datapath registers may go
without reset, but every output port is driven from a reset register, so no
output is unknown after reset.

Let E0 be the first rising edge at which ``rst_n`` is sampled high. The
synchronizer passes it at E0 and E1, ``rst`` falls just after E1, and E2 is the
first edge at which the logic works. The cycle that ends at E2 is called R. A
snoop or fill presented in cycle R is the first one taken, and anything
presented earlier is ignored. In test mode the synchronizer is bypassed and R
is the cycle that ends at E0.

Entry into reset is also synchronized. If D0 is the first rising edge at which
``rst_n`` is sampled low, the flip-flops are reset at D2 (at D0 in test mode)
and at every later edge until reset ends. While ``rst`` is high the slice sends no credit pulse,
response, forward or configuration answer, ignores snoops and fills, and holds
every output low.

A reset in mid-traffic discards every snoop that the slice holds. Snoops whose
response has not left get none, and queued forwards are lost. The agent shares
``rst_n`` with the slice, so its credit counters return to 12 with it, and it
must invalidate its whole L1 whenever the slice is reset. Every reset of the
agent also resets the slice.

From release 1.4 the reset is also the only way to clear ``fill_overrun``. A
pair of fills sampled at D0 and D1 would set it at D2, where the reset takes
priority and the fills are discarded, so the flag reads 0 in cycle R unless
fills come in R and R+1.

Memory BIST
-----------

``sf_mbist`` runs a March C- test on all eight macros at once, with write data of
all zeros and all ones and the full write mask. A write of BIST.data[0] = 1
starts it, except where the Orpine-SF interface, Register map, says under
BIST.start that a start is ignored. The expected row is
compared one cycle after the read edge, when the data leaves the macro. While
BIST runs it owns the macros, filter writes are dropped and lookups miss. The
range and stream filters keep working, so traffic goes on.

At the end, STATUS.bist_done becomes 1 and STATUS.bist_fail holds one sticky
bit per macro (m = 2P + copy, copy 0 being the snoop copy). Both clear when the
next BIST starts. The init walk follows at once, and STATUS.init_busy rises in
the cycle in which bist_busy falls. BIST and its walk end within 2,048 cycles
of the write that started them. The Orpine-SF interface, Memory BIST, gives
the cycles in which bist_busy, bist_done and init_busy are 1 after a start.

Clocks, modes and clock gates
-----------------------------

There is one clock, ``clk``. In the func mode of releases 1.0 and 1.1 it is
the 1.0 GHz mesh clock, a quarter of the DDR5-8000 DRAM clock. The 1.1 GHz
grade runs it at 0.909 ns in func and capture (see 1.1 GHz grade). In scan
shift the tester drives 100 MHz on the same pin, asynchronous to the mesh
clock.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Mode
     - scan_en
     - test_mode
     - Period
     - Use
   * - func
     - 0
     - 0
     - 1.0 ns, grade 0.909 ns
     - normal operation
   * - shift
     - 1
     - 1
     - 10 ns
     - load and unload the eight scan chains
   * - capture
     - 0
     - 1
     - 1.0 ns, grade 0.909 ns
     - at-speed capture, synchronizer bypassed

Clock gates (``sf_clock_gate``, one ICGx1_ASAP7_75t_R each) cover the stream
registers, the wrap tracker, the configuration registers and the queue entries.
Each gate's test enable is ``scan_en``, and each enable includes ``rst``, so a
synchronous reset reaches the registers behind a closed gate. Eight scan chains
are stitched by location after the first global placement. ``scan_out`` is
tied to 0 in the RTL.

Units and size
--------------

The size is counted as the logic cells of the synthesized netlist, without
buffers and ties, as the sign-off size check counts it. The unit figures marked
synth-1 were measured in the first synthesis at the slow corner (run synth-1
in the run records), with ``STREAM_REGS`` = 8, and were not measured again at
10. The units marked planned were not counted alone, and their figures are the
plan's. The whole netlist as built, with ``STREAM_REGS`` = 10, is given below
the table.

.. list-table::
   :header-rows: 1
   :widths: 36 22 10 14 12

   * - Unit
     - Module
     - Copies
     - Cells (all copies)
     - Source
   * - Snoop input, opcode decode, credits
     - ``sf_port_in``
     - 4
     - 1,000
     - planned
   * - Port pipeline, fill window, decision, response
     - ``sf_port_filter``
     - 4
     - 3,340
     - synth-1
   * - Range compares
     - ``sf_range``
     - 1
     - 1,700
     - synth-1
   * - Stream registers, compares, affinity
     - ``sf_stream``
     - 1
     - 8,400
     - synth-1
   * - Wrap tracker
     - ``sf_wrap``
     - 1
     - 3,500
     - planned
   * - Snoop cache control
     - ``sf_snoop_cache``
     - 4
     - 6,200
     - synth-1
   * - Forward queues
     - ``sf_fwd_queue``
     - 4
     - 5,680
     - synth-1
   * - Forward merge and output stage
     - ``sf_fwd_merge``
     - 1
     - 610
     - synth-1
   * - Fill input and distribution
     - ``sf_fill_in``
     - 1
     - 300
     - planned
   * - Configuration registers
     - ``sf_cfg``
     - 1
     - 1,500
     - planned
   * - Memory BIST
     - ``sf_mbist``
     - 1
     - 1,500
     - planned
   * - Wrappers
     - ``sf_sram_128x64``, ``sf_clock_gate``, ``sf_sync``
     -
     - 100
     - planned

The stream unit moves the size most. One step of ``STREAM_REGS``, one register
more in each set, costs about 965 cells, not about 2,000 as first planned:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``STREAM_REGS``
     - Logic cells
     - Registers
   * - 6
     - 25,634
     -
   * - 8
     - 27,703
     - 7,758
   * - 10
     - 29,492
     - 8,094

No allowed value comes near the 48,000 cells of the Orpine-SF requirements, so
``STREAM_REGS`` is set to 10, the nearest, and the planned size is corrected to
about 29,900 logic cells (29,865 in synth-2, the netlist of the final layout). The design is not padded to reach a size.
The RTL of release 1.1, with its two CTRL bits, synthesizes to 29,889 logic
cells (sign-off run signoff-7).

Memories
--------

The eight macros are ``fakeregfile_128x64``: 128 rows of 64 bits, 8.36 x 33.6
um, one read port and one write port with clocks ``rclk`` and ``wclk``, a write
mask, and all pins on one long edge on M4. Macro m belongs to port m/2, even m
being the snoop copy and odd m the fill copy. Both clocks are ``clk``. Each
macro sits behind ``sf_sram_128x64``. The kit's Verilog for this macro has the
wrong ports, so the project keeps its own model.

A read registers its row at the rising edge of ``rclk`` when ``ren_in`` is 1
and holds it otherwise. A write at the rising edge of ``wclk`` stores
``(row & ~wmask) | (wdata & wmask)``. A read and a write of one row at the same
edge return the old row. The read clock-to-output time is 218 ps at the typical
corner. The macro has a typical timing view only, so it is timed with a 10%
derate (240 ps), and every figure that rests on it is an estimate.

Floorplan
---------

Outline
~~~~~~~

The macros take 8 x 8.36 x 33.6 = 2,247 um\ :sup:`2`. The die must hold the
east bump column at x = 175 um, so it is at least 178 x 89 um, and it is held at
that minimum. The core follows from the placed cell area at 54% utilization.
In the final layout (layout run 17, release run) the core is 168.4 x 84.2 um, sized at 54%
utilization with scan flip-flops and tap cells included, inside a die of 178 x
89 um (measured). Placement filled 55.5% of it, and the final layout
56.7%, without fill and decap. The core margin takes the difference
between core and die. The long edge faces north.

Pins
~~~~

All 389 wide-interface pins are on the north edge in the order given in the
Orpine-SF interface, spread evenly at about 0.45 um. Each channel's 62 pins then
span about 28 um, so the four channels cover x = 0 to about 112 um, and the
forward, fill and configuration pins follow to the east. The 20 clock, reset
and test pins are on the south edge, east of the last macro pair.

Regions
~~~~~~~

Each region is sized from its cell area, buffers included, at a local density
of 65%. The regions below hold about 9,200 um\ :sup:`2` of the 11,937
um\ :sup:`2` of core left beside the macros in the final layout (layout run 17), and the rest is keep-out and spare
room. The areas here are planned. In place-1 the densest region is at 61.7%
and the densest 10 um bin at 64.8% (measured).

.. list-table::
   :header-rows: 1
   :widths: 20 36 14 30

   * - Region
     - Contents
     - Area, um\ :sup:`2`
     - Place (x, y in um)
   * - North strip
     - input and output registers, ``sf_port_in``, ``sf_fill_in``
     - 360
     - full width, about 3 um deep
   * - Port slice p
     - ``sf_port_filter`` p and its share of ``sf_range``
     - 4 x 400
     - under channel p's pins, x = 28p to 28p + 28, about 14 um deep
   * - Macro pair p
     - snoop copy west, fill copy east, ``sf_snoop_cache`` p in the channel
       between them
     - 4 x 260 (channel)
     - under channel p, flush with the south edge, 33.6 um high
   * - Stream unit
     - ``sf_stream``
     - 3,520
     - centred at about x = 85, between the port slices and the macro pairs,
       spreading west over the pairs, about 104 x 34 um
   * - East
     - ``sf_fwd_queue``, ``sf_fwd_merge``, ``sf_cfg``, ``sf_mbist``
     - 1,880
     - east of the stream unit, under the forward, fill and configuration pins
   * - South-east
     - ``sf_wrap``, ``sf_sync``
     - 770
     - east of the macro pairs

The stream unit's row is the plan. In every layout built so far the placer
put the unit in the east half instead, above the wrap tracker: its registers
lie at x = 109 to 164 um and y = 26 to 83 um in the 1.1 GHz grade (2nd to
98th percentile, grade run g1), and at x = 113 to 159 um and y = 17 to 84 um
in releases 1.0 and 1.1 (layout run 17). The east half is the only full
height of core without macros, and the fill pins, which feed the affinity
loop, lie just north of it at x = 138 to 159 um. The unit meets the rest of
the slice through two buses of one register stage each, the 152 snoop address
bits from S1 into S2 and the 80 match bits from S3, and both leave over 330
ps at 0.909 ns in that place. Its tight paths, the affinity loop and the 80
compares, lie inside the unit. Both layouts therefore keep the east place.

In each macro pair the two copies stand with their long edges north to south
and are mirrored, so both pin edges face the channel between them. The channel
holds the tag compares, the write arbiter, the insert buffer and hold buffers.
Its width follows from its cells: about 260 um\ :sup:`2` over 33.6 um is about 8
um, so a pair is about 25 um wide and fits under its channel's 28 um of pins.
The north strip carries no upper power straps beyond what its own rows need,
so that the pin escape keeps its tracks.

Power grid
----------

Bumps sit on a 50 um grid offset 25 um from the lower-left corner of the die.
Columns alternate by net and are the only feed points.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - Bump columns, x in um
     - Bump rows, y in um
   * - VDD
     - 25, 125
     - 25, 75
   * - VSS
     - 75, 175
     - 25, 75

That gives four bumps per rail. M9 straps of 3.8 um run north to south every
5 um across the whole die, three of them under each pad on the pad's net and the
rest alternating, and the bumps are given to sign-off as points along the middle
strap under each pad. M8 straps of 2 um run east to west every 3.04 um, which is
two thirds of the layer, the most that the width and spacing rules allow. M7,
M6 and M5 carry the current down to the M1 and M2 rails, and M5 straps cross
every macro to reach its M4 supply pins.

The rails are not loaded alike. The VSS column at x = 75 um is the nearest one
for everything from the west edge to about x = 125 um, which holds the macros,
the port slices and most of the stream unit. Taking power in proportion to
region area with 2 mW for each macro, at the planned 55 mW that column carries
about 28 mA a bump against about 11 mA on each bump at x = 175 um (planned). M8 therefore
gives two straps in three to VSS west of x = 75 um, and alternates east of it.
Most of the drop builds up sideways on M8, so its share of copper sets the drop.
Sign-off measured 31.5 mW at the peak workload, with a drop of 1.35% on
VDD and 1.44% on VSS (layout run 17, release run). An early check of the grid on the placed design
is kept with that run record. A check against a uniform current map before
placement was not made.

The peak workload is four random snoops every cycle, a fill every second cycle,
and the forward channel busy every cycle. The plan sized the grid for 50 to 60
mW at that load (planned, 3.2 to 3.8 W/mm\ :sup:`2` over a 178 x 89 um die).
Sign-off measured 31.5 mW on the release 1.0 layout (layout run 17, release
run), with each macro counted at 2 mW (estimate, there is no power model for
the macro), so the grid has margin.

The specification's limit is a static drop within 3% per rail at 1.25 times
peak power. Drop is linear in current, so at the peak workload itself the limit
is 3 / 1.25 = 2.4%, which is 16.8 mV of 0.70 V at the typical corner.

Timing
------

Setup is checked at the slow corner, SS at 0.63 V and 100 C, with 5% on-chip
variation derates early and late. Hold is checked there and at the fast corner,
FF at 0.77 V and 0 C. Clock uncertainty is 30 ps for setup and 8 ps for hold.
The macros have only a typical view and get a 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - Ports
     - Budget
     - Left inside the slice at 1.0 ns, before setup and derate
   * - Snoop inputs ``snp*``
     - input 400 ps
     - 570 ps to the input register in the north strip
   * - Fills ``fill_*``, ``fwd_ready``
     - input 500 ps
     - 470 ps to the fill input register, the skid register and, through the
       S4 compare, each port's decision register
   * - Responses ``rsp*``, credits ``snp*_credit``
     - output 400 ps
     - 570 ps from the clock pin through the output register
   * - Configuration answers ``cfg_*``
     - output 450 ps
     - 520 ps
   * - Forwards ``fwd_*``
     - output 500 ps
     - 470 ps, the tag port lying beyond the agent

Every other input enters a register in the north strip and every output leaves
one, so the only deep boundary path is the S4 compare with the fill pins. It
runs from the fill pins at about x = 135 um to port 0's decision register near
x = 15 um. Some 120 um of buffered wire, a 38-bit equality tree of about six
levels and the decision gate take about 300 ps at the slow corner against the
470 ps budget (estimate). Because the minimum input delay is 0, every input
register needs a data delay of at least its clock insertion delay plus hold
time, so hold buffers on the 254 input bits are expected.

The clock must reach every register on a port path within 50 ps of the mean
clock arrival at all registers, in every corner, with each arrival taken
midway between early and late. The bar is the larger of 5% of the period and
30 ps, and at 1.0 ns 5% is 50 ps.

The inner paths with the least room are the affinity loop (scores in F2,
choice and update in F3), the 80 stream compares in S2 and the fill-window
compares. The snoop-copy read path is short: 240 ps of derated clock-to-output
leaves about 700 ps to the S2 register.

SLVT cells make up at most 28% of all cells, counted by the project's own
script. Signals are routed on M1 to M7, and M8 and M9 carry power only.

1.1 GHz grade
-------------

The 1.1 GHz grade is the slice for parts that pair the processor with
DDR5-8800 memory. Its mesh clock is a quarter of the 4.4 GHz DRAM clock, which
is 1.1 GHz, and the constraints take the period as 0.909 ns. The grade has the
function and the RTL of release 1.1, that is the release 1.0 RTL with the CTRL
defeature patch, and the top module is still ``orpine_sf``. It keeps the
outline, pins, pin order, bumps, routing layers and hand-off views of release
1.1, but it is synthesized and laid out again rather than changed by an ECO.
Its constraints, flow settings, floorplan and macro placement are kept in
``grade_1100mhz`` and reuse the frozen layout scripts of release 1.0 where
those fit. Its sign-off configuration is ``signoff/orpine_sf_1100mhz.toml``.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Target
     - Release 1.1
     - 1.1 GHz grade
   * - Clock period, func and capture
     - 1.0 ns
     - 0.909 ns
   * - Clock period, scan shift
     - 10 ns
     - 10 ns
   * - Port budgets
     - as in Timing
     - the same in ns
   * - Scan ports in func and capture, each side
     - 400 ps
     - 363.6 ps
   * - ``rst_n`` maximum delay
     - 800 ps
     - 800 ps
   * - Clock skew at the port registers
     - 50 ps
     - 45.5 ps
   * - Static drop a rail at 1.25 times peak power
     - 3%
     - 3%
   * - Power counted for each macro (estimate)
     - 2 mW
     - 2.2 mW
   * - SLVT share of cells
     - at most 28%
     - at most 28%
   * - Die, core, pins, macro places, bumps, layers
     - as in Floorplan
     - those of release 1.1
   * - Utilization target
     - 54%
     - 54%
   * - Snoops and forwards a cycle, peak workload
     - 4 and 1
     - 4 and 1
   * - Response latency, fill reach to every lookup
     - 6 and 5 cycles
     - 6 and 5 cycles
   * - Logic cells
     - at most 96,000
     - at most 96,000

Only the period of func and capture changes. Uncertainty, corners and derates
are those of Timing, every cycle count of the Orpine-SF interface stays as it
is, and the cell ceiling is release 1.0's sign-off size setting of 64,000
cells, which the size check allows 1.5 times.

The port budgets keep their 1.0 GHz values in ns, because the agent's launch,
its driver and the wires between the blocks do not shrink with the period. As
the same shares of the period (40%, 45% and 50%) they would be 363.6, 409.1 and
454.5 ps, and a slice meeting them could miss by 36.4 to 45.5 ps at the top
level. The time left inside the slice shrinks instead. As in Timing, it is the
period less the budget and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - Ports
     - Budget
     - Left inside the slice at 0.909 ns, before setup and derate
   * - Snoop inputs ``snp*``
     - input 400 ps
     - 479 ps
   * - Fills ``fill_*``, ``fwd_ready``
     - input 500 ps
     - 379 ps
   * - Responses ``rsp*``, credits ``snp*_credit``
     - output 400 ps
     - 479 ps
   * - Configuration answers ``cfg_*``
     - output 450 ps
     - 429 ps
   * - Forwards ``fwd_*``
     - output 500 ps
     - 379 ps

The scan ports get 40% of the period on each side, 4 ns in shift and 363.6 ps
in func and capture, where they carry nothing. ``rst_n`` keeps its 800 ps
maximum delay, which still lies within one 909 ps cycle.

The skew bar at the port registers is the larger of 5% of the period and 30 ps,
as in Timing. At 0.909 ns, 5% is 45.45 ps. This specification rounds it half
up to 0.1 ps and gives 45.5 ps, while the skew check compares with 45.45 ps.

Dynamic power rises in proportion to the clock frequency, and leakage rises
with the share of lower-threshold cells. Release 1.1 measured 31.5 mW at the
peak workload at 1.0 GHz (sign-off run signoff-7, an estimate resting on the
2 mW macro estimate). The grade counts each macro at 2.2 mW, the 2 mW estimate
scaled with the clock (estimate, there is no power model for the macro). The
grid and the drop limit are those of Power grid, with 2.4% at the peak
workload itself. The grade's measured figures, power and drop included, are
given in its release record in the run records.

The grade's floorplan sets release 1.1's die, 178 x 89 um (15,842
um\ :sup:`2`, the most that the specification allows), and its core, 168.372 x
84.240 um with the lower-left corner at (8.532, 2.16) um. The pins, their
order, the eight macro places and the bumps are those of release 1.1, signals
are routed on M1 to M7, and M8 and M9 carry power only. These are fixed
figures of the floorplan and are not derived from the grade's netlist area. A
larger netlist therefore cannot move the outline, the pins or the macros, and
the grade drops into the place of release 1.1 at the top level. Utilization is
reported against the 54% target. If it rises, the run record of the grade says
by how much and why.

Spare cells
-----------

Release 1.3 is a new base of the 1.1 GHz grade with groups of spare cells in
its base layers, so that a later fix can be made by changing metal alone. It
has the grade's function, synthesized netlist, constraints, outline, pins, pin
order and macro places, and is laid out again from global placement. Its flow
settings and scripts are kept in ``spares_1100mhz`` and reuse the frozen and
grade scripts. Its sign-off configuration is
``signoff/orpine_sf_1100mhz_spares.toml``, with the limits of the 1.1 GHz
grade unchanged.

Group mix
~~~~~~~~~

The mix is sized for a change of ECO 1's size, which took two register bits
and about twelve gates (AND2, OR2, inverter, NAND3, NOR3, AND4 and an LVT
AO21). Every group holds the cells below. The gates are RVT at x1 or x2, the
sizes that repair uses, except the AO21, which is LVT because a metal change
cannot swap a threshold voltage and ECO 1's read path met setup only with an
LVT AO21. The flip-flops are LVT, like every other flip-flop of the design, so
that a spare register has the clock-to-output and hold of its neighbours.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 40

   * - Kind
     - Cell
     - Count
     - Use
   * - ``sdfh``
     - SDFHx1_ASAP7_75t_L
     - 2
     - register bits
   * - ``nand2``
     - NAND2x1_ASAP7_75t_R
     - 2
     - logic, inverted outputs
   * - ``nor2``
     - NOR2x1_ASAP7_75t_R
     - 2
     - logic, inverted outputs
   * - ``inv``
     - INVx1_ASAP7_75t_R
     - 2
     - Q from QN, polarity
   * - ``and4``
     - AND4x1_ASAP7_75t_R
     - 1
     - wide AND, or NAND3 and AND3 with a tie
   * - ``and2``
     - AND2x2_ASAP7_75t_R
     - 1
     - synchronous reset in front of D
   * - ``or2``
     - OR2x2_ASAP7_75t_R
     - 1
     - logic
   * - ``ao21``
     - AO21x1_ASAP7_75t_L
     - 1
     - fast select on a tight path
   * - ``oa21``
     - OA21x2_ASAP7_75t_R
     - 1
     - logic
   * - ``aoi22``
     - AOI22x1_ASAP7_75t_R
     - 1
     - load mux of a register bit
   * - ``xor2``
     - XOR2x2_ASAP7_75t_R
     - 1
     - compare, parity
   * - ``buf``
     - BUFx2_ASAP7_75t_R
     - 1
     - hold delay, drive
   * - ``tielo``, ``tiehi``
     - TIELOx1_ASAP7_75t_R, TIEHIx1_ASAP7_75t_R
     - 1 each
     - the group's constants

A group has 18 cells, 16 spares and two ties, in 2.100 um\ :sup:`2`. The
flip-flops take 0.729 um\ :sup:`2` of it. A NOR3 has no place of its own,
because NOR2 and OR2 make one, and the AND4 with one input on the group's high
tie is a NAND3 once followed by an inverter.

A register made from a spare has only QN, because the kit's scan flip-flop has
no Q. The change either takes the group's inverter for Q or folds the
inversion into the next gate (a NAND2 of inverted inputs is an OR2). A bit with
a synchronous reset takes the AND2 in front of D, and a bit with a load enable
takes the AOI22 as its mux, with QN fed back. The D path of a spare register
is launched by design registers on the same tree and must hold one gate at
least, so a direct register-to-register connection takes the group's buffer.
With one gate, hold at FF has the margin of the design's shortest paths,
because the spare's clock pin is a leaf of the tree like its neighbours'. The
shift path through a spare flop is stitched and repaired in the base and is
not changed by a metal change. The loads that a change adds on QN slow the
shift path, which has the 10 ns shift period for setup and only gains hold.

Places
~~~~~~

The groups lie on a staggered lattice over the core. Rows are 18 um apart, the
first 6 um below the core's north edge. Groups in a row are 36 um apart, the
first 6 um east of the core's west edge, and every second row is shifted east
by 18 um, so that each group serves a diamond of the x-plus-y distance that
reaches the next row. Lattice points that fall on a macro pair, with 2 um
round it, are dropped. Each pair gets one group instead, in the middle of the
9 um channel between its two macros, because the gap between pairs lies inside
the macro halos and has no rows. This gives 19 groups on the lattice and 4 in
the channels, 23 in all.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Groups
     - 23 (19 on the lattice, 4 in the pair channels)
   * - Spare cells, with ties
     - 414, of which 46 flip-flops
   * - Spare area
     - 48.3 um\ :sup:`2`, 0.34 points of the core
   * - Reach, worst, x plus y from a logic cell to a group's centre
     - at most 26.0 um
   * - Reach, 95th percentile
     - at most 19.0 um

Over the free core, sampled every 0.5 um, this lattice gives a worst reach of
24.2 um, at the south-east corner, and 17.8 um at the 95th percentile. The
bars leave 1.2 to 1.8 um for the shift of group centres in legalization. The
spare check measures 24.25 um and 17.77 um from every logic cell on the final
layout of release 1.3 (layout run s1). A rectangular grid of 40 groups would
reach about 19 um, but would take 84 um\ :sup:`2`.

The floorplan check judges placed utilization within two points of 54%, at
most 56.0%. The grade placed at 55.5% (55.55% exactly, 7,879 um\ :sup:`2` of
cells, taps and macros in the 14,184 um\ :sup:`2` core), which leaves 64
um\ :sup:`2`. The count and mix are sized to that with 16 um\ :sup:`2` in
hand, so the spares count in the utilization like every other cell.

Holding the spares
~~~~~~~~~~~~~~~~~~

Every input of a spare gate and the D input of each spare flip-flop are
connected to the group's low tie net, driven by the group's TIELO. A change
cuts a spare's input off the tie net and leaves the tie cell in place. The
TIEHI's output is left open until a change needs a 1. Outputs of spare gates
are left open. Spare gates, the ties and the tie nets are set ``dont_touch``,
so that repair neither sizes, buffers nor removes them.

The spare flip-flops are scan flip-flops on the chains. Their D is tied, SE is
on ``scan_en`` and SI is stitched like every other flop's, and their clock
pins are sinks of the mesh clock's tree, on the ungated clock. The
post-clock-tree hook stitches every scan flip-flop again by clock leaf, so a
spare scan flip-flop off the chains would need a change to the frozen scripts,
and stitching a used spare into a chain later would add shift paths across
leaves whose hold a metal change cannot repair. A metal change then moves only
D and adds loads on QN. The flip-flops are not ``dont_touch``, because the
tree builder stops on a ``dont_touch`` sink. The 46 spare flip-flops lengthen
each chain by about six flip-flops, to 1,023 or 1,024, and add 0.57% to the
clock's 8,156 sinks. They cost about 0.08 mW at the peak workload, 0.2% of the
block's power, in their own clock pins (64 uW) and in the tree (sign-off run
signoff-13).

Every spare is named ``spare_gNN_KIND`` or ``spare_gNN_KIND_K``, with NN the
group (00 to 22) and K the copy of a kind that a group holds twice, and each
tie net is named ``spare_gNN_tie_lo``. Scripts find the spares by this prefix.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change on this base keeps every cell, spare and fill cell in its place, so
only V1 to V7 and M2 to M7 may change. Cells, their M1 pins and everything
below them, the fill and the M8 and M9 power straps stay. A spare is taken
into use by routing its pins to the new nets and removing the tie net's wire
to each input that is used. Such a change is signed off with ``[frozen]``
keeping ``base_layers`` against this base's final layout, which holds the same
cells in the same places, fill included.

Release 1.4 showed three more rules for such a change:

* A net that gains or loses a pin is routed again whole, and the tie nets of
  the groups used count among them. The masks that change are therefore the
  layers of the new wiring together with every layer that the old wiring of
  those nets used, which can lie well above the layers on which the change is
  routed. The change names its layers first, and its edit stops on a touched
  net whose old wiring leaves them.
* Routing the changed nets on the routed database lets the router move
  neighbouring wires and trunks (ECO 1 routed 34 nets, and its sign-off counted
  38 as rerouted). The changed nets are instead routed in a session of their
  own, from the edited layout in DEF with every other net held as special
  wiring, and only their new wiring is spliced back into the edited DEF.
* A new V1 via lands on a cell's M1 pin. The M1 mask does not change, but
  sign-off's frozen comparison counts a via on both of its metals, so its
  layer list cannot hold M1. The mask comparison of the hand-off shows M1
  unchanged instead. DEF carries no ``dont_touch``, so the change's final
  database sets it again on every unused spare gate, tie cell and tie net,
  from this base's list of spares.

Release 1.4 on the base
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 (ECO 2) adds ``fill_overrun`` (see Fill overrun) to release 1.3
in spare cells and metal alone. The patched RTL is synthesized with the
grade's script and constraints only as the reference that equivalence proves
the layout against. The layout is release 1.3's final database, changed by
``eco/eco2/eco.tcl``. The change takes 11 spares, one flip-flop and ten gates,
from group g12 near ``sf_fill_in`` and group g07 near the read multiplexer of
``sf_cfg``, and no tie cell.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Function
     - Spare, cell
     - Inputs
   * - ``fill_overrun`` register
     - ``spare_g12_sdfh_0``, SDFHx1 (LVT)
     - D from the reset NOR2 below. Only QN is used, and the QN net stays on
       its scan chain
   * - F1 and F2 both valid, inverted
     - ``spare_g12_nand2_0``, NAND2x1
     - the true copies of the F1 and F2 valid bits nearest the group
   * - hold term, low while the flag is set or being set
     - ``spare_g12_and2``, AND2x2
     - the NAND2 and the flag's QN
   * - flag's next state, reset at the last gate
     - ``spare_g12_nor2_0``, NOR2x1
     - the hold term and an active-high copy of the internal reset
   * - flag in true polarity
     - ``spare_g12_inv_0``, INVx1
     - the flag's QN
   * - port filters' enable, inverted
     - ``spare_g12_or2``, OR2x2
     - the QN branch of the filter_en register that feeds the port filters'
       buffer tree, and the flag
   * - register index bit 32 set and the flag
     - ``spare_g12_nor2_1``, NOR2x1
     - QN of index bit 32 and the flag's QN
   * - register index bits 33 to 37 clear
     - ``spare_g12_and4``, AND4x1
     - QNs of bits 33, 36 and 37, and the existing AND of bits 34 and 35
       clear
   * - read strobe
     - ``spare_g07_nor2_0``, NOR2x1
     - channel 0's opcode bit 0, inverted, and the existing AND of the four
       channels' inverted configuration requests
   * - STATUS read while the flag is set
     - ``spare_g07_and4``, AND4x1
     - the read strobe, the bit 32 and flag term, and the index decode on two
       inputs
   * - next state of ``cfg_data[16]``
     - ``spare_g07_ao21``, AO21x1 (LVT)
     - A1 the STATUS term, A2 an active-low copy of the internal reset, B the
       old D

The register index is ``addr[37:32]`` of port 0's S4 stage, and STATUS is
index 1. The old D of ``cfg_data[16]`` holds every other read value of bit 16
and already carries the reset and the read strobe. Every path into the flag's
D passes at least one gate, three from the valid bits, as a spare register
needs for hold. The synthesis of the patched RTL maps the same function
differently: the flag's
next state as an AO32 of the reset, F1, F2 and the flag, the pass-all as an
inverter and an OR2 into each port's OR4, and the read-back as an OA332, an
AO32 and an inverter. The hand mapping is the same function in the cells that
the groups hold, and equivalence compares the two.

The port filters' enable is cut on the QN branch of the filter_en register
that feeds their buffer tree, before the tree and apart from the read
multiplexer's load and the scan input. CTRL.filter_en therefore reads back as
written, and no gate lands on the decision in S4, whose compare with the fill
pins is the tightest input path (+27.6 ps at the slow corner in layout run s1).

The reset enters each function at its last gate only, the NOR2 for the flag
and the AO21 for ``cfg_data[16]``. The paths of the old D, which include the
reset's path in capture mode, gain one gate. ``rst_n`` has a maximum delay of
800 ps in the capture and shift modes. A first mapping of the read-back, with
an AOI22 and a NOR2 after the old D, put two gates on that path and missed the
bound by 8 ps in both modes in a timing sign-off of its layout. The AO21
mapping meets it.

``eco/eco2/eco.tcl`` finds every net by query and writes the connections that
it derives. It stops when they differ from the committed list of spares used
(``eco/eco2/spares_used.csv``), so the list is both the record and the guard.

* Register, port and spare nets are found from their instance names: the F1
  and F2 valid bits, the filter_en register, ``cfg_data[16]``, the S4 index
  bits 32 to 37 and opcode bit 0 of port 0, the S4 configuration bits of all
  four ports, and the reset select's output.
* Nets that synthesis merged are found by the function of their fan-in: the
  four-channel AND of the configuration bits' QNs, and the AND of index bits 34
  and 35 clear. The latter is tapped because the QN nets of bits 34 and 35
  reach M7, which the change leaves alone.
* Copies of a signal through buffers and inverters are followed with their
  polarity, and the copy whose driver lies nearest the spare is taken. Reset
  copies are taken only among the reset tree's nets of four loads or fewer,
  so that each tapped net stays small.
* The filter_en register's QN loads are told apart by the registers that each
  reaches: the buffer whose tree reaches only the port filters is the port
  branch, and the load that reaches only ``cfg_data`` is the read branch.

Every net that gained or lost a pin, 26 in all (10 new, 14 existing and the
tie nets of g12 and g07), is routed again whole on M2 to M4, in a session from
the edited DEF in which every other net is held as special wiring, and its
wiring is spliced into the edited DEF. The old wiring of the touched nets
reaches M6 (among them filter_en's QN and the old D of ``cfg_data[16]``), so
the masks that change are V1 to V5 and M2 to M6. The edit is given these
layers and stops on a touched net whose old wiring leaves them. With only V1
to M3 allowed it stopped. The change draws no M1 shape of its own, and each
new V1 via lands on a cell's M1 pin. Sign-off's ``[frozen]`` table holds the
cells, their places and the fill through ``base_layers``, and M7, V6, V7, M8,
V8, M9 and V9 through its layer list. The hand-off's mask comparison, an XOR
of every GDS layer against release 1.3's GDS (``orpine_sf_masks.csv``), shows
which masks change and that M1 and every layer below it do not.

The ECO's final database sets ``dont_touch`` again on every unused spare gate,
tie cell and tie net, from release 1.3's list of spares. The spare flip-flops
stay without it, as in the base. The spare check, given the change's list,
counts 11 spares used and 357 of 368 free, 8 in g12 and 13 in g07 (sign-off
run signoff-19).

3:1 derivative
--------------

Release 1.5 is the 1.1 GHz grade in a die of 3:1, long edge north. It has
release 1.4's function, that is the frozen RTL with ECO 1's and ECO 2's
patches, synthesized with the grade's script and constraints. This is the
netlist that release 1.4's sign-off proves against the patched RTL, and here it
is laid out, so ``fill_overrun`` (see Fill overrun) is ordinary synthesized
logic and uses no spare cell. The derivative is a new layout with its own
outline, pins, floorplan, grid and spare groups. Its scripts and settings are
in ``wide_1100mhz``, its make targets are named ``wide-*``, and its sign-off
configuration is ``signoff/orpine_sf_1100mhz_wide.toml``, under the name
``orpine_sf_1100mhz_wide``. Nothing is frozen against an earlier layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Release 1.4
     - Release 1.5
   * - Clock periods, port budgets, ``rst_n`` bound, corners
     - those of the 1.1 GHz grade
     - the same
   * - Clock skew at the port registers
     - 45.45 ps
     - 45.45 ps
   * - Static drop a rail at 1.25 times peak power
     - 3%
     - 3%
   * - SLVT share, signal and power layers, utilization target
     - at most 28%, M1 to M7, M8 and M9, 54%
     - the same
   * - Die
     - 178 x 89 um, 2:1
     - 216 x 72 um, 3:1
   * - Die area
     - at most 15,842 um\ :sup:`2`
     - at most 15,842 um\ :sup:`2` (15,552 um\ :sup:`2` used)
   * - Bumps on the die
     - two rows, four a rail
     - one row at y = 25 um, two a rail
   * - North pins
     - x = 8.7 to 176.7 um, 0.432 um apart
     - x = 21.4 to 169.2 um, 0.432 and 0.288 um apart
   * - Spare groups
     - 23, release 1.3's lattice
     - 30, a lattice of its own

The function, the Orpine-SF interface with its pin order and cycle counts, the
register map, the reset sequence and the BIST are those of release 1.4.

Outline
~~~~~~~

The outline is derived from the area that release 1.3 placed. Spare run s1
placed 7,927 um\ :sup:`2` of cells, taps, macros and spares, 55.89% of its
14,184 um\ :sup:`2` core. The derivative has 30 spare groups of 2.100
um\ :sup:`2`, 63.0 um\ :sup:`2` against 48.3 um\ :sup:`2` for 23 groups, so
it places about 7,942 um\ :sup:`2`, which asks for about 14,700
um\ :sup:`2` of core at 54%. The core keeps the base's margins to the die:
2.16 um at the south edge, 1.08 um at the east and west edges and 0.72 um at
the north edge. A die of height H and width 3H then needs
(3H - 2.16)(H - 2.88) = 14,700 um\ :sup:`2`, so H is about 71.8 um.

The die is 216 x 72 um (15,552 um\ :sup:`2`, under the 15,842
um\ :sup:`2` of release 1.0's outline), and the core is 213.84 x 69.12 um
(14,780.6 um\ :sup:`2`) from (1.08, 2.16) to (214.92, 71.28) um, which is 256
rows of 3,960 sites. The floorplan script measures the netlist as the base's
floorplan does, with each flip-flop at the size of its scan twin: 5,336.0
um\ :sup:`2` of cells, 2,247.2 um\ :sup:`2` of macros and about 2,816 taps
take 51.9% of the core (layout run w1). The placed layout of run w1, spares
included, fills 53.9%, within two points of 54% in the floorplan check.

The die is less than 75 um high, so only the bump row at y = 25 um lies on it.
The four bump columns at x = 25, 75, 125 and 175 um fit within its width, and
the column at x = 225 um does not.

Pins
~~~~

The 248 channel pins keep the base's pitch of 0.432 um, nine M5 tracks.
Each channel's 62 pins must span its macro pair, and a pair (two macros of
8.36 um, an 8.97 um channel between them and a 1.08 um gap to the next pair)
needs about 26.8 um, against 62 x 0.432 = 26.784 um. The four channels are
centred on the VSS bump at x = 75 um and run from x = 21.432 to 128.568 um, so
that the macro pairs under them straddle that bump (see Power grid).

The 141 forward, fill and configuration pins follow at 0.288 um, six M5
tracks, up to x = 169.176 um. The fill pins start the S4 compare with each
port's decision register, the one boundary path that does not start at a
register, so they are packed as close to the channels as the pitch allows.
Their centres (pin order view) are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - x, um
   * - ``fill_valid``
     - 143.388
   * - ``fill_addr[0]`` to ``fill_addr[37]``
     - 143.676 to 154.332
   * - ``fill_set[0]``
     - 154.620
   * - ``fill_way[0]``
     - 156.636

At the channels' pitch ``fill_valid`` would lie at about 150.8 um, so the
packed pitch brings the fill pins about 7 um closer to the channels. In the
base the fill pins lie at x = 138 to 158 um.

The 20 south pins start 4 um east of the last channel pin, at x = 132.568 um,
and are 4.118 um apart, east of the macro row. ``clk`` is at x = 134.604 um.

Floorplan and regions
~~~~~~~~~~~~~~~~~~~~~

Each macro pair is placed by query under its channel's pins, with the same
arrangement as in the base: the snoop copy mirrored (MY) to the west and the
fill copy (R0) to the east, their pin edges facing across an 8.97 um channel,
both flush with the core's south edge. The pairs span x = 21.98 to 128.02 um,
and the VSS bump at x = 75 um lies above the 1.09 um gap between pairs 1 and 2.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - Pins centred at x, um
     - Snoop copy at x, um
     - Fill copy at x, um
   * - 0
     - 34.836
     - 21.978
     - 39.312
   * - 1
     - 61.620
     - 48.762
     - 66.096
   * - 2
     - 88.404
     - 75.546
     - 92.880
   * - 3
     - 115.188
     - 102.330
     - 119.664

The placer decided where the units stand. The table gives their registers'
places on the placed layout of run w1 (``scripts/unit_extent.py units``, 2nd
to 98th percentile of the register centres). Synthesis leaves the names of
registers and clock gates only, so the unnamed logic (24,606 cells, 2,555
um\ :sup:`2`) is not counted under any unit.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Unit
     - Registers
     - x, um
     - y, um
   * - ``u_stream``
     - 1,881
     - 5.7 to 80.5
     - 22.8 to 70.6
   * - ``sf_port_in``, ports 0 to 3
     - 56 each
     - 49.5 to 173.2
     - 54.9 to 71.1
   * - ``sf_port_filter``, ports 0 to 3
     - 175 each
     - 68.1 to 147.8
     - 26.0 to 70.9
   * - ``sf_snoop_cache``, ports 0 to 3
     - 239 each
     - 32.9 to 147.1
     - 2.8 to 50.8
   * - ``u_cfg``
     - 364
     - 106.7 to 154.1
     - 45.0 to 70.3
   * - ``u_fill_in``
     - 167
     - 86.4 to 177.6
     - 31.3 to 69.4
   * - ``u_fwd_merge``
     - 161
     - 119.1 to 153.7
     - 18.3 to 67.1
   * - ``sf_fwd_queue``, ports 0 to 3
     - 636 each
     - 146.5 to 181.1
     - 4.4 to 70.6
   * - ``u_wrap``
     - 1,101
     - 183.8 to 209.5
     - 24.7 to 67.6
   * - ``u_mbist``
     - 37
     - 90.0 to 121.0
     - 14.4 to 27.1

The stream unit went to the north-west, over pairs 0 and 1 and into the west
region, the forward queues and merge to x = 119 to 181 um, and the wrap
tracker to the east edge. The port units do not stay under their channels.
Each port's input registers spread east from its pins along the north strip,
and the four decision registers (``rsp_forwarded``) lie at x = 138 to 163 um
and y = 42 to 56 um, below the fill pins. Port 0's response pins at x = 44 to
48 um are therefore about 95 um west of its decision register (see Timing).

The regions below are those of ``make wide-density``, whose script lays them
out from the pins and macros found in the layout: a north strip 12 um deep, a
west region from the core's west edge to ``snp0_valid``, each port's slice
between its own and the next channel's first pin above the macros, each pair's
channel, and the east beyond ``fwd_valid``. Row area is the free row area of
the region, and density its share taken by cells, on the placed layout of run
w1 (measured).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Region
     - Row area, um\ :sup:`2`
     - Cells, um\ :sup:`2`
     - Density
   * - North strip
     - 2,566.1
     - 1,310.4
     - 51.1%
   * - West, x < 21.66 um
     - 1,129.1
     - 355.8
     - 31.5%
   * - Port slices 0 to 3
     - 587.0, 587.0, 587.0, 584.9
     - 366.4, 358.2, 308.9, 367.7
     - 62.4, 61.0, 52.6, 62.9%
   * - Pair channels 0 to 3
     - 192.3 each
     - 114.8, 80.9, 118.2, 115.9
     - 59.7, 42.1, 61.5, 60.3%
   * - East, x > 128.7 um
     - 4,890.9
     - 2,223.1
     - 45.5%

Every region stays under the script's bar of 65%. The densest 10 um bin, at
(20, 50) um in the stream unit, is at 70.3%.

Power grid
~~~~~~~~~~

The bumps keep the base's 50 um grid, offset 25 um from the lower-left corner
and alternating by column, and only its row at y = 25 um lies on the die. Each
rail therefore has two bumps, and every current flows to them sideways.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - Bumps, x and y in um
     - Pads
   * - VDD
     - (25, 25), (125, 25)
     - three M9 straps under each, the bump point on the middle one
   * - VSS
     - (75, 25), (175, 25)
     - the same

The current of each bump follows from where the power lies, before any
property of the grid enters. Release 1.4's power by unit at the peak workload
(sign-off run signoff-20, 34.76 mW with 2.2 mW a macro) is shared over the
cells of the placed layout of run w1 by area within each unit, as the grid
screen shares it, and the clock tree's power is shared equally among the
clock pins. Each cell's current is then given to the nearest bump of each
rail in x. The command is::

    python3 scripts/unit_extent.py bumps build/wide/flow/results/asap7/orpine_sf/base/3_place.def \
      --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
      --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
      --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
      --lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef \
      --power build/signoff/orpine_sf_1100mhz_eco2/power/instances.tsv \
      --config signoff/orpine_sf_1100mhz_wide.toml --macro-mw 2.2

The table gives its result at 1.25 times the peak, 43.45 mW at 0.70 V, which
is 62.1 mA a rail. The moment is the sum of each current times its distance
in x from the bump, on each side. The sideways drop on a given set of straps
grows with it. These figures are derived from the placed layout and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 26 26

   * - Bump
     - Current
     - Macros on it
     - West: current, moment, reach
     - East: current, moment, reach
   * - VDD, x = 25 um
     - 24.3 mA
     - 4, 16.6 mA
     - 2.2 mA, 23 mA um, 20.8 um
     - 22.1 mA, 522 mA um, 50.0 um
   * - VDD, x = 125 um
     - 37.7 mA
     - 4, 16.6 mA
     - 23.9 mA, 557 mA um, 50.0 um
     - 13.8 mA, 444 mA um, 87.5 um
   * - VSS, x = 75 um
     - 48.2 mA
     - 8, 33.3 mA
     - 24.3 mA, 718 mA um, 70.8 um
     - 23.9 mA, 639 mA um, 50.0 um
   * - VSS, x = 175 um
     - 13.8 mA
     - none
     - 10.8 mA, 299 mA um, 50.0 um
     - 3.1 mA, 52 mA um, 37.5 um

The power lies mostly between x = 25 and 125 um (12.4 mW between 25 and 75
um and 13.4 mW between 75 and 125 um at the peak), where the macros are. The
VSS bump at x = 75 um is the nearest VSS bump for every macro and for the
logic from the west edge to x = 125 um, so it carries 78% of its rail and the
two largest moments, and current reaches it from up to 70.8 um to the west,
where no VSS bump lies. By current the plan therefore named VSS the binding
rail (design review, row W3). On VDD the bump at x = 125 um carries the most,
and it alone feeds the east region, up to 87.5 um away.

The grid above M7 is drawn for these currents. M9 straps of 3.8 um repeat
every 5 um, three under each pad on its net and the rest alternating, as in
the base, because the deck flags M9 wider than 4 um (M9.W.5). M8 straps of 2
um repeat every 3.04 um, two thirds of the layer, and their nets follow the
bumps. West of x = 75 um two straps in three are VSS. Between x = 75 and 125
um the straps alternate, because each rail has a bump at one end there. East
of x = 125 um two straps in three are VDD, whose current flows east from the
bump at x = 125 um with no VDD bump beyond. M7 to M5 and the macro straps are
those of the base.

Most of the drop builds up sideways on M8, so each side's moment divided by
its rail's share of M8 on that side ranks the sides. The bias gives VDD only
one strap in three between x = 25 and 75 um, where its bump at x = 25 um
feeds four macros and the stream unit. That side ranks first, ahead of the
VSS bump's east side, which has half of the straps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Side
     - Moment, mA um
     - Share of M8
     - Moment over share
   * - VDD, x = 25 um, east
     - 522
     - 1/3
     - 1,566
   * - VSS, x = 75 um, east
     - 639
     - 1/2
     - 1,278
   * - VDD, x = 125 um, west
     - 557
     - 1/2
     - 1,114
   * - VSS, x = 75 um, west
     - 718
     - 2/3
     - 1,077
   * - VSS, x = 175 um, west
     - 299
     - 1/3
     - 897
   * - VDD, x = 125 um, east
     - 444
     - 2/3
     - 666

The plan's sheet model gave about 3.3% on VSS with the pairs placed from the
west edge, and about 2.6% on VSS and 2.7% on VDD with the pairs straddling x =
75 um, at 1.25 times the peak (estimates). The grid screen (``make
wide-grid-estimate``), which solves the whole grid of the placed layout fed at
the bumps alone with release 1.4's power table of signoff-20, and sign-off's
IR check on the routed layout gave, at 1.25 times the peak:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Layout and check
     - VDD
     - VSS
   * - Run w0, placed without spares, grid screen (estimate)
     - 1.87%
     - 1.94%
   * - Run w1, placed with spares, grid screen (estimate)
     - 1.91%
     - 2.32%
   * - Run w1, routed, IR map of sign-off run signoff-25
     - 2.48%
     - 1.99%

Sign-off measured 1.99% on VDD and 1.60% on VSS at the peak workload itself,
against the bar of 2.4%, with 34.66 mW and each macro at 2.2 mW (estimate).
Its worst VDD point is the leaf buffer ``clkbuf_leaf_61_clk`` at (63.7, 33.8)
um, in port 1's macro channel, between the VDD bump at x = 25 um and x = 75
um, and its worst VSS point is ``clkbuf_leaf_109_clk`` at (112.9, 34.0) um,
east of the VSS bump at x = 75 um. Both lie on the two sides that rank first
above. The grid screen ranked the rails the other way, with its worst VSS
point in port 0's channel at (37.1, 34.0) um and its worst VDD point at (90.9,
33.8) um, and it read VDD 0.57 points under sign-off. VDD, not VSS, is the
binding rail of the derivative, with 0.52 points left under 3% at 1.25 times
the peak.

Spares
~~~~~~

The derivative has 30 groups of release 1.3's mix (see Spare cells), 540
cells in 63.0 um\ :sup:`2`, 0.43% of the core, with 60 spare flip-flops on the
chains. Release 1.3's lattice, rows 18 um and groups 36 um apart, would give
this core 22 groups and leave the lower core too far from them, because the
macro pairs take about half of its height. The derivative's hook
(``wide_1100mhz/spares.tcl``) lays its own lattice with release 1.3's group
procedures:

* rows 14 um apart, the first 5 um below the core's north edge,
* groups 34 um apart, the first 6 um inside the core's west edge, with every
  second row shifted east by 17 um,
* lattice points on a macro pair or within 2 um of it dropped, and one group in
  each pair's channel instead,
* a group added inside any core corner that lies more than 16 um from every
  group.

On this core the lattice gives 26 groups and the channels 4, and no corner
needs one of its own (layout run w1). The groups are named ``spare_g00`` to
``spare_g29``. The spare check takes the number of groups from the hand-off
spare list (``SPARE_LIST``), so the list of the derivative sets 30, and it
refuses a list that is missing, empty, malformed, has a gap, or lacks or adds
a group against the layout.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Reach, x plus y from a logic cell to a group's centre
     - Worst
     - 95th percentile
   * - Bar
     - 26.0 um
     - 19.0 um
   * - Release 1.3's lattice on this core, 22 groups (estimate)
     - 35.6 um
     - 21.1 um
   * - The derivative's lattice on this core, 30 groups (estimate)
     - 23.6 um
     - 16.9 um
   * - Run w1, placed (measured)
     - 23.60 um
     - 15.77 um
   * - Run w1, final (measured)
     - 23.41 um
     - 15.79 um

The estimates are ``scripts/spare_reach.py`` over the free core sampled every
0.5 um, with the core and macro places of run w1. Release 1.3's lattice
leaves its farthest point south-west of the first pair, at (15.6, 2.2) um, and
the north-east corner 33.8 um from its nearest group. The measured figures are
the spare check's, from every logic cell of the placed and final layouts.

Scan and clock
~~~~~~~~~~~~~~

The scan and clock hooks are the base's. After global placement the spare
groups are placed, and release 1.0's hook then stitches eight chains by
location, the spare flip-flops among them. After the clock tree the frozen
post-clock-tree hook stitches every chain again by clock leaf. The final
layout of run w1 has 8,201 scan flip-flops (8,141 of the design and 60 spares)
in seven chains of 1,025 and one of 1,026 flip-flops, and 7,661 of its 8,193
shift paths stay on one leaf.

The tree is built by the base's pre- and post-clock-tree hooks with the flow's
settings of release 1.0. In run w1 it drives 8,217 sinks, the 16 macro clock
pins among them, through 695 buffers, 590 of them leaf buffers, 5 to 7 levels
deep. The tree builder's own estimate is 248.2 to 277.0 ps of latency and 28.7
ps of skew over all sinks. The port registers are not kept near their pins by
this floorplan (see Floorplan and regions), so their skew is judged by the own
clock-skew check against the 45.45 ps bar, from sign-off's parasitics, as in
the grade. On run w1 the 415 port registers lie within 12.7 ps of the mean
arrival of 245.9 ps at the slow corner, and within 9.0 ps at the fast corner
(sign-off run signoff-25).

Timing
~~~~~~

The table compares the worst setup slack of each path class at the slow
corner on the final layouts, from the path classes on the flow's extraction
(``make grade-paths``, ``make spares-paths`` and ``make wide-paths`` with
``6_final``). Release 1.2 is grade run g1 and release 1.3 spare run s1.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Class (slack in ps)
     - Release 1.2
     - Run s1
     - Run w1
   * - Snoop and fill inputs (S4 compare with the fill pins)
     - +16.2
     - +27.6
     - +38.1
   * - Outputs
     - +64.0
     - +50.5
     - +82.2
   * - Snoop addresses into the stream unit (S1 to S2)
     - +332.4
     - +293.5
     - +356.9
   * - Stream matches to the ports (S3)
     - +373.2
     - +364.2
     - +256.5, a scan path
   * - Stream compares (S2 to S3)
     - +62.8
     - +67.3
     - +72.9
   * - Affinity scores (F2 to F3)
     - +23.7
     - +35.3
     - +39.1
   * - Affinity update (F3)
     - +32.2
     - +56.1
     - +52.3
   * - Macro read
     - +217.7
     - +219.9
     - +141.2
   * - Macro write, snoop cache control
     - +30.9
     - +43.2
     - +20.7
   * - Forward ready
     - +35.7
     - +37.2
     - +45.7
   * - Forward merge
     - +34.2
     - +29.3
     - +45.7
   * - Forward queues
     - +94.0
     - +94.3
     - +105.3
   * - Configuration
     - +78.8
     - +122.5
     - +107.0
   * - Range compares
     - +21.9
     - +26.4
     - +7.9
   * - All
     - +16.2
     - +26.4
     - +7.9

The S4 compare gained 10.5 ps against run s1, with every decision register at
x = 138 to 163 um and y = 42 to 56 um, below the fill pins. The outputs class
gained too, although port 0's response now leaves its decision register about
95 um east of its pins. The range compares lost 18.5 ps and are the tightest
class. Their worst path is the compare of port 1's S1 address with a range
bound, some 20 gate levels from ``slice[1].u_port_in.s1_addr[0]`` to
``u_range.range_hit_s2[1]``, which lie 14 um apart. On the flow's extraction
the clock reaches the capture register 36.8 ps before the launch register
(224.7 against 261.5 ps), of which 7.6 ps returns as common path pessimism, so
the path has about 29 ps less than a balanced tree would give it. The macro
read class lost 78.7 ps on a path from the read pins of port 0's fill copy to
the BIST unit's fail flag some 50 um east, and the macro write class 22.5 ps
on a path from the BIST unit's busy register. The worst path of the stream
matches class at the final layout ends at ``scan_out[1]``, because chain 1
ends on a stream match register, so that figure is not that of a match path
(+415.9 ps on the placed layout).

Sign-off's slack check on the routed layout of run w1 (``make
wide-signoff-timing``, and again in sign-off run signoff-25, on sign-off's
parasitics) gave +16.3 ps of setup at SS and +8.1 ps of hold at FF, against
+28.5 and +10.6 ps for release 1.4 (sign-off run signoff-20). Its worst setup
path is the same range compare, from ``slice[1].u_port_in.s1_addr[1]`` to
``u_range.range_hit_s2[1]``, and its worst hold path a shift path from the
spare flip-flop ``spare_g25_sdfh_0`` into the wrap tracker. The ``rst_n``
bound keeps +78.8 ps in the shift mode.

Low-power build
---------------

The low-power build is release 1.4's slice, with release 1.4's function,
footprint, pins, macro places, bumps, grid and spare lattice, drawing less at
the peak workload. Its scripts are in ``lowpower_1100mhz/`` and its make
targets are ``lowpower-*``. The peak workload (``+test=workload`` of release
1.4's bench at 0.909 ns) drives four snoops into the slice every cycle, a fill
every second cycle and one forward every cycle, and makes no insert.

Clock gates
~~~~~~~~~~~

In release 1.4, 2,790 flip-flops were clocked every cycle and drew 5.66 of the
6.98 mW of all flip-flops, mostly at their clock pins. Some of them load every
cycle although every reader takes their content only under a valid. The build
gives these registers a clock gate through the design's wrapper
(``sf_clock_gate``, test enable on ``scan_en``), one gate for each group of
bits that share a valid. The change is an RTL patch after freeze,
``lowpower_1100mhz/clock_gates.patch``, applied after ECO 1's and ECO 2's
patches to the build's own copy of the sources. It changes no port.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 27 25

   * - Registers
     - Bits
     - Gates
     - Gate enable
     - Read under
   * - ``f1_addr``, ``f1_set``, ``f1_way`` (fill input)
     - 48
     - 1
     - ``rst | fill_valid``
     - ``f1_valid``
   * - ``f2_addr``, ``f3_addr``, ``f4_addr`` (fill input)
     - 3 x 38
     - 3
     - ``rst | f1_valid``, ``f2_valid``, ``f3_valid``
     - ``f2_valid`` to ``f4_valid``
   * - ``lookup_row_s3`` (each snoop cache)
     - 4 x 64
     - 4
     - ``rst | lookup_s2``
     - ``lookup_s3``
   * - ``history1_addr`` to ``history3_addr`` (each snoop cache)
     - 4 x 114
     - 12
     - ``rst | insert_valid``, ``history1_valid``, ``history2_valid``
     - ``history1_valid`` to ``history3_valid``
   * - ``buffer_addr``, ``buffer_ways`` (each snoop cache)
     - 4 x 40
     - 4
     - ``rst | (candidate_valid & removal)``
     - ``buffer_valid``
   * - ``insert_addr``, ``insert_lookup_hit``, ``insert_ways`` (forward merge)
     - 41
     - 1
     - ``rst | (fwd_valid & |out_insert)``
     - ``insert_valid``
   * - ``skid_data``, ``skid_insert`` (forward merge)
     - 56
     - 1
     - ``rst | (take & fwd_valid & ~fwd_ready)``
     - ``skid_valid``

Each enable holds the reset, so every gated register loads in reset and is
known from then on, as the four-state reset run requires. The buffer's and
the insert's enables leave out the terms that only clear their valid (the
drop terms, and ``fwd_ready``), so they open in a few more cycles than the
valid is set, and the enable does not wait for the insert compares or for the
port. The skid register's enable keeps ``fwd_ready``, since without it the gate
would open in every cycle of the peak workload. A gated register now holds
its last value between loads where it followed its source before, so the
fill input's ``f*_addr`` outputs differ from release 1.4's where no reader
looks, and the snoop caches' history and buffer registers, which reach only
the macros' write port, differ in cycles where the write is not enabled. The
unit proofs (``make lowpower-proofs``) show each changed unit equal to its
released self wherever a reader looks.

The snoop pipeline (``s1_addr`` to ``s4_addr`` and their kin) keeps its
clock. A snoop arrives on every port in every cycle of the peak workload, so
an enable there saves nothing at the peak and costs a gate's clock pin, and
the S1 address registers start the tightest paths of the grade.

Synthesis, placement and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build synthesizes the patched RTL with a script of its own, because the
grade's is locked. It reads the workload's activity from a dump of the ports
and builds with a weight of 0.1 on power, under the grade's register policy,
so that sign-off's rtl check can follow. A weight of 1 saved 0.39 mW more but
filled the placed core to 56.5%, over the floorplan check's 56%. Inferred clock
gates are off, since no step would tie their test enable to ``scan_en``, and
the netlist's 250 clock gates are the RTL's own: 224 of release 1.4 and 26
new.

Placement, repair, the clock tree and global routing price the workload's
power from the same dump. On the global routes, cells off the critical paths
are downsized or moved to a higher threshold voltage where that leaves 12 ps
of setup at the estimate. The clock tree is the grade's default tree:
larger leaf clusters (32 sinks within 60 um) built 827 buffers against 744 and
drew 0.23 mW more, so they were not kept. The floorplan, macros, grid, pins,
spare lattice and scan hooks are release 1.3's, held against release 1.4's
final layout by sign-off's ``[frozen]`` check (ports, pins, pin order and
outline).

Timing
~~~~~~

The table compares the worst setup slack of each path class at the slow
corner on the flow's extraction of the final layouts (``make spares-paths``
and ``make lowpower-paths`` with ``6_final``). Release 1.4's figures are those
of release 1.3's layout, spare run s1, whose paths ECO 2 did not change.

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - Class (slack in ps)
     - Run s1
     - Run lp2
   * - Snoop and fill inputs (S4 compare with the fill pins)
     - +27.6
     - +33.3
   * - Outputs
     - +50.5
     - +66.0
   * - Stream compares (S2 to S3)
     - +67.3
     - +89.7
   * - Affinity scores (F2 to F3)
     - +35.3
     - +32.5
   * - Affinity update (F3)
     - +56.1
     - +36.2
   * - Macro write, snoop cache control
     - +43.2
     - +56.7, +50.3
   * - Forward ready
     - +37.2
     - +44.7
   * - Forward merge
     - +29.3
     - +28.5
   * - Forward queues
     - +94.3
     - +118.5
   * - Configuration
     - +122.5
     - +110.3
   * - Range compares
     - +26.4
     - +31.2
   * - All
     - +26.4
     - +28.5

One new enable is the worst path of its class: the skid gate's, from the
``fwd_ready`` port through two gates to the gate's latch, with +44.7 ps (the
forward ready class). The fill input's enable comes from the
``fill_valid`` port through one gate, and the other new enables from registers
one or two gate levels away. Sign-off's slack check on run
lp2 (signoff-35, on sign-off's parasitics) gave +37.2 ps of setup at SS and
+10.5 ps of hold at FF, against the build's floors of +10 and +6 ps and
release 1.4's +28.5 and +10.6 ps.

Low-power build in the 3:1 outline
----------------------------------

The 3:1 low-power build is the low-power build's slice (release 1.6's
function and clock gates) laid out in release 1.5's slot: the 216 x 72 um
die, its pins, pin order, bump row, macro places and spare lattice. Its
scripts are in ``wide_lowpower_1100mhz/`` and its make targets are
``wide-lowpower-*``. Sign-off's ``[frozen]`` check holds its ports, pins, pin
order and outline against release 1.5's final layout. The grid straps inside
the die, the placement and the clock tree are new, so the top level must take
this build's clock latency, IR map and power.

Synthesis
~~~~~~~~~

The build runs the low-power build's synthesis script in a folder of its own
with a power weight of 1. The 3:1 outline leaves the room that the 2:1 one
did not: the placed core is at 54.4%, against 56.0% for the low-power build
at a weight of 0.1, and the weight of 1 draws 0.12 mW less than 0.1 in this
outline.

Placement guides
~~~~~~~~~~~~~~~~

Two guides are laid before global placement by
``wide_lowpower_1100mhz/place_guides.tcl``. Each is an inclusive region, so
other cells may stand in it too, and both are found from the layout by query.

The BIST unit drives and reads all eight macros. Its 37 registers are held in
a 20 x 6.5 um box just above the macro halo, centred on the mean x of the
macros' pin edges (75.0 um), where the longest reach to a pin edge is least.

Each port's decision register (``rsp_forwarded``) ends the S4 compare with
the fill pins (``s4_pin_match``), which starts at ``fill_addr`` with its
500 ps input budget and is the tightest input path of the slice. The four
registers are held in one box under the west end of the fill pins (x = 135.4
to 151.4 um, the north 13 um of the core). The script could let a register
stand west of the fill pins, toward its own response pins, by a set reach,
and the reach is 0. A response output is registered and has a 400 ps
budget, so a register moved toward its pins gains no slack, while each
micron west costs the S4 compare about 0.47 ps, and the layout keeps only
5 ps of setup above its +25 ps floor at sign-off. The response pins therefore
lie west of their registers:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - Register at x, y (um)
     - To its response pin (x plus y)
     - To ``fill_valid``
   * - 0
     - 135.4, 58.6
     - 100.8 um
     - 21.3 um
   * - 1
     - 135.6, 60.5
     - 72.3 um
     - 19.2 um
   * - 2
     - 135.4, 60.2
     - 45.6 um
     - 19.7 um
   * - 3
     - 136.0, 59.1
     - 20.4 um
     - 20.2 um

Power grid
~~~~~~~~~~

The grid is release 1.5's, bumps to rails, except for the share of the M8
straps that each rail takes (``wide_lowpower_1100mhz/pdn.tcl``). Each rail's
current flows sideways from its two bumps on the one row. In each region
between bump columns, VDD takes the share of the M8 tracks that its current
moment (current times distance from its feeding bump) has of both rails', so
that both rails drop about as much across the region. From the placed layout
of this netlist with its own power table at 1.25 times the peak, the moments
west of the VSS bump at x = 75 um are 547 mA um for VDD and 637 for VSS, and
east of the VDD bump at x = 125 um 226 and 179. Between the columns the
moments would give VDD 0.47, but the VDD peak west of x = 75 um draws on both
VDD bumps, and a share of 0.60 there read 0.05 points less VDD drop on the
grid screen.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Region
     - VDD share of M8, release 1.5
     - This build
   * - West of x = 75 um
     - 0.33
     - 0.46
   * - x = 75 to 125 um
     - 0.50
     - 0.60
   * - East of x = 125 um
     - 0.67
     - 0.56

Each rail's drop is held to 2.2% at 1.25 times the peak, 0.8 points under the
specification's 3%, which is 1.76% at the peak in sign-off's terms.

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

The tree is the default tree of the low-power build, without larger leaf
clusters. A step that delays the range unit's capture leaves after the tree
(``wide_lowpower_1100mhz/balance_clock.tcl``) was tried and is left out: the
repair after the tree spent the setup that it gave back on smaller cells, and
hold at FF fell. It runs only in its trial layout (``make
wide-lowpower-balance-trial``).

Hold keeps 16 ps in hand in the flow, not 11. Sign-off references the snoop
inputs' budget to the tree's earliest leaf and reads their hold about 5 ps
under the flow, which times them against the tree's mean arrival.
