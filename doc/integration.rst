===============================================
Brotli verify decoder: integration notes
===============================================

.. |interface| replace:: *Brotli verify decoder: interface*
.. |specification| replace:: *Brotli verify decoder: specification*

1 Block
=======

``brotli_verifier`` is a hardened ASAP7 block that sits beside one
compression engine's encoder. It takes a descriptor for every meta-block that
the encoder writes, reads the meta-block and its command log from the job
buffer, and returns one verdict. Its ports, formats and registers are
specified in |interface|. The block is delivered in two revisions, the base
revision at 870 MHz and the ECO revision at 900 MHz, with the same outline,
pins and scan chains.

2 Outline and pins
==================

The outline below is derived from the synthesis of the current RTL
(|specification|, section 7). It is fixed at RTL freeze.

=========================== ===================================
item                        value
=========================== ===================================
core                        332.2 x 207.9 um, long side east-west
die                         336.5 x 212.2 um
signal layers               M1 to M7
supply layers               M8 and M9, supply pins on M9
=========================== ===================================

The pins are grouped by edge to face their partners in the engine row, as
listed below. The east edge has no pins.

=============================== ===================================================== ===========
edge                            ports                                                 layers
=============================== ===================================================== ===========
west                            ``desc_*``, ``verdict_*`` (encoder, job controller)   M4, M6
north                           ``buf_req_*``, ``buf_rsp_*`` (job buffer)             M5, M7
southwest corner                ``core_clk``, ``core_rst_n``                          M5, M7
south, west part                ``csr_*``, ``csr_clk``, ``csr_rst_n``                 M5, M7
south, east part                ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` M5, M7
=============================== ===================================================== ===========

The port budgets assume that every input is driven by a cell at least as
strong as ``BUFx4_ASAP7_75t_L`` and that every output drives at most 4 fF.
External delays are counted from the mean clock arrival at the block's port
registers. They are given below.

=============================== ========================== ============
ports                           clock                      external
=============================== ========================== ============
``desc_*``, ``verdict_*``       ``core_clk``               40%
``buf_req_*``, ``buf_rsp_*``    ``core_clk``               50%
``csr_*``                       ``csr_clk``                50%
=============================== ========================== ============

3 Clocks
========

``core_clk`` enters at the southwest corner, where the engine's clock spine
drops, and runs at 870 MHz (1.149 ns) in the base revision and 900 MHz
(1.111 ns) in the ECO revision. The specification's limits on the block's
clock tree at SS are 350 ps of insertion delay, so that it balances with the
encoder, and 80 ps of skew. The measured figures of each revision are recorded
with its sign-off results.

``csr_clk`` runs at 200 MHz and is asynchronous to ``core_clk``. In scan
shift both clocks run at 100 MHz.

4 Resets
========

Both resets are active low, asserted asynchronously and released
synchronously inside the block. The minimum lengths are given below. Both
clocks must run for the whole of a core reset.

============== ======================== =============================================
reset          minimum length           clears
============== ======================== =============================================
``core_rst_n`` 256 ``core_clk`` cycles  lanes, dispatcher, arbiter, meta-blocks in
                                        flight
``csr_rst_n``  8 ``csr_clk`` cycles     registers, counters and lane enables
============== ======================== =============================================

At power-up both clocks are started, both resets are asserted for at least
their minimum lengths, and they are released in either order. The first
descriptor and the first register access may be presented in the first cycle
after the reset of their own domain is released.

A core reset alone loses the meta-blocks in flight without a verdict, while
the register port keeps working. The job controller must present their
descriptors again after the reset. A register-port reset alone leaves the
decoding and the verdict port running. The full behaviour is given in
|interface|, section 9.

5 Job buffer
============

The job buffer serves the block's request port under the following
obligations.

* Every request taken is answered exactly once, with the request's tag, within
  200 ``core_clk`` cycles of the cycle in which it was taken. The minimum core
  reset relies on this bound.
* Responses may return in any order and in any cycle. The block always takes a
  response, so ``buf_rsp_valid`` has no ready.
* ``buf_req_ready`` may be held low for any number of cycles.
* A response carries one 32-byte line, with byte k on ``buf_rsp_data[8k+7:8k]``.
  The compressed stream is read from the least significant bit of each byte
  first.
* Requests taken before a core reset are answered as usual. The block discards
  the responses that arrive while it is in reset.
* Every line of a meta-block's stream and log stays unchanged until its
  verdict has been taken. A lane reads stream lines again when it reloads a
  spilled tree, and two of its outstanding requests may name the same line
  (|interface|, section 5.1).

6 Encoder and job controller
============================

The encoder and its job controller must meet the following obligations.

* Every meta-block has at most eight literal trees, four insert-and-copy
  trees, four distance trees and four block types in each category.
* Codes longer than 8 bits have no bound of their own. A meta-block whose
  long codes do not fit the lane's long-code list of 212 rows is still
  verified, at a lower rate, because each long code of a spilled tree stalls
  its lane (|interface|, section 8.3). Meta-blocks that keep their long codes
  within the list, as the workload's do, are verified at the full rate. A
  spilled meta-block of 16 KiB of output with four spilled literal trees is
  verified at FIGURE spill_symbols_per_cycle symbols per cycle per lane (to
  be measured by the testbench's spill_rate run), against 0.375 for the
  workload.
* The command log is written in the format of |interface|, section 6. The
  end record of meta-block N is also the start record of meta-block N+1 of
  the same stream, and a stream's first record holds the initial state.
* The context bytes of each command record are taken from the input data.
  The block checks them only for the first command of a meta-block.
* A descriptor's tag is unique among the meta-blocks outstanding at the time.
  Verdicts return in any order and are paired with descriptors by the tag.

7 Register port
===============

The register port is a four-phase request/acknowledge port on ``csr_clk``
(|interface|, section 7). The host holds ``csr_req``, ``csr_write``,
``csr_addr`` and ``csr_wdata`` until it samples ``csr_ack`` high, and raises
the next request only after it samples ``csr_ack`` low. ``csr_ack`` and
``csr_rdata`` come straight from flops.

8 Power
=======

The block has one supply and one ground, both with pins on M9, where the
engine's grid connects to them. The specification's limit on static IR drop
inside the block is 3% per rail, with each ``fakeram_256x128`` taken at 3 mW
and each ``fakeram_256x64`` at 2 mW (32 mW for the 12 macros) at full load.
The drop and the block's total power on the workload are measured on the
final layout of each revision and recorded with its sign-off results. They are
not yet measured.

9 Scan
======

The block has full scan in eight chains, from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 hold ``core_clk`` flops and are balanced
within 10% of each other. Chain 7 holds ``csr_clk`` flops. Each chain inverts
the data that it shifts. In shift mode ``scan_en`` and ``test_mode`` are 1 and
both clocks run at 100 MHz. Both are 0 in functional mode.

10 Hand-off views
=================

The views of each revision are produced by ``make views`` once the routed
database of that revision exists. They are written to ``build/views/base/``
for the 870 MHz revision and ``build/views/eco/`` for the 900 MHz revision.
The views are listed below.

=============== ================================== ===============================================
view            file                               content
=============== ================================== ===============================================
GDS             ``brotli_verifier.gds``            final layout with the SRAM macros
LEF             ``brotli_verifier.lef``            outline, pins and obstructions
Liberty         ``brotli_verifier_<corner>.lib``   timing model at SS, TT and FF
netlist         ``brotli_verifier.v``              final gate-level netlist
SPEF            ``brotli_verifier.spef``           extracted parasitics
SDC             ``brotli_verifier_<mode>.sdc``     constraints of modes ``func`` and ``shift``
pin order       ``brotli_verifier.pins``           pin order file (section 10.1)
=============== ================================== ===============================================

10.1 Pin order file
-------------------

The pin order file lists every pin of the block in order along its edge. The
west edge runs from south to north, and the north and south edges from west to
east. Each line holds the edge, the layer, the pin's centre (x and y in um
from the die's lower-left corner) and the pin name. It is written from the
routed database, so it matches the LEF of the same revision.
