=========================================
Brotli verify decoder: specification
=========================================

.. |interface| replace:: *Brotli verify decoder: interface*

1 Design
========

``brotli_verifier`` checks one compression engine's encoder. It decodes every
RFC 7932 meta-block that the encoder writes, compares the decoded commands and
literals with the encoder's command log, and returns one 32-bit verdict per
meta-block. The ports, data formats, registers and reset behaviour seen from
outside are specified in |interface|, which this document does not repeat.

The block holds a dispatcher, a read arbiter, a register port and ``LANES``
decode lanes. ``LANES`` is 4, which gives the 12 SRAM macros of the block. A
value of 3 is accepted if the first synthesis is far from the planned size
(section 11). The block is hardened flat in ASAP7, as one level with one
database for timing, clock tree, scan and the clock raise.

The block is delivered in two revisions. The base revision runs ``core_clk``
at 870 MHz. The ECO revision runs it at 900 MHz and is derived from the routed
base database by timing ECO (section 12).

1.1 Units
---------

Each unit is one RTL module in its own file. The units are listed below.

===================================== ====== ==========================================================
module                                clock  function
===================================== ====== ==========================================================
``brotli_verifier``                   both   top level, lanes, port registers, reset synchronizers
``dispatcher``                        core   takes descriptors, picks the lowest-numbered idle enabled
                                             lane, merges verdicts
``read_arbiter``                      core   round-robin over lane requests onto the 40-bit request
                                             port, steers tagged responses
``register_port``                     csr    request/acknowledge front end
``register_file``                     csr    lane enables, verdict counters, first mismatch, status
``event_bridge``                      both   lane busy into the register port, verdict events out
``verifier_lane``                     core   one lane with its three SRAMs and clock gates
``bit_unpacker``                      core   response slots, 64-bit bit window, log records
``table_builder``                     core   headers, prefix-code descriptions, canonical codes,
                                             context maps, table fill
``symbol_decoder``                    core   two-cycle symbol loop, context modes, block switches,
                                             insert-and-copy and distance codes, last-distance ring
``log_comparator``                    core   compares decoded commands and literals with the log,
                                             forms the verdict
``sram_256x128``, ``sram_256x64``     core   wrappers of ``fakeram_256x128`` and ``fakeram_256x64``
``clock_gate``                        any    wrapper of ``ICGx4_ASAP7_75t_L``, test enable on
                                             ``scan_en``
``sync_cell``, ``reset_sync``         any    two-flop synchronizer, reset synchronizer
===================================== ====== ==========================================================

2 Lane
======

2.1 Pipeline
------------

A lane starts when the dispatcher hands it a descriptor. The ``bit_unpacker``
fetches the log from ``log_base`` and the compressed stream from the bit
position of the start record, keeps a 64-bit window of stream bits and passes
log entries in order. The ``table_builder`` decodes the meta-block header, the
prefix-code descriptions and the context maps, and fills the tables. The
``symbol_decoder`` then decodes commands, literals and distances, and the
``log_comparator`` checks each of them against the log as it is produced. The
lane stops at the first fault and returns its verdict.

A tree's fill starts only after all its code lengths are decoded, because the
next tree's code lengths are written into the same rows of ``u_aux_table``.

2.2 Symbol loop
---------------

One symbol is decoded every two cycles. The loop cannot be pipelined further,
because the next table address depends on the length of the current code.

* In cycle A the first-level row addressed by the low 8 bits of the window is
  read, and the entry of the current tree is selected from the eight 16-bit
  entries of the row.
* In cycle B the window is shifted by the code length and extra bits, the low
  8 bits of the shifted window are driven to the next macro's address pins,
  and the next literal's context is formed and looked up in the literal
  context map to select the next tree.

A shift of more than 56 bits stalls the loop for one refill cycle. Only an
insert-and-copy code with long insert and copy extra bits can need it (at
most 15 + 24 + 24 = 63 bits). A code longer than 8 bits takes two more cycles
between cycles A and B, for a read of the long-code list (section 2.3), or
stalls the loop if its tree is spilled (section 2.5). The
literal context map (256 x 3 bits), the distance context
map (16 x 2 bits), the block-type and block-count codes and the code-length
code are held in registers.

2.3 Memory map
--------------

Each lane holds three macros, mapped as shown below. No macro has a write
mask, so every first-level fill is a read-modify-write of each row.

================= =================== =====================================================
instance          macro               contents
================= =================== =====================================================
``u_lit_table``   ``fakeram_256x128`` first-level entries of literal trees 0 to 7, one
                                      16-bit entry per tree, row = 8-bit peek
``u_cmd_table``   ``fakeram_256x128`` first-level entries of insert-and-copy trees 0 to 3
                                      and distance trees 0 to 3, row = 8-bit peek
``u_aux_table``   ``fakeram_256x64``  rows 0 to 43 hold code lengths (16 lengths of 4 bits
                                      a row, 704 symbols), of the tree being built during
                                      the header and of spilled trees after it, and rows
                                      44 to 255 the long-code list
================= =================== =====================================================

A first-level entry of a code of up to 8 bits holds its length in bits 13:10
and its 10-bit symbol, with bits 15:14 at 0. A peek that is the first 8 bits
of longer codes is a long prefix. It is pure when every code under it has the
same length, and mixed otherwise. A tree has at most six mixed prefixes,
because each holds at least one of the boundaries between the lengths 9 to
15 in canonical order. The entries of long prefixes are shown below, with m
the longest length under a mixed prefix.

================= ====== ====== ========== ========== =========
entry             bit 15 bit 14 bits 13:11 bits 10:3  bits 2:0
================= ====== ====== ========== ========== =========
pure prefix       1      0      length - 8 list row   list column
mixed prefix      1      1      m - 8      table row  0
spilled tree      1      1      0          0          0
================= ====== ====== ========== ========== =========

A tree's list rows start on a row of their own and follow its long codes in
canonical order. The symbols of pure prefixes run on from one prefix to the
next, six 10-bit symbols a row (bits 59:0), and the entry of a pure prefix
gives the row and column of its first code. A mixed prefix closes the open
row and takes a table of 2^(m - 8) entries on rows of its own, four a row,
each with its 10-bit symbol in bits 39:0 and its 4-bit length in bits 55:40.
The table is indexed by the m - 8 code bits after the prefix, so a code of
length l fills 2^(m - l) entries. A tree's rows are therefore the rows of its
pure symbols, with a row closed before each mixed prefix, plus 2^(m - 10)
rows for each mixed prefix.

A long code of a placed tree takes two cycles between cycles A and B. The
steps are shown below. A register stands between the first-level read and
the list address, so no path runs from one macro's output to another's
address pins.

#. In cycle A the entry's place is added to the next code bits (length - 8
   of them for a pure prefix, m - 8 for a mixed one, in code order) and
   registered.
#. The place is split into row and column, by six for a pure prefix and by
   four for a mixed one, and the list row is read.
#. The symbol, and for a mixed prefix its length, are selected from the row,
   and the symbol's fields are formed as in cycle A of a short code.

A long code needs 15 bits in the window. With fewer, the first-level row is
read again once the window holds 16 bits.

The list is a cache. Trees are placed in the order of the stream while their
rows fit, and a tree that does not fit is spilled (|interface|, section 8.3,
gives the exact rule). Legal meta-blocks can need far more than the list.
Eight literal trees of 254 codes of 9 bits need 344 rows. The worst legal
need of one tree is 86 rows for a literal tree, 162 for an insert-and-copy
tree and 131 for a distance tree of the largest alphabet (520 symbols), so
the worst meta-block needs 1,860 rows (8 x 86 + 4 x 162 + 4 x 131), and no
layout of one 256x64 macro holds every tree.

The fill writes a tree's list rows as its codes arrive. Before the first
code of a mixed prefix it closes the open row and finds m by adding the code
space of the following lengths, one length a cycle, and a code with more
copies than a row holds writes one row a cycle. A mixed prefix therefore adds
up to seven cycles to the fill, and each row of its table about one more.

The code-length rows are idle once the header is
built, and they then hold the code lengths of spilled trees in two places.
Place 0 is rows 0 to 15 and place 1 is rows 16 to 31, each holding one literal
tree. An insert-and-copy or distance tree takes rows 0 to 43 and with them
both places.

Read data of a macro is valid only in the cycle after the access, and a read of
the row being written returns the old data.

2.4 Context and state from the log
----------------------------------

A literal's context is formed from the last two bytes of output. After a copy
or a dictionary reference those bytes are not in the lane, which keeps no
output history. Each command record therefore carries the two bytes that
precede the command's first literal. The state that RFC 7932 carries from one
meta-block to the next (distance ring, last two bytes, output position, window
size and bit position) is held in boundary records. The output position is
held modulo 2^32, so a record also carries whether the output so far fills
the window. The lane takes the largest backward distance from the flag and
the position, and a stream that runs past 4 GiB keeps its full window. The
end record of meta-block N is the start record of meta-block N+1, so
consecutive meta-blocks of one stream can decode in different lanes at once.
The formats are given in |interface|, section 6.

2.5 Spilled trees
-----------------

A long code of a spilled tree is decoded outside the two-cycle loop. The
table below lists what each unit does.

==================== ========================================================================
unit                 part in a spill
==================== ========================================================================
``table_builder``    During the header, keeps the stream bit position of each data tree's
                     description, and spills a tree whose list rows do not fit. A tree with
                     more long codes than six times the rows left is spilled before its
                     fill. Another tree that runs past the list is filled once more, as
                     spilled. On a reload, decodes the description into a place and
                     counts the code lengths.
``symbol_decoder``   Stalls the loop on a first-level entry that marks a spilled tree, keeps
                     the record of loaded trees with their counts of lengths 9 to 15, and
                     picks the place of a reload. For every long code of a loaded tree,
                     finds the code's length from the counts, one length a cycle, and its
                     symbol by a scan of the place, 16 lengths a cycle, then resumes.
``bit_unpacker``     On a reload, keeps the bit position at which the loop stalled,
                     re-reads the stream from the line that holds the description, then
                     reads it again from the kept position. Stream requests go ahead of
                     log requests until the window is refilled.
``log_comparator``   Unchanged. Log prefetch continues in slots 3 to 8.
==================== ========================================================================

The stall runs in this order:

#. The first-level entry marks a spilled tree, and the loop stops before the
   window shift.
#. If the record of loaded trees holds the tree, the symbol decoder finds the
   code's length and scans the place, and the loop resumes. This path costs
   at most 64 cycles.
#. Otherwise the symbol decoder picks the place by the rules of |interface|,
   section 8.3, and clears its record. The bit unpacker re-reads the
   description, and the table builder decodes it into the place as during the
   header, but without a fill. The record then holds the tree, and the scan of
   step 2 follows.
#. The bit unpacker reads the stream again from the stall position, and the
   loop resumes once the window is refilled.

The record of loaded trees is cleared by reset and by every write of a
code-length row during the header, because the next meta-block's header
rewrites those rows. A meta-block therefore never starts with a tree loaded.
The reload and its costs are bounded in |interface|, sections 5.1 and 8.3.

3 Throughput
============

Each lane must sustain 0.375 symbols per cycle on 64 KiB meta-blocks, table
rebuilds included, and four lanes must sustain 1.5. The budget below is for a
workload meta-block of 64 KiB of output with eight literal trees, four
insert-and-copy trees, four distance trees and four block types per category.
At about 40% of output bytes as literals it holds about 26,200 literals and
4,400 commands, or about 35,000 symbols (estimate).

============================================================== ========== ============
phase                                                          cycles     basis
============================================================== ========== ============
start record, headers, context modes, context maps             1,000      estimate
code lengths of 16 trees                                       4,800      estimate
fill of 16 trees, 256 rows read and written each               8,192      derived
35,000 symbols at 2 cycles                                     70,000     derived
long codes, block switches, refill stalls                      3,500      estimate
total                                                          87,500
============================================================== ========== ============

The budget gives 0.40 symbols per cycle per lane and 1.6 for four lanes. At
0.375 the meta-block may take 93,300 cycles, so about 5,800 cycles (6.7%) are
left for arbiter contention and job-buffer latency.

A workload meta-block needs about 4,400 log lines and 500 stream lines
(estimate). Four lanes then ask for about 0.22 lines per cycle, well within
the one request per cycle of the request port.

The figure is measured by the testbench's workload run as the lowest lane's
decoded symbols over its cycles from the first descriptor to its last verdict,
and printed as ``FIGURE lane_symbols_per_cycle``. The symbols are the
literals, insert-and-copy codes and distance codes read from the stream, as
the reference model counts them. An implied distance is not one.

Spilled trees are outside this budget. The workload meta-blocks need at most
94 of the 212 list rows (reference model), so none of their trees spills and
the budget above is unchanged. A meta-block with spilled trees is verified at
a lower rate, which the testbench's spill_rate run measures on 16 KiB of
output with four spilled literal trees and prints as ``FIGURE
spill_symbols_per_cycle``. The reference model estimates that meta-block at
about 0.07 symbols per cycle (estimate), with 2,045 long codes of spilled
trees and 129 reloads among 7,920 symbols.

4 Clocks
========

The block has two clocks, asynchronous to each other in every mode. SDC clock
names equal their ports. The clocks are listed below.

============ ================================== ======== ================== ================
clock        functional mode                    shift    setup uncertainty  hold uncertainty
============ ================================== ======== ================== ================
``core_clk`` 1.149 ns (870 MHz), ECO 1.111 ns   10 ns    30 ps              8 ps
``csr_clk``  5.0 ns (200 MHz)                   10 ns    100 ps             8 ps
============ ================================== ======== ================== ================

The register file is in the ``csr_clk`` domain. The lane enables cross as one
word. A CONTROL write raises a hold level that crosses through ``sync_cell``.
Two ``csr_clk`` cycles later the word changes and the hold falls at the same
edge. The core loads the word in every cycle in which the synchronized hold is
low, so it stops loading before the word changes and starts again after it.
Lane busy crosses through ``sync_cell``. Each lane's verdict event (verdict word and
position) crosses to the register file by a four-phase level handshake, with
the data held stable until it is acknowledged. Every crossing is bounded by
``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period with
``set_false_path -hold``. The outcome where a register access meets a verdict
event is given in |interface|, section 7.3.

5 Resets
========

``core_rst_n`` and ``csr_rst_n`` are active low. Each is asserted
asynchronously into its own ``reset_sync`` and released synchronously.
Functional registers use a synchronous reset from that synchronizer,
distributed through one register stage, because no ASAP7 scan flop has an
asynchronous reset. The stage has one register for each unit of each lane
and one for the top's core units, all loaded in the same cycle, and
synthesis is told to keep them apart. Every ``clock_gate`` is forced open while its
domain is in reset, so that the registers behind it see the reset.

What each reset does at the ports is given in |interface|, section 9.

5.1 Core reset
--------------

The minimum length of ``core_rst_n`` is 256 ``core_clk`` cycles, with both
clocks running. It is derived below. The job-buffer bound and the handshake
return overlap in time, so the sum is conservative.

.. list-table::
   :header-rows: 1
   :widths: 70 12 18

   * - item
     - cycles
     - basis
   * - reset entry through the synchronizer, the lane stage, the clock gate
       and the register clear
     - 4
     - estimate
   * - latency bound of a response to a request taken before the reset
     - 200
     - interface
   * - handshake return, with the request low seen on the csr side (3 csr
       cycles), the acknowledge dropped (1 csr cycle) and the acknowledge low
       seen on the core side (3 core cycles), at 4.35 core cycles per csr
       cycle
     - 21
     - derived
   * - sum
     - 225
     -
   * - minimum length
     - 256
     -

The response bound makes every response to a request from before the reset
arrive while the core is still in reset, where it is discarded. The handshake
return lets a verdict event in flight complete, or be dropped, before the core
leaves reset. The event data registers on the core side have no
reset and hold their value through a core reset, and only the request is
reset. After a reset the core side raises a new request only once it has seen
the acknowledge low.

5.2 Register-port reset
-----------------------

The minimum length of ``csr_rst_n`` is 8 ``csr_clk`` cycles. Entry and the
synchronous clear of every register, including both stages of each incoming
synchronizer, take about 3 cycles (estimate). The core side sees the
acknowledge low within one ``csr_clk`` cycle. The minimum is twice that need.

6 Modes and scan
================

The block has two modes, each with its own SDC. They are listed below.

========= ============ ============= ============================ =========================
mode      ``scan_en``  ``test_mode`` clocks                       SDC
========= ============ ============= ============================ =========================
func      0            0             section 4                    ``constraints/func.sdc``
shift     1            1             both at 10 ns                ``constraints/shift.sdc``
========= ============ ============= ============================ =========================

Every functional flop is a scan flop (``SDFHx1``). Its only output is QN, so
the chains invert. There are eight chains. Chains 0 to 6 hold ``core_clk``
flops, balanced within 10% and stitched in placement order. Chain 7 holds
``csr_clk`` flops. Once the clock tree is built, each chain keeps its flops
and its ends, and the flops between are regrouped so that the chain passes
through all its flops on one clock leaf before it moves to the next leaf.
Only the shifts between leaves then see clock skew and need hold buffers.

Both stages of each ``reset_sync`` are left out of the chains, the second
as well as the first. Both are cleared asynchronously by the reset input, and
no ASAP7 scan flop has an asynchronous clear. A scan flop with the clear
built from logic would put the reset input on a data path into the second
stage and let shift data drive the reset tree of the whole domain. The four
flops are therefore tested by the reset tests in functional mode and not by
scan. The flops of ``sync_cell`` are scanned, and no chain ends on the first
stage of a synchronizer.

Clock gates are placed only through ``clock_gate``, one level per lane (lane
idle, table builder, comparator, context-map bank), with the test enable on
``scan_en``.

7 Floorplan
===========

7.1 Outline
-----------

The outline was derived once, from the synthesis of the revision at which
the RTL was frozen (run record *First full pass to GDS*), and is fixed since.
The core holds the synthesized cell area plus the macro area at 54% starting
utilization, with an aspect of 1.6:1 and the long side east-west. The flow
sets the core and die below as constants (``CORE_WIDTH``, ``CORE_HEIGHT`` and
``CORE_MARGIN``) and no longer derives them from the netlist. The floorplan
stage prints the starting utilization of the netlist that it reads in this
outline. The outline was sized at 54%, and the floorplan check holds the
starting utilization of later netlists between 53% and 60%, the share at
which the placement density of 0.62 still leaves room for the tree and
repair. The netlist with the spill path of section 2.5 starts at 56.54%
(182,767 cells, 25,002 um2 after ABC's buffers are removed, run 10's
floorplan stage). The derivation at
freeze is given below.

==================================== ======================================== ==========
item                                 value                                    basis
==================================== ======================================== ==========
standard cells                       169,749 cells, 23,213 um2                synthesis
``fakeram_256x128``                  16.72 x 84.0 um, 1,404.5 um2             kit
``fakeram_256x64``                   16.72 x 42.0 um, 702.2 um2               kit
macros                               8 x 1,404.5 + 4 x 702.2 = 14,045 um2     derived
core area                            37,258 / 0.54 = 68,997 um2               derived
core outline, on the row grid        332.208 x 207.900 um, 69,066 um2         derived
die outline, 2.16 um margin          336.528 x 212.220 um, 71,418 um2         derived
==================================== ======================================== ==========

The cell count excludes the buffers that ABC inserts for its own load model,
which the floorplan stage removes before any area is taken. The cells take
about 42% of the core area outside the macros, which leaves room for the
response registers, hold buffers, timing repair and the clock tree. The core
is 769 columns of 0.432 um and 770 rows of 0.270 um.

Two changes came after the freeze. The first, for the sign-off comparison of
the layout with the RTL (run record *Second full pass*, section 5), keeps two
state registers binary, stores no bit that is constant once written and builds
two constant tables as select chains. The second adds the path for spilled
long-code trees (section 2). Neither changes the outline.

7.2 Placement of units and macros
---------------------------------

The core is divided west to east into a west strip of 20 um and four lane
slices of (332.2 - 20) / 4 = 78.1 um. The west strip holds the dispatcher, the
verdict merge, the register port and the clock and reset entry.

Each lane slice holds two macro stacks flush with the south core edge and a
logic channel between them. The west stack is ``u_aux_table`` (42 um) under
``u_lit_table`` (84 um), 126.6 um high: the two stand at least 0.54 um
(two rows) apart, 0.576 um on the macro placer's grid, inside both halos, because flush stacks left the router's wire into
the lowest read pin of ``u_lit_table`` too close to the obstruction of
``u_aux_table`` (four M4 spacing markers in run 7). The east stack is ``u_cmd_table``
(84 um). Two stacks of 16.72 um and their 1.08 um halos leave a channel of
about 42 um. Beside each macro's pin edge a strip of 4.32 um is held to 40%
density during global placement, as room for hold buffers. The detailed
placer takes such a blockage as a full one, so the strips are released
before the first legalization (run 7 kept them, and the strips stayed empty
but for their end caps). Macro pins are on one vertical edge on M4, so macros are placed
only as N, FN, S or FS, with the pins facing their own channel. Stacks of
neighbouring lanes stand back to back.

The band above the stacks is 82 um high over the west stack and 124 um over the
east stack. It holds the read arbiter at the north centre, the north-edge
response registers and each lane's ``bit_unpacker`` at the top of its channel.
The 256-bit response bus is registered at the north edge and again at each
lane, and runs east-west over the macros on M6, above their M1 to M4
obstructions.

7.3 Pins
--------

Pins are placed by script from the table below. Each group is spread evenly
over its span, and where a group has two layers its pins alternate between
them. The east edge has no pins. The spans follow from the outline of section
7.1 and the macro places of section 7.2, and are given as placed, on the
routing tracks.

================= ================================================= ===== ====== ================ ========
edge              ports                                             pins  layers span (um)        pitch
================= ================================================= ===== ====== ================ ========
west              ``desc_*``, ``verdict_*``                         100   M4, M6 y 7.18 to 205.07 2.00 um
north             ``buf_rsp_data``                                  256   M5     x 4.14 to 332.36 1.29 um
north centre      ``buf_req_*``, ``buf_rsp_valid``, ``buf_rsp_tag`` 49    M7     x 162.00 to      0.26 um
                                                                                 174.54
south, west end   ``core_clk``, ``core_rst_n``                      2     M7     x 2.64 to 3.66   1.00 um
south, west part  ``csr_*``, ``csr_clk``, ``csr_rst_n``             77    M5, M7 x 5.15 to 17.05  0.16 um
south, east part  ``scan_en``, ``test_mode``, ``scan_in``,          18    M5, M7 x 278.75 to      1.97 um
                  ``scan_out``                                                   312.27
================= ================================================= ===== ====== ================ ========

8 Power grid
============

The grid is a mesh from M1 to M9, laid out as shown below. The block's supply
pins are on M9. Macros are joined from M5 to their M4 supply pins. Vias from M6
to M7 and from M8 to M9 use the cut pitches that the ASAP7 rules need.

========== ===================================== ======================
layer      use                                   pitch
========== ===================================== ======================
M1, M2     cell rails                            row height, 0.27 um
M5, M6     straps                                about 5.4 um
M7         sparse straps, shared with signals    wide
M8, M9     main mesh, supply pins on M9          coarse
========== ===================================== ======================

The static drop must be at most 3% per rail, which is 21 mV at the TT supply of
0.70 V. It is analyzed with 3 mW for each ``fakeram_256x128`` and 2 mW for each
``fakeram_256x64``, 32 mW for the 12 macros, plus the cell power of the
workload run. The block is one level, so the whole 3% is its own, from its M9
pins to the cell rails. The allocation below guides the strap pitches and is
an estimate until the drop is measured.

============================================ ============
part of the grid                             share of drop
============================================ ============
M8 and M9 mesh                               30%
M5 to M7 straps and their vias               30%
M1 and M2 rails and via stacks               40%
============================================ ============

9 Clock tree
============

The ``core_clk`` pin is on the south edge at the southwest corner. A trunk of
evenly spaced repeaters leaves it, runs north along the middle of the west
strip to the mean height of the lane taps (137.3 um), then east to the lane 3
channel. The route is 426.5 um long and holds four ``BUFx12f`` stages, one at
the pin and three at intervals of 106.6 um. Clock nets that feed other clock
cells are routed on M6 and M7.

The west strip has one tap and each lane channel three, one for each third
of the lane's clock gates by height. A lane's gates reach from the south core
edge to the north band, and with two taps a channel the south band of lane 2
ran from 19 to 160 um, so that its farthest branch, 121 um from the tap,
carried the latest registers of the tree. Each tap is a ``BUFx16f`` beside
the trunk, so the trunk carries the tap's input pin and none of its wire. A
band whose centre lies more than 40 um from the trunk is fed through a second
``BUFx16f`` at that centre, so that the long vertical wire drives one pin and
the branches hang on short wires. A tap nearer the pin than the latest one is
brought to that tap's latency by ``BUFx2`` delay cells between the trunk and
its tap buffer, and the trunk itself carries no delay. Each tap drives
``BUFx16f`` branch buffers, one at the centre of every group of up to eight
gates.

Each lane has one level of ``ICGx4`` clock gates. A gate with more than 96
registers, or with registers more than 40 um apart, is split into copies on
the same enable. Registers without a gate are split the same way and get a
``BUFx4`` in the gate's place, so that gated and free branches have the same
stages. The tree builder builds only below the gates, with clusters of up to
24 registers within 40 um. Each gate is then brought to within 20 ps of the
latest gate's mid-range arrival by ``BUFx2`` delay cells ahead of its clock
input. An SRAM clock pin (25 fF, about the load of a cluster) is driven by a
buffer of its own beside the nearest leaf buffer of its gated clock, because
hung on that leaf it made the SRAM and the leaf's registers the latest pins
of the tree. ``csr_clk`` has its own small tree in the west strip.

The trunk repeater is the cell and spacing with the lowest delay per
micrometre of M6 at its default width (11.9 ohm and 0.176 fF per um) at SS.
The table below gives that delay for a long chain of each candidate at its
best spacing, on placement parasitics.

==================== ========== ============== ============
cell                 spacing    delay at SS    slew at SS
==================== ========== ============== ============
``BUFx12f`` SLVT     120 um     0.352 ps/um    55 ps
``BUFx16f`` SLVT     140 um     0.366 ps/um    67 ps
``BUFx12f`` LVT      140 um     0.401 ps/um    72 ps
``INVx13`` SLVT      140 um     0.415 ps/um    120 ps
``CKINVDCx20`` SLVT  140 um     0.447 ps/um    129 ps
==================== ========== ============== ============

The clock inverters lose to the buffers because their input capacitance
(11.9 fF for ``CKINVDCx20`` against 2.3 fF for ``BUFx12f``) loads every
segment. From 120 to 170 um the ``BUFx12f`` delay per micrometre changes by
less than 1%, so the shortest spacing of that range is taken, which keeps the
slew under 60 ps.

Trunk, tap, feed, branch, gate and free-branch cells and the delay cells at
the taps are SLVT. SLVT takes 13% off the trunk's delay per micrometre, and
its delay falls from SS to FF about as much as that of the trunk's wires, so
that near taps stay in line with far ones at every corner. The delay cells
ahead of the gates and the tree builder's buffers are LVT. The tree holds
703 SLVT cells of 192,085 (0.4%).

The tree stage estimates clock wires at M6's default width, because the
extraction reads the wide rule's wires at about that resistance and the
global router puts the nets that drive clock gates and registers on M2 to
M5. Against global-route parasitics the estimate is slow on the trunk
(152.2 ps against 125.5 ps from the pin to the lane 3 taps at SS) and close
below the taps, where the lower layers make a few branch nets slower than
estimated and widen the skew. Without the delay at its tap, the lane 3 tap
output is reached in 146.0 ps at SS.

The budget is given below with the tree stage's estimate at SS and the
global route's figures at each corner, both on the placement of run 9, for
the path to the latest register or macro clock pin. Arrivals are late arrivals without derates, and
the port registers are those of the west strip and the north band, taken
from the mean arrival.

====================================== ========= ============ ========== ========== ==========
segment                                SS budget tree SS      global SS  global TT  global FF
====================================== ========= ============ ========== ========== ==========
pin to tap output, delay at tap        180 ps    190.4 ps     201.4 ps   151.6 ps   125.0 ps
tap output to the pin                  140 ps    162.3 ps     141.0 ps   113.4 ps   98.7 ps
insertion delay                        350 ps    352.7 ps     342.4 ps   265.0 ps   223.7 ps
skew                                   80 ps     41.3 ps      55.0 ps    43.9 ps    38.8 ps
port registers from the mean           30 ps                  -10.5 to   -7.3 to    -5.4 to
                                                              +27.9 ps   +25.0 ps   +23.6 ps
====================================== ========= ============ ========== ========== ==========

Every ``core_clk`` clock pin has a slew of at most 60 ps at TT and SS on
global-route parasitics. One ``csr_clk`` register, which the tree builder
hung on a net that drives leaf buffers, reads 95.6 ps at TT.

10 Timing budgets
=================

10.1 Symbol loop
----------------

Setup is signed off at SS with 5% OCV, and hold at SS and FF. The worst logic
paths are the two halves of the symbol loop. Their estimates are given below
against the period less the 30 ps setup uncertainty.

=========== ==================================================== ========= ========= =========
half        path                                                 estimate  870 MHz   900 MHz
=========== ==================================================== ========= ========= =========
cycle A     macro clock-to-output (240 ps), entry select         500 ps    1,119 ps  1,081 ps
cycle B     window shift (250 ps), address wire (80 ps), macro   400 ps    1,119 ps  1,081 ps
            setup (55 ps)
cycle B     context function (200 ps), 256-entry map mux         750 ps    1,119 ps  1,081 ps
            (400 ps)
=========== ==================================================== ========= ========= =========

The 900 MHz revision takes 38 ps from every path and is limited to sizing, Vt
swaps, buffering and cell moves. The base revision must therefore keep every path's setup slack
above 5% of the period (57 ps) after placement. Macro inputs need about 50 ps
of hold at every corner, so room for hold buffers is kept beside each macro's
pin edge.

10.2 Ports
----------

Every port is registered at the boundary, and every output comes straight
from a flop. External delays are a share of the period, counted from the mean
clock arrival at the registers. Every input but the clocks and ``scan_en``
meets one ``BUFx4`` at its port before any other cell (run 7 left four inputs
that met logic directly); ``scan_en`` is buffered as a tree after the clock
gates are split. The internal budgets are given below.

============================== ============ ============ ============
ports                          external     870 MHz      900 MHz
============================== ============ ============ ============
``desc_*``, ``verdict_*``      40%          689 ps       667 ps
``buf_req_*``, ``buf_rsp_*``   50%          574 ps       556 ps
``csr_*``                      50%          2,500 ps     2,500 ps
============================== ============ ============ ============

10.3 Threshold voltage
----------------------

LVT is the base flavor. SLVT comes only from timing repair and ECO, and must
stay at or below 32% of cells in both revisions.

11 Size
=======

The plan estimated a lane at 11,000 cells and the top logic at 5,000, so
four lanes would give about 50,000 cells. The first synthesis counted 155,454
cells at 3 lanes and 205,926 at 4 (both with ABC's buffers). The rule is that
``LANES`` stays at 4 if 4 lanes are within 25% of 50,000 cells, and otherwise
this specification is corrected to the synthesized size while the design is
neither padded nor cut. ``LANES`` stays at 4, because only 4 lanes give the 12
macros of the requirements, and the planned size is corrected to the
synthesis of this revision, which is given below.

====================== ============ ============ ========================================
unit                   cells        flip-flops   note
====================== ============ ============ ========================================
one lane               about 41,000 about 7,450  response slots, code tables, context map
top logic              about 6,000  about 2,200  response registers, dispatcher, registers
block, 4 lanes         169,749      31,995       ABC's buffers removed
====================== ============ ============ ========================================

A lane holds nine 256-bit response slots (2,304 flip-flops), which hide the
job buffer's latency of up to 200 cycles at the lane's throughput, and the
literal context map of 256 x 3 bits. These registers and their multiplexers
take most of the difference to the plan's estimate. The planned size is
therefore about 170,000 cells, and the specification's ceiling is twice that,
340,000 cells. The synthesis of run 9 counts 169,735 cells without ABC's
buffers and the sign-off's own count of the synthesized netlist is 186,620
(sign-off size check of run 9's netlist), both within the ceiling.

12 Clock raise
==============

After netlist freeze the routed 870 MHz database is raised to 900 MHz by
scripted timing ECO rounds. Sizing, Vt swaps, buffering and cell moves are
allowed, and at most 3% of instances (about 5,800 of the 192,000 instances of
the routed database, fillers and taps aside) are touched over all rounds.
Floorplan, macros, pins, scan chains and the clock tree's structure are
frozen. Clock buffers may be resized. Each round is proved equivalent to the
frozen netlist. The SLVT, insertion delay, skew and IR drop limits still hold.
Both databases are delivered.

12.1 ECO rounds
---------------

The ECO works on copies of the base's final database and synthesized netlist
in its own build folder, so the base's RTL, scripts and build stay as they
are. Its functional constraints (``eco/func.sdc``) set the ``core_clk`` period
to 1.111 ns and read the base's clocks, budgets and exceptions unchanged.
Shift mode stays at 10 ns.

Each round starts with an extraction session (``flow/scripts/extract.tcl``),
which writes the routed database's named copy ahead of the extraction and
then its SPEF: the extractor orders every wire in place, and a database
written after it streams to a GDS that breaks via rules and gives the router
broken nets. The round's repair session (``eco/eco.tcl``) reads the named
copy and the SPEF. Nets that the round changes are estimated from Steiner
trees with the signal wire's RC, the others keep their extracted parasitics;
without that source the resizer took a changed net for a wire load model.
The round first tries setup repair by Vt swaps alone
(``flow/scripts/vt_swap.tcl``). A Vt swap keeps the cell's outline and pins,
so it moves no wire and needs no route. The resizer still estimates the
nets at a swapped cell from Steiner trees, which read 7 ps better than their
extraction on run 14 and are most optimistic on long nets of high fanout
(on the base's worst path, a net of 67 loads), so after each pass of swaps the round reads its SPEF
back for both corners and judges the pass on the extraction alone. Passes
go on, four at most, while setup at SS is below the 10 ps margin and the
last pass gained. Where a failing path still starts at
a macro's read port, the macro's own clock buffer (one per macro, with the
macro as its only load) may take its SLVT twin (``eco/clock_vt.tcl``): the
macro then launches a few picoseconds earlier. This is a resize of a clock
buffer, which the clock raise allows; a swap is kept only if the worst setup
slack at SS rises while hold at both corners and every slew and capacitance
limit stay met, and the names of the kept swaps are written beside the
round's database. If the swaps meet setup and hold at
both corners and leave no pin over its slew or capacitance limit, the round
ends there. Otherwise it goes on with the following changes:

* slew and capacitance repair, with a 10% margin
* setup repair at SS, with SLVT cells allowed
* hold repair at SS and FF, with LVT cells only
* legalization of new and resized cells, while every other cell is locked
* removal of the wires of every net whose pins changed, and an incremental
  global route of those nets
* detailed route and fill

The detailed route of a round routes the whole block again on its guides,
which the incremental global route renewed for the changed nets. Given the
wires of the other nets from a database written after an extraction, the
router broke the connectivity of thousands of them on the base's repair
round and then crashed; from a database without an extraction it broke none,
but stopped on an unchanged pin without an access point (``DRT-1231``), so a
route of the changed nets alone is not used. The route runs in a session
of its own (``flow/scripts/eco_route.tcl``, called by
``eco/eco_rounds.sh``), because it takes the memory of a first route and the
repair session's timing graph and parasitics would add to it. A round
therefore takes about as long as a first route. The repair stage of the base
(``flow/scripts/repair.tcl``) is the same round at 1.149 ns.

Gate cloning, pin swaps and buffer removal are not used, because they change
connections that the clock raise keeps. The rounds stop when setup and hold
are met at both corners with no pin over its slew or capacitance limit, or
after three routed rounds (``ECO_ROUNDS``); the session after the last
routed round still swaps Vt and then writes the final database. ``make eco`` runs them, and
``make eco-signoff`` runs the sign-off of the ECO revision with the checks
below.

12.2 Touched instances and frozen objects
-----------------------------------------

``scripts/count_touched.py`` compares each round's database with the one
before it, and the last one with the base. An instance is touched if it is
new, removed, resized, Vt-swapped or moved, and it counts once however many
of these apply. A cell whose pins only meet a new buffer's net is not
counted. The share is taken of the base's instances without filler and tap
cells, and the script fails above 3%.

The frozen objects are checked as shown below. The sign-off's frozen check
compares the ECO's final database with the copied base, and is run once more
on each round's database. Its clock tree item counts a clock cell of another
master as a change. The rounds change no clock cell, so the ECO's sign-off
configuration lists no exception for it. A clock buffer swap that is kept
would have to be listed there as an exception, with its reason. The count script
accepts a resized or swapped clock cell, as the clock raise allows, but not a
cell of another function, a moved cell or a changed driver of any cell or
clock pin. Scan connections are traced through buffers and
inverters, from every scan input, scan enable and scan output back to its
flip-flop or port.

=================================== ========================================
frozen object                       checked by
=================================== ========================================
netlist function (each round)       sign-off frozen check (logic)
ports, pin shapes and order         sign-off frozen check
outline                             sign-off frozen check and count script
supply mesh from V7 to M9           sign-off frozen check
clock tree structure                sign-off frozen check and count script
macro places, tap cells and rows    count script
scan connections                    count script
touched share                       count script
=================================== ========================================

The final database is also proved equal to the base's synthesized netlist by
the sign-off's equivalence check. Its SLVT share, insertion delay and skew
are measured by the project's own checks, and its static IR drop by the
sign-off.

12.3 Trial on each routed base
------------------------------

From the first routed base on, the same rounds are run at 1.111 ns on a copy
of each routed database (``make eco-trial ECO_TRIAL_BASE=DATABASE``). The
trial prints the touched count with setup and hold at SS and FF before and
after, and its figures are kept in the run record. The base is frozen only
when the trial touches about 2% of instances or fewer, so that the ECO keeps
room within the 3% after freeze.

13 Sign-off
===========

The block is signed off as one level, ``brotli_verifier``, at the ASAP7 SS,
TT and FF corners, in modes ``func`` and ``shift``. The two revisions are
configured as shown below. Both include the locked
``signoff/brotli_verifier.limits.toml``. The ECO configuration adds a
``[frozen]`` table, which compares the ECO layout with the routed base
database.

========== ==================================== ============================
revision   configuration                        ``core_clk`` period
========== ==================================== ============================
base       ``signoff/brotli_verifier.toml``     1.149 ns
ECO        ``signoff/brotli_verifier_eco.toml`` 1.111 ns
========== ==================================== ============================

The project's own scripts measure utilization, insertion delay, skew, SLVT
share, touched-instance share, clock-pin slew and scan chains, and run the
four-state reset simulation.

14 Limits of the design
=======================

The design has the following known limits.

* A meta-block whose long codes do not fit the list is verified at a lower
  rate. In the worst case every long code belongs to a spilled tree that is
  not loaded, and each symbol then costs a reload of up to 6,000 cycles
  (|interface|, section 8.3).
* Context bytes after a copy or a dictionary reference are taken from the log
  unchecked. Only the first command's bytes are checked, against the start
  record. A wrong byte in a later command record is found only where it
  changes a decoded literal.
* A dictionary reference is checked for its length, word index and transform,
  and compared by its distance and length alone.
