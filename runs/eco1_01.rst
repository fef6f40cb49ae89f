ECO 1, runs eco1-1 to eco1-3: the defeature bits on the release 1.0 database
============================================================================

ECO 1 adds CTRL.stream_off and CTRL.cache_off to the routed release 1.0
database (layout run 17, final DEF with SHA-256 beginning 0f726959f3fc). The
script ``eco/eco1/eco.tcl`` finds the nets by query, adds two scan flip-flops on
the CTRL register's gated clock and the gates that the patched RTL needs, puts
each new cell in place of abutting fill cells, and routes the changed nets
incrementally. All three runs started from the same database and took under a
minute each, with detailed routing of the changed nets in about 5 seconds.

Run eco1-1: the read path missed setup
--------------------------------------

The first script read both bits back through three new gates after the data
input of the CTRL answer's valid register: a NAND3 of that input, the opcode
bit and the decoded index, then a NOR2 with the bit and an OR2 into
``cfg_data[2]`` and ``cfg_data[3]``. That data input carries the reset, which
comes late from the ``rst_n`` pin through the reset select and its buffer tree,
and the flow times ``rst_n`` against its 800 ps maximum delay::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_cfg.cfg_data[3]$_SDFF_PP0_
      523.6 v rebuffer2871/Y (BUFx3_ASAP7_75t_L)
      620.4 v _52065_/Y (AND2x2_ASAP7_75t_R)
      694.6 ^ eco1_ctrl_read/Y (NAND3x1_ASAP7_75t_R)
      769.4 v eco1_ctrl_bit_3/Y (NOR2x1_ASAP7_75t_R)
      830.5 v eco1_answer_bit_3/Y (OR2x2_ASAP7_75t_R)
      -50.4   slack (VIOLATED)

The repair stage, which may size and buffer only the new cells, could not
mend it, and the script stopped with the two failing ends. The fix
decodes the read of CTRL from registers alone (an AND4 and a NAND3 of the
index bits, then a NOR3 with the opcode bit and the CTRL bit) and lets the
late valid input enter only the last gate, an AO21 in LVT, which also merges
the old data input.

Run eco1-2: the netlist could not be read
-----------------------------------------

Run eco1-2 met timing with no repair, but the first sign-off run on it stopped
in its netlist reader, because a new cell and a new net had the same name
(``eco1_answer_bit_2``). New nets now end in ``_net``.

Run eco1-3: the layout of release 1.1
-------------------------------------

The script's own summary of run eco1-3::

    ECO1: 14 logic cells added, 13 fill cells added, 17 fill cells removed to make room
    ECO1: 0 cells resized, 0 moved, 0 logic cells removed
    ECO1: 34 nets routed again
    ECO1:   setup slack slow (ps)            30.8         30.6         30.6
    ECO1:   hold slack fast (ps)             12.0         12.0         12.0
    ECO1:   setup failing ends                  0            0            0
    ECO1:   hold failing ends                   0            0            0

The columns are release 1.0, after routing the edit, and final, each on the
flow's own extraction. The 14 cells are the two flip-flops, one AND2 ahead of
the four S3 stream_on registers, one inverter and four OR2 gates where the
snoop-cache hit enters each port's decision, and six gates of the read path.
Each port's hit reaches its decision inverted, so the OR2 forces it to 1 when
cache_off is 1. The 17 fill cells removed were decap and filler cells, and
where no abutting run added up to a new cell's width exactly, the rest of the
run got one-site fill cells (13). The router found no violation, and the
antenna check none.
