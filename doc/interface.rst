=====================================
Brotli verify decoder: interface
=====================================

1 Function
==========

``brotli_verifier`` checks the output of one compression engine's encoder.
For every meta-block that the encoder writes, the job controller passes a
64-bit descriptor. A free decode lane reads the compressed meta-block and the
encoder's command log from the job buffer, decodes the meta-block as RFC 7932
describes it, compares every decoded command and literal with the log, and
returns one 32-bit verdict. Four lanes work on four meta-blocks at once, so
verdicts can leave in another order than their descriptors arrived. A tag in
the descriptor is returned in the verdict to pair them.

A register port on its own clock holds the lane enables, the verdict counters
and the first mismatch.

2 Ports
=======

All ports except the register port are synchronous to ``core_clk``. Every
input is registered at the boundary and every output comes straight from a
flip-flop. The table below lists the ports.

================== ===== ===== ========== ==========================================
port               dir   width clock      function
================== ===== ===== ========== ==========================================
core_clk           in    1     \-         core clock, 870 MHz (900 MHz in the ECO revision)
core_rst_n         in    1     async      core reset, active low
desc_valid         in    1     core_clk   descriptor valid
desc_ready         out   1     core_clk   descriptor accepted when both are high
desc_data          in    64    core_clk   descriptor (section 3)
verdict_valid      out   1     core_clk   verdict valid
verdict_ready      in    1     core_clk   verdict taken when both are high
verdict_data       out   32    core_clk   verdict (section 4)
buf_req_valid      out   1     core_clk   job-buffer request valid
buf_req_ready      in    1     core_clk   request taken when both are high
buf_req_data       out   40    core_clk   request (section 5)
buf_rsp_valid      in    1     core_clk   response valid, no back-pressure
buf_rsp_tag        in    6     core_clk   tag of the request being answered
buf_rsp_data       in    256   core_clk   one 32-byte line
csr_clk            in    1     \-         register-port clock, 200 MHz
csr_rst_n          in    1     async      register-port reset, active low
csr_req            in    1     csr_clk    access request (section 7)
csr_ack            out   1     csr_clk    access acknowledge
csr_write          in    1     csr_clk    1 for a write
csr_addr           in    8     csr_clk    byte address, bits 1:0 ignored
csr_wdata          in    32    csr_clk    write data
csr_rdata          out   32    csr_clk    read data, valid while csr_ack is high
scan_en            in    1     \-         scan shift enable, 0 in functional mode
test_mode          in    1     \-         test mode, 0 in functional mode
scan_in            in    8     \-         scan chain inputs
scan_out           out   8     \-         scan chain outputs
================== ===== ===== ========== ==========================================

The valid/ready ports follow one rule. A sender that raises valid holds valid
and its data unchanged until the cycle in which ready is also high. A receiver
may raise or drop ready in any cycle.

3 Descriptor
============

The descriptor names the meta-block by the two places in the job buffer that
hold it. Addresses count 32-byte lines. The table below gives the fields.

======= ============ ==============================================================
bits    field        meaning
======= ============ ==============================================================
63:58   tag          returned in the verdict, unique among outstanding meta-blocks
57      stream_start 1 for the first meta-block of a stream
56      \-           reserved, must be 0
55:28   stream_base  line address of the first byte of the compressed stream
27:0    log_base     line address of the meta-block's start record
======= ============ ==============================================================

The meta-block itself begins at the bit that the start record gives, counted
from bit 0 of line ``stream_base``. When ``stream_start`` is 1, that bit is the
first bit of the stream, the lane decodes the stream header (WBITS) before the
meta-block header, and the start record must hold the initial state of RFC 7932
(section 6.1).

A lane is idle once its verdict has been presented on ``verdict_valid`` and
every job-buffer request of its meta-block has been answered.
``desc_ready`` is high while at least one enabled lane is idle. It is low in
the two cycles after each transfer, and otherwise rises in the cycle after an
enabled lane becomes idle. It is set for each cycle from the lane enables and
the idle lanes of the cycle before, and a descriptor accepted in that cycle
goes to the lowest-numbered of those lanes. It starts there even if the lane
enables change in the meantime, so an accepted descriptor never waits for a
lane. The dispatcher reads the lane enables only between meta-blocks, so a
lane that is disabled finishes its current meta-block and then takes no more.

4 Verdict
=========

Each accepted descriptor gives exactly one verdict, unless a core reset ends
its meta-block first (section 9.1). The table below gives its fields.

======= ============= =============================================================
bits    field         meaning
======= ============= =============================================================
31:26   tag           the descriptor's tag
25:24   lane          lane that decoded the meta-block
23:22   outcome       0 pass, 1 mismatch, 2 not verifiable, 3 malformed
21:16   reason        cause within the outcome, 0 for a pass
15:0    command       the number of commands completed before the fault, or in the
                      whole meta-block for a pass, modulo 65,536
======= ============= =============================================================

The reason codes are listed below. A lane reports the first fault in the
order of the decode and stops decoding that meta-block. A command record is
checked when its insert-and-copy code and extra bits have been decoded, after
the meta-block header and every table, in this order: its type (mismatch 9),
for the first command its context bytes (mismatch 5), literals that run past
the meta-block (malformed 6), the insert length (mismatch 1) and the copy
length (mismatch 2). Within one decoded value, a fault of the stream comes before its comparison
with the log. A copy that runs past the meta-block length is found once its
distance is resolved, after that distance is compared with the log, so a
differing distance is reported first (outcome 1, reason 3). Each limit of section 8.2 is checked when its count is read.

The lane reads the meta-block from the start record's bit_position, even
when the record is faulty. After a fault of the start record (mismatch 8 or
9) it goes on decoding the meta-block header and tables from that position,
and reading their stream lines, until its verdict is presented. Mismatch 8
waits for the stream header, so a stream's first meta-block whose start
record is wrong can instead get a fault of the stream found at that position
(outcome 3, reason 4 for a reserved WBITS).

The time from a meta-block's last job-buffer response to its verdict is not
specified. Until its verdict is presented, a lane goes on requesting stream
and log lines after the fault that decides it. It requests no log line more
than six lines after the line of the last log entry that it has read. That
entry is the record that decides the verdict, except for a fault found at a
distance (mismatch 3, and malformed 5 or 6 at a copy), where it is the last
literal entry of the command.

======= ====== ======================================================================
outcome reason cause
======= ====== ======================================================================
1       1      insert length differs from the command record
1       2      copy length differs
1       3      distance differs
1       4      literal differs
1       5      context bytes of the first command record differ from the start record
1       6      end record differs from the final state (ring, context bytes, output
               position, window bits or window_full)
1       7      end record's bit position differs from the end of the meta-block
1       8      start record of a stream's first meta-block is not the initial state,
               or its window bits differ from the stream header
1       9      unexpected record type in the log
2       1      more than eight literal trees
2       2      more than four insert-and-copy trees, or more than four insert-and-copy
               block types (each has its own tree)
2       3      more than four distance trees
2       4      more than four block types in the literal or distance category
2       5      reserved, not produced (section 8.3)
3       1      invalid prefix code (over-subscribed or incomplete, or a bad
               code-length code)
3       2      simple prefix code with a repeated or out-of-range symbol
3       3      invalid context map (tree index out of range, or a run past its end)
3       4      reserved bit set, an invalid WBITS, or a last MLEN nibble or MSKIPLEN
               byte of zero where MNIBBLES is over 4 or MSKIPBYTES over 1
3       5      distance of zero or less, or beyond the window and the static
               dictionary
3       6      command runs past the meta-block length
3       7      non-zero padding bits
======= ====== ======================================================================

The order of verdicts of different lanes is free. Each lane's verdicts leave
in the order of its descriptors.

5 Job-buffer port
=================

A lane reads the compressed stream and its log in 32-byte lines. A request
carries a tag and a line address, and the response returns the tag with the
line. The table below gives the request.

======= ======= ==========================================================
bits    field   meaning
======= ======= ==========================================================
39:34   tag     lane (bits 39:38) and the lane's response slot (bits 37:34)
33:0    line    line address
======= ======= ==========================================================

Byte k of a line is on ``buf_rsp_data[8k+7:8k]``. Bits of the compressed stream
are taken from the least significant bit of each byte first, so stream bit n of
a line is ``buf_rsp_data[n]``.

A lane requests a line only when the slot for its response is free, so the
block always takes a response and ``buf_rsp_valid`` has no ready. Responses may
arrive in any order and in any cycle after their request, up to 200 core_clk
cycles after it. Requests of the four lanes are merged round-robin, and the
job buffer may hold ``buf_req_ready`` low for any number of cycles. While a
lane's request waits, no other lane is granted twice, apart from at most two
requests that were merged before it arrived. While ``buf_req_ready`` is
high, a lane's first request of a meta-block is on ``buf_req_valid`` within
32 core_clk cycles after its descriptor is taken. A response whose tag names no outstanding request is discarded.

5.1 Slots and re-reads
----------------------

Each lane has nine response slots. Slots 0 to 2 carry compressed-stream lines
and slots 3 to 8 carry log lines, so the log can never hold the slots that the
stream needs. A slot is requested again only after the response to its
previous request has arrived, so no tag is ever outstanding twice.

A lane reads the log once, in ascending line order. It reads the compressed
stream in ascending line order too, except when it reloads a spilled tree
(section 8.3). A reload starts with a rewind request for the line that holds
the first bit of the tree's description, followed by the lines after it, all
of which were read before. When the reload ends, the lane reads the stream
again from the line that holds the position at which it stalled. Stream lines
that the lane held or awaited when the reload began may be dropped and read
again later.

While a reload is in progress, the lane's stream requests go ahead of its log
requests. The lane presents a log request only in a cycle in which it has no
stream request to present, so log prefetch never delays a rewind request. At
other times the order between the lane's stream and log requests is free.

A lane may present requests of a meta-block after its verdict has been
presented, and the job buffer answers them like any other. Two outstanding
requests of one lane may name the same line, on different slots. The job buffer answers each of them, in any order. Every line of a
meta-block's stream and log must stay unchanged in the job buffer until its
verdict has been taken, because any of them may be read again before then.

6 Command log
=============

The log of one meta-block is a sequence of records in consecutive lines,
starting at ``log_base``. It begins with a start record, holds one command
record for each command, each followed by its literals, and ends with an end
record. The end record of meta-block N is the start record of meta-block N+1
of the same stream, stored once, so the lane of N checks the state from which
the lane of N+1 starts.

6.1 Boundary record
-------------------

A boundary record fills one line. The table below gives its fields.

========= ================ ===========================================================
bits      field            meaning
========= ================ ===========================================================
31:0      bit_position     first bit of the next meta-block header, from bit 0 of the
                           stream (for a stream's first record: 0, the stream header)
63:32     output_position  bytes of output before the next meta-block, modulo 2^32
71:64     p1               last byte of output
79:72     p2               byte before the last
84:80     window_bits      WBITS of the stream (10 to 24)
85        window_full      1 when the output before the next meta-block, counted
                           without the modulo, is at least the window size
                           (2^WBITS - 16 bytes), otherwise 0
95:86     \-               0
127:96    distance_0       last distance
159:128   distance_1       second-to-last distance
191:160   distance_2       third-to-last distance
223:192   distance_3       fourth-to-last distance
247:224   \-               0
255:248   type             0x02
========= ================ ===========================================================

The initial state is bit_position 0, output_position 0, p1 and p2 0,
window_full 0, and the distances 4, 11, 15 and 16 (last first). After a
meta-block with ISLAST set, bit_position is the end of the stream, after the
padding to the next byte.

The largest backward distance at any point of a meta-block is the window
size when the start record has window_full set, and otherwise the lesser of
the window size and the output position at that point. Once the output
position reaches the window size, the window stays full to the end of the
meta-block, even where the position wraps past 2^32. A meta-block that starts
after the wrap keeps the full window through window_full, so streams longer
than 4 GiB are verified.

The lane checks the end record in this order: its type, then the state
(mismatch 6), then bit_position (mismatch 7). The state includes window_full,
which must be 1 when the start record has it set or when the output position
reaches the window size at any point of the meta-block, and 0 otherwise. The
lane compares p1 and p2 only where it knows the last two output bytes, which
is when the meta-block has no command or its last command ends after its
literals.

6.2 Command record and literals
-------------------------------

Command records and literals are packed in 16-byte entries, two to a line
(entry 0 in bits 127:0). The table below gives a command record.

========= ================ ===========================================================
bits      field            meaning
========= ================ ===========================================================
24:0      insert_length    literals of the command
31:25     \-               0
56:32     copy_length      bytes copied, 0 when the meta-block ends after the literals
63:57     \-               0
95:64     distance         distance of the copy (backward or dictionary), 0 with no copy
103:96    p1               byte of output just before the command's first literal
111:104   p2               byte before p1
119:112   \-               0
127:120   type             0x01
========= ================ ===========================================================

The ``insert_length`` literals follow in the next entries, 16 to an entry,
literal k of the command in byte k modulo 16 of entry k/16. The last entry is
padded with zeros, and the next record begins in the entry after it. The end
record begins on the next line, and a free entry before it holds zeros.

The context bytes p1 and p2 of each command are taken by the log writer from
the input data. The lane forms literal contexts from them for the command's
first literal and from its own literals after that. It compares the first
command's p1 and p2 with the start record. It cannot check the context bytes
that follow a copy, because it keeps no output history.

An uncompressed meta-block is logged as one command record with its length
as insert_length, no copy and its bytes as literals. A metadata meta-block and
an empty last meta-block have no command records.

7 Register port
===============

7.1 Access
----------

An access is a four-phase handshake on ``csr_clk``. The host raises
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` and holds all
four until it samples ``csr_ack`` high. The block raises ``csr_ack`` when the
access is done, at least two cycles after it samples ``csr_req``. For a read,
``csr_rdata`` is valid while ``csr_ack`` is high. The host then drops
``csr_req``, and the block drops ``csr_ack`` in the next cycle. The host raises
``csr_req`` for the next access only after it samples ``csr_ack`` low.

7.2 Registers
-------------

Every register is 32 bits wide. Addresses that the table below does not list
read as 0 and ignore writes. Every access is acknowledged. In the access
column, R is read only, RW is read and write, and RC is read, with a write of
any data clearing the register.

======= ========================= ====== ========== =====================================
address register                  access reset      function
======= ========================= ====== ========== =====================================
0x00    ID                        R      0x42560001 block identifier
0x04    CONTROL                   RW     0xF        bits 3:0 lane enables
0x08    STATUS                    R      0          bits 3:0 lane busy, bit 8 first
                                                    mismatch valid
0x10    MISMATCH_VERDICT          RC     0          verdict word of the first verdict that
                                                    is not a pass; a write clears it and
                                                    the valid bit
0x14    MISMATCH_POSITION         R      0          output position (bytes from the stream
                                                    start) at which that lane stopped
0x20    LANE0_PASS_COUNT          RC     0          passes of lane 0, bits 15:0
0x24    LANE0_MISMATCH_COUNT      RC     0          mismatches of lane 0, bits 15:0
0x28    LANE0_REJECT_COUNT        RC     0          not-verifiable and malformed verdicts
                                                    of lane 0, bits 15:0
0x30    LANE1_PASS_COUNT ...      RC     0          as lane 0, at 0x30, 0x34, 0x38
0x40    LANE2_PASS_COUNT ...      RC     0          as lane 0, at 0x40, 0x44, 0x48
0x50    LANE3_PASS_COUNT ...      RC     0          as lane 0, at 0x50, 0x54, 0x58
======= ========================= ====== ========== =====================================

Counters stop at 0xFFFF. A write to a counter clears it, whatever the data.
Each verdict is counted once, in the counter of its lane and outcome, after it
leaves on ``verdict_data`` and by the eighth rising edge of ``csr_clk`` after
the ``core_clk`` edge at which it leaves. MISMATCH_VERDICT is updated at the
same edge. The bound allows for the events of the other lanes, since the
register port takes one event a cycle. A lane presents its next verdict only
after the register port has taken the previous one, so verdicts of one lane
that leave close together are each counted within the bound.

MISMATCH_POSITION is the output position of the first byte of the value that
faults. The table below gives it for each kind of fault.

=================================================================================== ===========================
fault                                                                               MISMATCH_POSITION
=================================================================================== ===========================
literal (mismatch 4)                                                                the literal's own position
command record (mismatch 1, 2 or 9, malformed 6 of its literals)                    the start of the command
distance or copy (mismatch 3, malformed 5 or 6 of a copy)                           the start of the copy
start record, header, tables (mismatch 5, 8 or 9, outcome 2, malformed 1 to 4 or 7) the start of the meta-block
end record (mismatch 6, 7 or 9), padding after the last meta-block (malformed 7)    the end of the meta-block
=================================================================================== ===========================

The start of the meta-block is the start record's output_position, and
malformed 7 at the start is the padding of an uncompressed meta-block.

In a build of three lanes, the CONTROL and STATUS bits of lane 3 read as 0 and
ignore writes, so CONTROL resets to 0x7, and the counters of lane 3 read as 0
and ignore writes.

7.3 Where accesses and events meet
----------------------------------

- A counter write in the same ``csr_clk`` cycle as an increment of that
  counter leaves the counter at 1: the increment is kept.
- A write to MISMATCH_VERDICT in the same cycle as a new mismatch leaves the
  new mismatch recorded and valid. A write clears the valid bit and the
  verdict word but leaves MISMATCH_POSITION until the next mismatch.
- Where the events of two lanes reach the register port in the same
  ``csr_clk`` cycle, the lower-numbered lane's mismatch is recorded.
- A change of the lane enables applies to every descriptor accepted more than
  16 ``core_clk`` cycles after ``csr_ack`` of the write. For a descriptor
  accepted earlier, either setting may apply.
- Lane busy in STATUS lags the lanes by up to four ``csr_clk`` cycles.

8 Supported streams
===================

8.1 Decoded
-----------

The lane decodes the stream header and every kind of meta-block of RFC 7932:
compressed, uncompressed, metadata and the empty last one. Within a compressed
meta-block it decodes simple and complex prefix codes, block-type and
block-count codes for the three categories, NPOSTFIX and NDIRECT, the literal
context modes, both context maps with their run-length codes and the inverse
move-to-front transform, and every insert-and-copy, literal and distance code,
with the last-distance ring and references to the static dictionary. A
dictionary reference is checked for its length (4 to 24), word index and
transform (below 121), and then compared by its distance and length alone.
The output position advances by the length of the transformed word. This
holds for MISMATCH_POSITION as well, which counts the output of the literals,
copies and dictionary references completed before the lane stopped, from the
start record's output_position and modulo 2^32.

8.2 Limits
----------

A meta-block gets the not-verifiable verdict if it has more than eight literal
trees, more than four insert-and-copy or distance trees, or more than four
block types in any category. No other meta-block gets that verdict.

8.3 Long-code list and spilled trees
------------------------------------

Codes longer than 8 bits (long codes) are decoded through a list of 212
rows in each lane. A long code of a tree in the list takes two cycles more
than a code of up to 8 bits. The list is allocated while the header is
decoded, one tree at a time in the order of the stream: literal trees, then
insert-and-copy trees, then distance trees, each in ascending index.

The first 8 bits of a long code are its prefix. A prefix is pure when every
code of the tree under it has the same length, and mixed otherwise. The rows
of a tree are counted over its long-code prefixes in canonical order, with an
open row that holds up to six codes:

* A pure prefix of length l adds its 2^(l - 8) codes to the open row. Each
  time the open row holds six codes, it counts as one row and starts empty.
* A mixed prefix whose longest code has m bits counts the open row as one
  row if it holds a code, empties it and adds 2^(m - 10) rows.
* An open row that holds a code at the end counts as one row.

A tree without long codes needs no row. A tree is placed in the list when
its rows fit in the rows that the trees before it have left free. Otherwise
it is spilled and takes no row, and each later tree is still placed if it
fits. The first-level entries of a spilled tree are filled like those of any
other tree, so its codes of up to 8 bits decode at the normal rate. A tree
whose long codes number more than six times the free rows is spilled before
its fill. Any other tree that is spilled is filled twice, which adds about
512 cycles to the meta-block. The table below gives the allocation of three
meta-blocks within the tree limits.

====================================================== ========= =========================
trees with long codes, in stream order                 rows each spilled
====================================================== ========= =========================
eight literal trees of 254 codes of 9 bits             43        literal trees 4 to 7
two literal trees of 254 codes of 9 bits, then two     43, 86    insert-and-copy tree 1
insert-and-copy trees of 512 codes of 10 bits
three insert-and-copy trees of 512 codes of 10 bits    86        insert-and-copy tree 2
====================================================== ========= =========================

A long code of a spilled tree is decoded from the tree's code lengths. The
lane can hold the code lengths of two spilled literal trees, in places 0 and
1, or of one spilled insert-and-copy or distance tree, which takes both
places. A spilled tree whose code lengths are held is loaded.

When the first 8 bits of the window select a long-code prefix of a spilled
tree, the symbol loop stalls. If the tree is loaded, the symbol is found
from the tree's per-length counts and a scan of its code lengths, and the
loop goes on. If it is not loaded, the lane reloads it first. It re-reads
the compressed stream from the first bit of the tree's description (its
HSKIP field), decodes the code lengths again into a place, and returns to
the bit at which it stalled. The log is not re-read.

The place that a reload takes follows these rules.

* An insert-and-copy or distance tree takes both places and removes every
  tree that was loaded before.
* A literal tree takes a place that holds no literal tree, place 0 first. A
  literal tree removes an insert-and-copy or distance tree that is loaded.
* When both places hold literal trees, a literal tree takes the place whose
  tree was used less recently by a long code.
* No tree is loaded at the first symbol of a meta-block. The record of
  loaded trees is cleared by reset and by every write of the code lengths
  of the header, so the first long code of each spilled tree in a meta-block
  always causes a reload.

A spill changes only the lane's timing and its job-buffer requests. Every
verdict field and register value is the one that the meta-block would give
with a list of unlimited size. A long code of a spilled tree that decodes to
another value than the log holds therefore gives the mismatch of that value
(reason 4 for a literal, 1 or 2 for an insert-and-copy code, 3 for a
distance). Its command field counts the commands completed before it, and
MISMATCH_POSITION holds the output position at which the lane stopped, as for
the same fault in a placed tree. A legal meta-block never gets the
not-verifiable verdict for its long codes, and reason 5 of outcome 2 is
reserved.

The cost of a spill is bounded as shown below, while ``buf_req_ready`` is
high and every response arrives within 200 core_clk cycles. A description
spans at most 16 lines (704 code lengths of at most 5 bits each, after the
code-length code), and the 24 requests cover those lines, the lines fetched
ahead of them and the lines read again on the return.

=============================================== ================= ==========================
event                                           added cycles      added requests
=============================================== ================= ==========================
long code of a loaded spilled tree              at most 64        none
reload, with the long code that causes it       at most 6,000     at most 24 stream lines
second fill of a tree spilled during its fill   at most 4,000     none
=============================================== ================= ==========================

A meta-block with s long codes of spilled trees, r of which cause a reload,
and f trees filled twice therefore gives its verdict at most
64 s + 6,000 r + 4,000 f cycles later than it would with a list of
unlimited size. The reference model reports s and r
for each meta-block.

9 Resets
========

9.1 Core reset
--------------

``core_rst_n`` is asserted asynchronously and released synchronously to
``core_clk`` inside the block. It must stay low for at least 256 ``core_clk``
cycles, with both clocks running. That length covers the reset pipeline, the
job buffer's longest response latency and one return of the event handshake.

Let edge E be the first rising edge of ``core_clk`` after ``core_rst_n``
falls. ``desc_ready`` is low from edge E, and ``verdict_valid`` and
``buf_req_valid`` are low from edge E+1, until the reset ends. Responses are
discarded. Meta-blocks in flight are lost, with no verdict, and this includes
the meta-block of a descriptor taken at edge E, the last edge at which one can
be taken. A verdict that leaves at edge E-5 or earlier is counted. One that
leaves from edge E-4 to edge E is either counted once, with its true contents,
or not at all, and one that leaves at edge E+1 is not counted. The register
port keeps working. Its registers, counters and lane enables keep their
values.

9.2 Register-port reset
-----------------------

``csr_rst_n`` is asserted asynchronously and released synchronously to
``csr_clk``. It must stay low for at least 8 ``csr_clk`` cycles. While it is
low, ``csr_ack`` is low and no access is taken. Every register returns to its
reset value, so the lanes are enabled for every descriptor accepted from the
fifth ``csr_clk`` edge after ``csr_rst_n`` falls. The core keeps decoding,
and verdicts still leave on ``verdict_data``. Those that leave while
``csr_rst_n`` is low are not counted, apart from those in its last two
``csr_clk`` cycles. Verdicts that leave more than one ``csr_clk`` cycle after
it rises are counted, and one that leaves in between is either counted once
or not at all.

9.3 Both resets
---------------

Both resets may be asserted and released in any order. The first access and
the first descriptor may be presented in the first cycle after the reset of
their own domain is released. They are taken once the block's internal reset
has ended, at the latest at the fifth edge of their clock after the release.

10 Test
=======

``scan_en`` and ``test_mode`` are 0 in functional mode. In shift mode both are
1 and both clocks run at 100 MHz. There are eight scan chains, from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold ``core_clk`` flip-flops
and chain 7 holds ``csr_clk`` flip-flops. Each chain inverts the data that it
shifts.
