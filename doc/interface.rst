Orpine-SF interface
===================

This is what you see at the ports and registers of the Orpine-SF slice,
``orpine_sf``. Every port is synchronous to ``clk`` except ``rst_n``, which is
asynchronous. Cycle s is the cycle in which a snoop or slice packet is valid at
the pins, sampled at the edge ending s, and cycle f is the same for a fill. The
design behind the ports is described in the Orpine-SF specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 9 16 38

   * - Port (P = 0 to 3)
     - Dir
     - Bits
     - Edge
     - Budget
     - Meaning
   * - ``snpP_valid``
     - in
     - 1
     - north
     - input 400 ps
     - a snoop or slice packet is presented on channel P
   * - ``snpP_addr[37:0]``
     - in
     - 38
     - north
     - input 400 ps
     - line address, or register index and data for a slice packet
   * - ``snpP_opcode[3:0]``
     - in
     - 4
     - north
     - input 400 ps
     - opcode, see Opcodes
   * - ``snpP_rid[7:0]``
     - in
     - 8
     - north
     - input 400 ps
     - requester ID, returned with the response
   * - ``snpP_credit``
     - out
     - 1
     - north
     - output 400 ps
     - one credit of channel P returned in this cycle
   * - ``rspP_valid``
     - out
     - 1
     - north
     - output 400 ps
     - a snoop response of channel P
   * - ``rspP_rid[7:0]``
     - out
     - 8
     - north
     - output 400 ps
     - requester ID of the snoop answered
   * - ``rspP_forwarded``
     - out
     - 1
     - north
     - output 400 ps
     - 1 when the snoop was queued for the L1, 0 when it was filtered
   * - ``fwd_valid``
     - out
     - 1
     - north
     - output 500 ps
     - a forwarded snoop is offered
   * - ``fwd_addr[37:0]``
     - out
     - 38
     - north
     - output 500 ps
     - its line address
   * - ``fwd_opcode[2:0]``
     - out
     - 3
     - north
     - output 500 ps
     - its opcode bits 2:0
   * - ``fwd_rid[7:0]``
     - out
     - 8
     - north
     - output 500 ps
     - its requester ID
   * - ``fwd_ready``
     - in
     - 1
     - north
     - input 500 ps
     - the agent takes the forward offered in this cycle
   * - ``fill_valid``
     - in
     - 1
     - north
     - input 500 ps
     - a fill is presented
   * - ``fill_addr[37:0]``
     - in
     - 38
     - north
     - input 500 ps
     - line address of the fill
   * - ``fill_set[6:0]``
     - in
     - 7
     - north
     - input 500 ps
     - L1 set that receives the line
   * - ``fill_way[2:0]``
     - in
     - 3
     - north
     - input 500 ps
     - L1 way that receives the line
   * - ``cfg_valid``
     - out
     - 1
     - north
     - output 450 ps
     - a configuration answer
   * - ``cfg_rid[7:0]``
     - out
     - 8
     - north
     - output 450 ps
     - requester ID of the slice packet answered
   * - ``cfg_data[31:0]``
     - out
     - 32
     - north
     - output 450 ps
     - read data, or 0 for a write
   * - ``clk``
     - in
     - 1
     - south
     -
     - 1.0 GHz mesh clock, or the 100 MHz tester clock in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous
     - reset, active low
   * - ``scan_en``
     - in
     - 1
     - south
     - shift 10 ns
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - south
     - shift 10 ns
     - test mode, bypasses the reset synchronizer
   * - ``scan_in[7:0]``
     - in
     - 8
     - south
     - shift 10 ns
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - south
     - shift 10 ns
     - scan chain outputs, 0 in the RTL

The budgets are the external delays at the 1.0 GHz clock, in the func and
capture modes. Each snoop channel has 51 input bits, the forward channel 50
output bits, the fill channel 49 bits and the configuration answer 41 bits.

Pin order
---------

The 389 north pins run west to east in this order, each bus LSB first:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Position
     - Pin
   * - 62P
     - ``snpP_valid``
   * - 62P + 1 + i
     - ``snpP_addr[i]``, i = 0 to 37
   * - 62P + 39 + i
     - ``snpP_opcode[i]``, i = 0 to 3
   * - 62P + 43 + i
     - ``snpP_rid[i]``, i = 0 to 7
   * - 62P + 51
     - ``snpP_credit``
   * - 62P + 52
     - ``rspP_valid``
   * - 62P + 53 + i
     - ``rspP_rid[i]``, i = 0 to 7
   * - 62P + 61
     - ``rspP_forwarded``
   * - 248
     - ``fwd_valid``
   * - 249 + i
     - ``fwd_addr[i]``, i = 0 to 37
   * - 287 + i
     - ``fwd_opcode[i]``, i = 0 to 2
   * - 290 + i
     - ``fwd_rid[i]``, i = 0 to 7
   * - 298
     - ``fwd_ready``
   * - 299
     - ``fill_valid``
   * - 300 + i
     - ``fill_addr[i]``, i = 0 to 37
   * - 338 + i
     - ``fill_set[i]``, i = 0 to 6
   * - 345 + i
     - ``fill_way[i]``, i = 0 to 2
   * - 348
     - ``cfg_valid``
   * - 349 + i
     - ``cfg_rid[i]``, i = 0 to 7
   * - 357 + i
     - ``cfg_data[i]``, i = 0 to 31

The table below lists every pin in order, the 389 north and the 20 south pins,
six to a row. The position is that of the first pin in the row, counted from 0
at the west end of its edge.

=====  ========  ==============================================================================================================
Edge   Position  Pins, west to east
=====  ========  ==============================================================================================================
north         0  snp0_valid         snp0_addr[0]       snp0_addr[1]       snp0_addr[2]       snp0_addr[3]       snp0_addr[4]
north         6  snp0_addr[5]       snp0_addr[6]       snp0_addr[7]       snp0_addr[8]       snp0_addr[9]       snp0_addr[10]
north        12  snp0_addr[11]      snp0_addr[12]      snp0_addr[13]      snp0_addr[14]      snp0_addr[15]      snp0_addr[16]
north        18  snp0_addr[17]      snp0_addr[18]      snp0_addr[19]      snp0_addr[20]      snp0_addr[21]      snp0_addr[22]
north        24  snp0_addr[23]      snp0_addr[24]      snp0_addr[25]      snp0_addr[26]      snp0_addr[27]      snp0_addr[28]
north        30  snp0_addr[29]      snp0_addr[30]      snp0_addr[31]      snp0_addr[32]      snp0_addr[33]      snp0_addr[34]
north        36  snp0_addr[35]      snp0_addr[36]      snp0_addr[37]      snp0_opcode[0]     snp0_opcode[1]     snp0_opcode[2]
north        42  snp0_opcode[3]     snp0_rid[0]        snp0_rid[1]        snp0_rid[2]        snp0_rid[3]        snp0_rid[4]
north        48  snp0_rid[5]        snp0_rid[6]        snp0_rid[7]        snp0_credit        rsp0_valid         rsp0_rid[0]
north        54  rsp0_rid[1]        rsp0_rid[2]        rsp0_rid[3]        rsp0_rid[4]        rsp0_rid[5]        rsp0_rid[6]
north        60  rsp0_rid[7]        rsp0_forwarded     snp1_valid         snp1_addr[0]       snp1_addr[1]       snp1_addr[2]
north        66  snp1_addr[3]       snp1_addr[4]       snp1_addr[5]       snp1_addr[6]       snp1_addr[7]       snp1_addr[8]
north        72  snp1_addr[9]       snp1_addr[10]      snp1_addr[11]      snp1_addr[12]      snp1_addr[13]      snp1_addr[14]
north        78  snp1_addr[15]      snp1_addr[16]      snp1_addr[17]      snp1_addr[18]      snp1_addr[19]      snp1_addr[20]
north        84  snp1_addr[21]      snp1_addr[22]      snp1_addr[23]      snp1_addr[24]      snp1_addr[25]      snp1_addr[26]
north        90  snp1_addr[27]      snp1_addr[28]      snp1_addr[29]      snp1_addr[30]      snp1_addr[31]      snp1_addr[32]
north        96  snp1_addr[33]      snp1_addr[34]      snp1_addr[35]      snp1_addr[36]      snp1_addr[37]      snp1_opcode[0]
north       102  snp1_opcode[1]     snp1_opcode[2]     snp1_opcode[3]     snp1_rid[0]        snp1_rid[1]        snp1_rid[2]
north       108  snp1_rid[3]        snp1_rid[4]        snp1_rid[5]        snp1_rid[6]        snp1_rid[7]        snp1_credit
north       114  rsp1_valid         rsp1_rid[0]        rsp1_rid[1]        rsp1_rid[2]        rsp1_rid[3]        rsp1_rid[4]
north       120  rsp1_rid[5]        rsp1_rid[6]        rsp1_rid[7]        rsp1_forwarded     snp2_valid         snp2_addr[0]
north       126  snp2_addr[1]       snp2_addr[2]       snp2_addr[3]       snp2_addr[4]       snp2_addr[5]       snp2_addr[6]
north       132  snp2_addr[7]       snp2_addr[8]       snp2_addr[9]       snp2_addr[10]      snp2_addr[11]      snp2_addr[12]
north       138  snp2_addr[13]      snp2_addr[14]      snp2_addr[15]      snp2_addr[16]      snp2_addr[17]      snp2_addr[18]
north       144  snp2_addr[19]      snp2_addr[20]      snp2_addr[21]      snp2_addr[22]      snp2_addr[23]      snp2_addr[24]
north       150  snp2_addr[25]      snp2_addr[26]      snp2_addr[27]      snp2_addr[28]      snp2_addr[29]      snp2_addr[30]
north       156  snp2_addr[31]      snp2_addr[32]      snp2_addr[33]      snp2_addr[34]      snp2_addr[35]      snp2_addr[36]
north       162  snp2_addr[37]      snp2_opcode[0]     snp2_opcode[1]     snp2_opcode[2]     snp2_opcode[3]     snp2_rid[0]
north       168  snp2_rid[1]        snp2_rid[2]        snp2_rid[3]        snp2_rid[4]        snp2_rid[5]        snp2_rid[6]
north       174  snp2_rid[7]        snp2_credit        rsp2_valid         rsp2_rid[0]        rsp2_rid[1]        rsp2_rid[2]
north       180  rsp2_rid[3]        rsp2_rid[4]        rsp2_rid[5]        rsp2_rid[6]        rsp2_rid[7]        rsp2_forwarded
north       186  snp3_valid         snp3_addr[0]       snp3_addr[1]       snp3_addr[2]       snp3_addr[3]       snp3_addr[4]
north       192  snp3_addr[5]       snp3_addr[6]       snp3_addr[7]       snp3_addr[8]       snp3_addr[9]       snp3_addr[10]
north       198  snp3_addr[11]      snp3_addr[12]      snp3_addr[13]      snp3_addr[14]      snp3_addr[15]      snp3_addr[16]
north       204  snp3_addr[17]      snp3_addr[18]      snp3_addr[19]      snp3_addr[20]      snp3_addr[21]      snp3_addr[22]
north       210  snp3_addr[23]      snp3_addr[24]      snp3_addr[25]      snp3_addr[26]      snp3_addr[27]      snp3_addr[28]
north       216  snp3_addr[29]      snp3_addr[30]      snp3_addr[31]      snp3_addr[32]      snp3_addr[33]      snp3_addr[34]
north       222  snp3_addr[35]      snp3_addr[36]      snp3_addr[37]      snp3_opcode[0]     snp3_opcode[1]     snp3_opcode[2]
north       228  snp3_opcode[3]     snp3_rid[0]        snp3_rid[1]        snp3_rid[2]        snp3_rid[3]        snp3_rid[4]
north       234  snp3_rid[5]        snp3_rid[6]        snp3_rid[7]        snp3_credit        rsp3_valid         rsp3_rid[0]
north       240  rsp3_rid[1]        rsp3_rid[2]        rsp3_rid[3]        rsp3_rid[4]        rsp3_rid[5]        rsp3_rid[6]
north       246  rsp3_rid[7]        rsp3_forwarded     fwd_valid          fwd_addr[0]        fwd_addr[1]        fwd_addr[2]
north       252  fwd_addr[3]        fwd_addr[4]        fwd_addr[5]        fwd_addr[6]        fwd_addr[7]        fwd_addr[8]
north       258  fwd_addr[9]        fwd_addr[10]       fwd_addr[11]       fwd_addr[12]       fwd_addr[13]       fwd_addr[14]
north       264  fwd_addr[15]       fwd_addr[16]       fwd_addr[17]       fwd_addr[18]       fwd_addr[19]       fwd_addr[20]
north       270  fwd_addr[21]       fwd_addr[22]       fwd_addr[23]       fwd_addr[24]       fwd_addr[25]       fwd_addr[26]
north       276  fwd_addr[27]       fwd_addr[28]       fwd_addr[29]       fwd_addr[30]       fwd_addr[31]       fwd_addr[32]
north       282  fwd_addr[33]       fwd_addr[34]       fwd_addr[35]       fwd_addr[36]       fwd_addr[37]       fwd_opcode[0]
north       288  fwd_opcode[1]      fwd_opcode[2]      fwd_rid[0]         fwd_rid[1]         fwd_rid[2]         fwd_rid[3]
north       294  fwd_rid[4]         fwd_rid[5]         fwd_rid[6]         fwd_rid[7]         fwd_ready          fill_valid
north       300  fill_addr[0]       fill_addr[1]       fill_addr[2]       fill_addr[3]       fill_addr[4]       fill_addr[5]
north       306  fill_addr[6]       fill_addr[7]       fill_addr[8]       fill_addr[9]       fill_addr[10]      fill_addr[11]
north       312  fill_addr[12]      fill_addr[13]      fill_addr[14]      fill_addr[15]      fill_addr[16]      fill_addr[17]
north       318  fill_addr[18]      fill_addr[19]      fill_addr[20]      fill_addr[21]      fill_addr[22]      fill_addr[23]
north       324  fill_addr[24]      fill_addr[25]      fill_addr[26]      fill_addr[27]      fill_addr[28]      fill_addr[29]
north       330  fill_addr[30]      fill_addr[31]      fill_addr[32]      fill_addr[33]      fill_addr[34]      fill_addr[35]
north       336  fill_addr[36]      fill_addr[37]      fill_set[0]        fill_set[1]        fill_set[2]        fill_set[3]
north       342  fill_set[4]        fill_set[5]        fill_set[6]        fill_way[0]        fill_way[1]        fill_way[2]
north       348  cfg_valid          cfg_rid[0]         cfg_rid[1]         cfg_rid[2]         cfg_rid[3]         cfg_rid[4]
north       354  cfg_rid[5]         cfg_rid[6]         cfg_rid[7]         cfg_data[0]        cfg_data[1]        cfg_data[2]
north       360  cfg_data[3]        cfg_data[4]        cfg_data[5]        cfg_data[6]        cfg_data[7]        cfg_data[8]
north       366  cfg_data[9]        cfg_data[10]       cfg_data[11]       cfg_data[12]       cfg_data[13]       cfg_data[14]
north       372  cfg_data[15]       cfg_data[16]       cfg_data[17]       cfg_data[18]       cfg_data[19]       cfg_data[20]
north       378  cfg_data[21]       cfg_data[22]       cfg_data[23]       cfg_data[24]       cfg_data[25]       cfg_data[26]
north       384  cfg_data[27]       cfg_data[28]       cfg_data[29]       cfg_data[30]       cfg_data[31]
south         0  clk                rst_n              scan_en            test_mode          scan_in[0]         scan_in[1]
south         6  scan_in[2]         scan_in[3]         scan_in[4]         scan_in[5]         scan_in[6]         scan_in[7]
south        12  scan_out[0]        scan_out[1]        scan_out[2]        scan_out[3]        scan_out[4]        scan_out[5]
south        18  scan_out[6]        scan_out[7]
=====  ========  ==============================================================================================================

Snoops and responses
--------------------

The agent presents at most one snoop or slice packet per channel per cycle, by
raising ``snpP_valid`` with the other fields for one cycle, and only while it
holds a credit for that channel. There is no ready signal.

Opcodes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Opcode
     - Meaning
     - Handling
   * - 0
     - invalidate
     - may be filtered, else forwarded with opcode 0
   * - 1 to 7
     - other snoops
     - never filtered, always forwarded with opcode[2:0]
   * - 8
     - register write
     - slice packet, channel 0 only
   * - 9
     - register read
     - slice packet, channel 0 only
   * - 10 to 15
     - reserved
     - dropped with an error

In a slice packet ``addr[37:32]`` is the register index and ``addr[31:0]`` the
write data, which a read ignores.

Response
~~~~~~~~

Every snoop (opcode 0 to 7) gets exactly one response, exactly 5 cycles after
it was sampled: ``rspP_valid`` is 1 in cycle s+5 with ``rspP_rid`` equal to
the snoop's rid. Responses on a channel therefore come in request order, and
the Orpine-SF requirements allow 6 cycles. ``rspP_forwarded`` is 1 when the
snoop was queued for the L1 and 0 when it was filtered. Slice packets get no
response on ``rsp*``. ``rspP_rid`` and ``rspP_forwarded`` are meaningful only
while ``rspP_valid`` is 1.

Forwards
~~~~~~~~

``fwd_*`` is a valid and ready handshake. A forward is taken in a cycle in
which ``fwd_valid`` and ``fwd_ready`` are both 1. Once ``fwd_valid`` is 1, it
and the other ``fwd_*`` outputs stay unchanged until the forward is taken.
``fwd_addr``, ``fwd_opcode`` and ``fwd_rid`` are the snoop's address, opcode
bits 2:0 and rid, and are meaningful only while ``fwd_valid`` is 1. Every snoop answered as forwarded is offered exactly once,
in cycle s+6 at the earliest. Forwards of one channel keep their order, and
the order across channels is free. The four channels share the forward
channel in round-robin order. With ``fwd_ready`` held at 1 the slice can send
one forward every cycle.

Fills
-----

The agent presents a fill by raising ``fill_valid`` for one cycle with the
line address and the L1 set and way that receive the line. There is no flow
control, and fills come at most every second cycle. The slice takes every fill
presented in cycle R or later.

Every snoop sampled in cycle f+4 or later sees all effects of a fill presented
in cycle f. An invalidate sampled in cycle s passes whenever a fill of the
same 38-bit line address was presented in a cycle f with s-3 <= f <= s+4. This
window is enough only because of ordering rule 5.

Fills in consecutive cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An agent that presents two fills in consecutive cycles breaks the spacing rule,
and the slice can then no longer prove that a line is absent. From release 1.4
the slice detects such a pair and stops filtering until its next reset. Let f
be the cycle of the first fill of the first such pair, so that the second is
presented in f+1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - At the ports
     - Outcome
   * - Snoop sampled in cycle f-2 or earlier
     - decided as usual
   * - Snoop sampled in cycle f-1 or later, until reset
     - answered with ``rspP_forwarded`` = 1 and offered on ``fwd_*``, on every
       channel, whatever its opcode and line
   * - STATUS read sampled in cycle f-2 or earlier
     - bit 16 (fill_overrun) as it was, 0 after a reset
   * - STATUS read sampled in cycle f-1 or later, until reset
     - bit 16 reads 1
   * - Both fills of the pair
     - taken, with the must-pass window above for snoops of their lines
   * - CTRL write while fill_overrun is 1
     - applied, and CTRL.filter_en reads back the written value, but every
       snoop still passes
   * - STREAM and STATUS.stream_on while fill_overrun is 1
     - not specified until the next reset

The flag is set at the edge ending f+2 and reads 1 from cycle f+3. A read
sampled in cycle s returns the value of cycle s+4, and a snoop sampled in s is
decided in s+4, so both see the flag from s = f-1. A third fill in f+2 or any
later pair changes nothing further. Only a reset of the slice clears the flag,
because only a reset rebuilds the state that the pair may have corrupted. To
restore filtering after a fill overrun, reset the slice, and with it
invalidate the whole L1 as under Reset.

While the flag is 1 the slice behaves as with CTRL.filter_en at 0. The forward
channel then carries at most one snoop a cycle, and the channels wait for
credits accordingly. Responses, credits, configuration answers and BIST work
as usual.

Releases 1.3 and earlier have no such flag. There the outcome of two fills in
consecutive cycles is not defined, and an invalidate of a line that the L1
holds can be filtered.

Credits
-------

Each channel has 12 credits. The agent keeps a counter per channel, which
resets to 12 together with the slice. The slice sends no initial credit pulses,
so the agent may send a snoop in cycle R itself. Each snoop or slice packet
takes one credit. The slice returns it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Credit released
   * - filtered snoop
     - in cycle s+5, with its response
   * - passed snoop
     - when it leaves its queue for the forward output stage, in cycle s+5 or
       later
   * - slice packet or reserved opcode, legal or dropped
     - in cycle s+5

A port's released credits go into its return counter, which pulses
``snpP_credit`` for one cycle per credit, at most one pulse a cycle, while it
holds any. A credit released in cycle c pulses in cycle c+1 at the earliest.
No credit is lost when two are released in one cycle. In every cycle the
agent's count, the requests that the slice holds ahead of the forward output
stage, the credits in its return counter and a pulse on ``snpP_credit`` add up
to 12 for each channel.

Configuration
-------------

Configuration answers
~~~~~~~~~~~~~~~~~~~~~

A legal slice packet sampled in cycle s is answered with ``cfg_valid`` = 1 in
cycle s+5, with ``cfg_rid`` equal to its rid. ``cfg_rid`` and ``cfg_data`` are
meaningful only while ``cfg_valid`` is 1. A write is applied at the edge
ending s+4 and answered with ``cfg_data`` = 0. A read answers with the
register's value in cycle s+4, before any write at that edge. Packets on
channel 0 therefore act in their order, and a read sampled one cycle after a
write already sees it.

Register map
~~~~~~~~~~~~

All registers are 32 bits. Bits not listed read 0 and ignore writes, and
indices not listed read 0 and ignore writes. Write unused bits as 0, because a
later release can use them. Release 1.1 uses CTRL bits 2 and 3, which
release 1.0 ignored. Release 1.4 uses STATUS bit 16, which earlier releases
read as 0.

.. list-table::
   :header-rows: 1
   :widths: 12 20 22 18

   * - Index
     - Name
     - Access
     - Reset value
   * - 0x00
     - CTRL
     - read and write
     - 0x0000_2000
   * - 0x01
     - STATUS
     - read, bits 7:4 write 1 to clear
     - 0x0000_0004 during the init walk, then 0
   * - 0x02
     - BIST
     - write, reads 0
     - 0
   * - 0x03
     - STREAM
     - read
     - 0
   * - 0x10 + 4r
     - RANGE r BASE_LO
     - read and write
     - 0
   * - 0x11 + 4r
     - RANGE r BASE_HI
     - read and write
     - 0
   * - 0x12 + 4r
     - RANGE r LIMIT_LO
     - read and write
     - 0
   * - 0x13 + 4r
     - RANGE r LIMIT_HI
     - read and write
     - 0

Here r is 0 to 3, so the ranges take indices 0x10 to 0x1F.

.. list-table:: Fields
   :header-rows: 1
   :widths: 14 10 22 54

   * - Register
     - Bits
     - Field
     - Meaning
   * - CTRL
     - 0
     - filter_en
     - 1 lets the slice filter invalidates, 0 passes every snoop
   * - CTRL
     - 1
     - affinity_hamming
     - 0 joins a fill to the register with the most matching upper bits, 1 to
       the one with the smallest Hamming distance
   * - CTRL
     - 2
     - stream_off
     - 1 stops the stream proof, from release 1.1. The stream registers and
       the wrap tracker keep running
   * - CTRL
     - 3
     - cache_off
     - 1 stops the snoop-cache proof, from release 1.1. The snoop caches keep
       inserting and removing lines
   * - CTRL
     - 7:4
     - range_en[3:0]
     - bit 4 + r enables range r
   * - CTRL
     - 13:8
     - threshold
     - affinity threshold, reset 32
   * - STATUS
     - 0
     - bist_busy
     - BIST is running
   * - STATUS
     - 1
     - bist_done
     - BIST has ended, held until the next BIST starts
   * - STATUS
     - 2
     - init_busy
     - the snoop caches' init walk is running
   * - STATUS
     - 3
     - stream_on
     - the first wrap since reset has completed. The stream proof acts only
       while stream_on is 1 and CTRL.stream_off is 0
   * - STATUS
     - 7:4
     - error[3:0]
     - bit 4 + P is set by a dropped packet (opcode 8 to 15) on channel P,
       cleared by writing 1 to it
   * - STATUS
     - 15:8
     - bist_fail[7:0]
     - bit 8 + m is set when macro m failed the last BIST. Macro m belongs to
       port m/2, even m being the snoop copy and odd m the fill copy
   * - STATUS
     - 16
     - fill_overrun
     - from release 1.4, read only. Set when two fills came in consecutive
       cycles, and cleared only by a reset. While it is 1 every snoop passes
       (see Fills)
   * - BIST
     - 0
     - start
     - writing 1 starts BIST. A start is ignored while bist_busy is 1, and
       so is one sampled in the cycle after a start that was taken
   * - STREAM
     - 0
     - active_set
     - index of the active stream register set
   * - STREAM
     - 11:2
     - tracker_count
     - L1 slots refilled since the last swap
   * - RANGE r BASE_LO
     - 31:0
     - base[31:0]
     - lowest line address of range r
   * - RANGE r BASE_HI
     - 5:0
     - base[37:32]
     -
   * - RANGE r LIMIT_LO
     - 31:0
     - limit[31:0]
     - highest line address of range r, included
   * - RANGE r LIMIT_HI
     - 5:0
     - limit[37:32]
     -

A range covers the line addresses from base to limit, both included, compared
as 38-bit unsigned numbers. A range whose base is above its limit covers
nothing. An error bit set and cleared at the same edge stays set.

Ordering rules for the agent and the fabric
-------------------------------------------

The slice is correct only if the agent and the fabric keep these five rules.
With rules 3 and 4, a snoop-cache hit proves that the line is not in the L1.

1. A fill is presented only after the line that it replaces in its set and way
   can no longer be read in the L1.
2. The line of a fill presented in cycle f becomes readable in cycle f+2 at the
   earliest.
3. The agent applies forwarded snoops at the tag port in the order it took
   them. A forward taken in cycle a acts on the line of every fill presented in
   a cycle before a, once that line is installed. A fill presented in cycle a
   itself need not be covered, because its data is already newer (rule 5).
4. Every forward that the agent took in a cycle before the one in which a
   not-forwarded response is at the pins is applied at the tag port before the
   agent acts on that response. A forward taken in the same cycle as the
   response need not be applied first.
5. A fill's data includes every write whose invalidate the slice decided before
   the fill was presented, that is, of every invalidate sampled in a cycle s
   with s+4 < f. The fabric and the agent keep this rule together. A fill
   presented in cycle s+4 or earlier may be older than the invalidate, and the
   must-pass window s-3 <= f <= s+4 rests on this rule.

The agent also presents fills at most every second cycle, sends a snoop only
with a credit, and sends slice packets on channel 0 only. Fills in consecutive
cycles have the outcome given under Fills.

Reset
-----

The agent and the slice share ``rst_n``, and every reset of the agent also
resets the slice. Hold ``rst_n`` low for at least four rising edges of
``clk``, with ``clk`` running, because every flip-flop is reset
synchronously.

Let D0 be the first rising edge at which ``rst_n`` is sampled low. The slice is
in reset from the edge D2 on. Snoops and fills sampled at D0 and D1 are taken
and then discarded at D2. From just after D2 until reset ends every output is
0: no credit pulse, response, forward or configuration answer. Snoops and
fills presented during reset are ignored.

Let E0 be the first rising edge at which ``rst_n`` is sampled high. The first
edge at which the slice works is E2, and the cycle ending at E2 is cycle R. A
snoop or fill presented in cycle R is the first one taken. With ``test_mode``
= 1 the synchronizer is bypassed, reset acts from D0 and R is the cycle ending
at E0.

A reset in mid-traffic discards every snoop that the slice holds. A snoop whose
response has not left gets none, and queued forwards are lost. The agent's
credit counters return to 12 with the slice, and the agent must invalidate its
whole L1 with every reset of the slice, because the slice no longer knows which
invalidates reached it.

After reset all registers hold their reset values, stream_on is 0 and the
snoop caches run their init walk from cycle R to R+127. Snoops are answered
and forwarded normally from cycle R, but with CTRL.filter_en at 0 nothing is
filtered until software enables it.

From release 1.4 a reset also clears STATUS.fill_overrun, from D2 (D0 in test
mode) on. Fills sampled at D0 and D1 are discarded and never set it, so a
STATUS read sampled in cycle R returns bit 16 as 0, unless fills are presented
in both R and R+1. Such a pair sets the flag as under Fills, and that read
then returns 1.

Memory BIST
-----------

A register write of BIST with data bit 0 = 1 starts a March C- test of all
eight macros. STATUS.bist_busy is 1 while it runs, STATUS.bist_done and
STATUS.bist_fail are cleared when it starts, and at the end bist_done becomes
1 and bist_fail shows each macro that failed. The init walk follows, and
STATUS.init_busy rises in the cycle in which bist_busy falls. A BIST started
during an init walk stops the walk at once, and init_busy falls in the cycle in
which bist_busy rises. BIST and its walk end within 2,048 cycles of the write.
For a start sampled in cycle w that is taken, the bits are 1 in these cycles:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - STATUS bit
     - Cycles
   * - bist_busy
     - w+6 to w+1287
   * - bist_done
     - w+1288 until the next start
   * - init_busy
     - w+1288 to w+1415

A STATUS read sampled in cycle w+2 is therefore the first to show bist_busy,
and one sampled in w+1412 the first to show init_busy 0 after BIST. Poll
STATUS until bist_done is 1 and init_busy is 0.

While BIST and the walk run, snoops are answered and forwarded at the usual
latency, but the snoop caches find nothing, and inserts and removals are
dropped. The range and stream filters keep working. When the walk ends the
caches are empty.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - An invalidate and a fill of one line, on any port
     - The invalidate passes when s-3 <= f <= s+4. With f <= s-4 it sees the
       fill's stream update and removal. With f >= s+5 its decision ignores
       the fill.
   * - An invalidate in S4 (cycle s+4) while a fill of its line is at the pins
     - The invalidate passes. Only a fill with ``fill_valid`` = 1 and all 38
       address bits equal counts.
   * - Snoops of one line on several channels in one cycle
     - Each is decided on its own, against its own port's snoop cache.
   * - Two invalidates of one line on one channel, a few cycles apart
     - Each is decided on its own lookup, and both may pass. The second one's
       insert is dropped when it is taken within three cycles of the first.
       Taken further apart, the line may occupy both ways.
   * - An invalidate of a line whose earlier invalidate on the same channel is
       still queued
     - No snoop-cache hit is possible, because an insert is written only in
       the cycle after its forward was taken (a+1). A snoop sampled at a+1 or
       later can hit.
   * - A forward taken in the cycle in which a fill of its line is presented
     - The forward need not act on that fill's line, because the fill's data
       already includes the write (rules 3 and 5).
   * - A forward taken in the cycle in which a not-forwarded response is at
       the pins
     - The agent may act on the response before it applies the forward
       (rule 4).
   * - An insert and a removal on one port's cache in one cycle
     - A removal whose read found the line is written, and the insert waits
       and retries the next cycle. A removal that found nothing does not delay
       the insert.
   * - An insert and a fill of its line
     - The insert is dropped if the fill is in F1 to F4 in any cycle while the
       insert waits or is written. A fill presented later removes it.
   * - Two inserts of one port waiting
     - The newer one replaces the older one, which is dropped. When the write
       port is free, the newer one is written.
   * - A lookup and a write of one cache row at the same edge
     - The lookup sees the row as it was before the write.
   * - Two fills two cycles apart
     - The second sees the first's stream update and tracker bit.
   * - Two fills in consecutive cycles, f and f+1, from release 1.4
     - Every snoop sampled in f-1 or later is forwarded, and STATUS.fill_overrun
       reads 1 in every read sampled in f-1 or later, until the next reset. A
       snoop sampled in f-2 or earlier is decided as usual.
   * - A CTRL write of filter_en while STATUS.fill_overrun is 1
     - The write is applied and reads back, and every snoop still passes.
       Order is free, because the outcome is the same either way.
   * - A swap and the completing fill's stream update
     - The fill goes into the set that becomes history and is kept. The
       cleared set becomes active.
   * - A filtered snoop and a passed snoop of one channel releasing a credit
       in one cycle
     - Both are counted and pulse in two different cycles. No credit is lost.
   * - Four queues on one forward channel
     - Round robin. Order is kept within a channel and free across channels.
   * - A configuration write and snoops in flight
     - Order is free. A snoop uses the range fields as they stand in its cycle
       s+1, stream_off as it stands in s+2, and filter_en and cache_off as they
       stand in s+4, so it may see old and new values mixed. A fill uses the
       affinity fields as they stand in its cycle f+2. Change ranges only
       while no snoop of an affected line can arrive.
   * - A CTRL write sampled in cycle w that sets or clears stream_off or
       cache_off, with snoops in flight on any channel
     - The new value holds from cycle w+5. A snoop sampled in cycle s uses the
       new cache_off when s >= w+1 and the new stream_off when s >= w+3, and
       the old values before that, on every channel alike. The write's answer
       leaves in cycle w+5. Every response after it uses the new filter_en
       and cache_off, and every response from cycle w+8 on uses the new
       stream_off. Setting a bit never makes a snoop filtered that the old
       value would pass. Clearing a bit filters only lines that the proof
       covers, so either order is safe and software need not quiesce.
   * - stream_off or cache_off cleared after fills, inserts, removals or a
       swap of the stream sets that came while it was 1
     - The proof counts again for every snoop that reads the cleared bit, and
       it never filters a line that the L1 may hold. The stream registers took
       every fill and swapped as usual while the bit was 1, so the two sets
       still cover every line filled since the swap before last. The caches
       took every insert and removal, so a refilled line is no longer in
       them.
   * - A configuration write and a later read on channel 0
     - They act in packet order. A read sampled one cycle after a write
       returns the written value.
   * - A STATUS write clearing an error bit that is set again at the same edge
     - The bit stays set.
   * - BIST and snoop traffic
     - Snoops keep their 5-cycle response. The caches find nothing and drop
       inserts and removals until the walk ends. Range and stream filtering go
       on.
   * - A BIST start while BIST runs, or sampled in the cycle after a start
       that was taken
     - Ignored.
   * - A BIST start during an init walk
     - BIST starts at once and the walk stops, so STATUS.init_busy falls in
       the cycle in which bist_busy rises. The walk runs again in full after
       BIST.
   * - A slice packet on channel 1, 2 or 3, or opcode 10 to 15 on any channel
     - Dropped. No response and no configuration answer. STATUS.error[P] is
       set at the edge ending s+4, and the credit is released in cycle s+5.
   * - ``fwd_ready`` low while the channels run out of credits
     - The agent holds its snoops. Snoops already taken are answered at s+5,
       and nothing is lost. Forwarding resumes when ``fwd_ready`` returns.
   * - Reset and traffic in flight
     - Everything held is discarded, as under Reset. The first snoop and fill
       taken are those of cycle R.
   * - Reset while STATUS.fill_overrun is 1, with fills at D0 and D1
     - The flag is 0 from D2 and the pair sets nothing. A STATUS read sampled
       in cycle R returns bit 16 as 0.
