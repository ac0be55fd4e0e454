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
  verified at 0.0947 symbols per cycle per lane (``FIGURE
  spill_symbols_per_cycle`` of the testbench's spill_rate run, run 18's
  sign-off bench), against at least 0.375 for the workload (0.4041 in the
  same run).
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

Each revision is handed over as a set of views written from its routed
database. The base revision's views are in ``build/views/base/`` and the ECO
revision's in ``build/views/eco/``. They are listed below. None of them is
kept in the repository, and each is rebuilt from the checkout.

========= ================================ ==========================================================
view      file                             content
========= ================================ ==========================================================
GDS       ``brotli_verifier.gds``          final layout with the standard cells merged
LEF       ``brotli_verifier.lef``          outline, pins and obstructions
Liberty   ``brotli_verifier_<corner>.lib`` timing model of mode ``func`` at ``ss``, ``tt`` and ``ff``
netlist   ``brotli_verifier.v``            gate-level netlist without filler and tap cells
SPEF      ``brotli_verifier.spef``         parasitics extracted from the routed wires
SDC       ``brotli_verifier_<mode>.sdc``   constraints of modes ``func`` and ``shift``
pin order ``brotli_verifier.pins``         signal pins in order along each edge (section 10.4)
========= ================================ ==========================================================

The kit ships no layout of ``fakeram_256x128`` and ``fakeram_256x64``, so the
GDS holds the 12 macros as empty cells of those names. The LEF obstructs every
layer from M1 to M9 over the block, and the supply connects to the ``VDD`` and
``VSS`` straps on M9.

10.1 Building the views
-----------------------

``make views`` builds the base revision up to its GDS and then writes its
views. The ECO revision calls ``make revision-views``, which writes the views
of a routed database that already exists and builds nothing before them. Each
view is written in an openroad session of its own, and a session runs again
only when its inputs change. The variables that select a revision are listed
below with their values for the base revision.

================= ======================== ===============================================================
variable          base revision            meaning
================= ======================== ===============================================================
``VIEW_BUILD``    ``build/flow``           folder of ``6_final.odb``, ``6_final.spef`` and ``6_final.gds``
``VIEW_OUT``      ``build/views/base``     folder of the views
``VIEW_FUNC_SDC`` ``constraints/func.sdc`` SDC of mode ``func``
``VIEW_PERIOD``   ``1149``                 ``core_clk`` period in ps that the ``func`` SDC must set
================= ======================== ===============================================================

The ECO revision passes ``VIEW_BUILD=build/eco``,
``VIEW_OUT=build/views/eco``, ``VIEW_FUNC_SDC=eco/func.sdc`` and
``VIEW_PERIOD=1111``.

10.2 Corners and parasitics
---------------------------

The Liberty models are written at the three corners below, one corner to an
openroad session. With several corners loaded in one session, every model took
the slow corner's clock-to-output.

====== ================= ==========================
corner cell libraries    file
====== ================= ==========================
``ss`` SS, 0.63 V, 100 C ``brotli_verifier_ss.lib``
``tt`` TT, 0.70 V, 25 C  ``brotli_verifier_tt.lib``
``ff`` FF, 0.77 V, 0 C   ``brotli_verifier_ff.lib``
====== ================= ==========================

The kit has one set of extraction rules and no process corners for wires, so
one SPEF is extracted and serves every corner. The corners differ only in
their cell libraries. The memory macros have one view, at TT (0.7 V, 25 C),
which every corner loads (section 11.5).

10.3 Timing models and constraints
----------------------------------

Each SDC is written by the timing tool after it has read the mode's own
constraints, the extracted parasitics and all three corners. It holds only
resolved commands and sources nothing. The port budgets are input and output
delays against the clock pin of one register (``-reference_pin``), chosen as
the register nearest the mean clock arrival at every corner. The ``func`` SDC
sets ``core_clk`` to 1,149 ps in the base revision and to 1,111 ps in the ECO
revision.

The timing models are of mode ``func``. They are written from its SDC with the
driving cells removed, because the model would otherwise count the driver of
``core_clk`` into its clock-tree arcs and every clock-to-output. Each model
has the arcs below.

================================= ========================= =================================================
arc                               pins                      content
================================= ========================= =================================================
``min_clock_tree_path``           ``core_clk``, ``csr_clk`` earliest arrival at a register or macro clock pin
``max_clock_tree_path``           ``core_clk``, ``csr_clk`` latest arrival at a register or macro clock pin
``setup_rising``, ``hold_rising`` inputs                    setup and hold against the input's clock pin
``rising_edge``                   outputs                   clock-to-output and transition over the load
================================= ========================= =================================================

The arcs hold the corner's nominal delays. The block's clock uncertainty and
its on-chip variation derates do not enter them, so the top applies its own.
Mode ``shift`` has no model and is timed with the netlist, the SPEF and
``brotli_verifier_shift.sdc``.

10.4 Pin order file
-------------------

The pin order file lists every signal pin of the block edge by edge, in the
order west, north, east and south. Along the west edge the pins run from south
to north, and along the north and south edges from west to east. The east edge
has no pins. A corner pin is listed on the edge that it touches, so
``core_clk`` and ``core_rst_n`` are on the south edge. Each line holds the pin
name, the edge, the layer, and the x and y of the pin's centre in um from the
die's lower-left corner. A line that begins with ``#`` is a comment. The
supply pins are straps over the block and are not listed.

10.5 Checks
-----------

The make target fails unless every view passes the checks below.

============== ==================================================================
view           check
============== ==================================================================
every view     exists and is not empty
SDC            sources nothing and names no path under ``/opt`` or ``/usr/local``
``func`` SDC   clocks ``core_clk`` at ``VIEW_PERIOD``
Liberty        has the nominal voltage of its corner
pin order file has one line for each signal pin of the LEF
============== ==================================================================

11 Using the views
==================

11.1 Clock latency
------------------

The port budgets of section 2 count from the mean clock arrival at the block's
registers, not from its ``core_clk`` pin. The encoder is balanced with the
block when its registers are clocked that mean latency after the block's
``core_clk`` pin. The views target prints the mean latency at each corner in
lines that begin with ``latency:``. It is taken over every register, with the
macros' clock pins left out as they are for the budgets. The models'
clock-tree arcs (``min_clock_tree_path`` and ``max_clock_tree_path`` of
``core_clk``) give the earliest and latest arrival around it. The views of
run 18's base (``runs/tenth_pass.rst``) gave the mean latencies below. The
ECO revision has the same clock cells, since its Vt swaps leave every clock
cell as it was.

==================================== ======== ======== ========
figure                               SS       TT       FF
==================================== ======== ======== ========
``core_clk`` mean latency            305.8 ps 240.3 ps 205.6 ps
``csr_clk`` mean latency             111.9 ps 90.1 ps  78.1 ps
==================================== ======== ======== ========

The latency changes by corner, so the balance is checked at every corner at
which the top is signed off.

11.2 Port budgets
-----------------

The SDC of each mode holds the port budgets of section 2 as external delays
against its reference register. It serves to time the block alone with its
netlist and SPEF. At the top, the Liberty model carries the same budgets as
arcs counted from the ``core_clk`` pin, and they include the block's clock
latency. The hold arcs of the ``core_clk`` inputs are large for that reason
(117 to 315 ps on run 9, by input and corner). An encoder that is balanced as
in section 11.1 meets them, and one clocked without the block's latency would
need that much delay on every input.

11.3 Resets and the job buffer
------------------------------

No view carries the minimum reset lengths of section 4 or the job buffer's
response bound of section 5, so the top must meet them by design and verify
them in its own simulation. The minimum core reset relies on the response
bound. Both resets are asynchronous inputs. Their models have a setup arc from
the block's bound of one ``core_clk`` period on the reset path and no hold
arc.

11.4 Spilled meta-blocks
------------------------

A meta-block whose long codes spill from a lane's long-code list is still
verified, at a lower rate than the workload. The testbench's spill_rate run
measures that rate and prints it as ``FIGURE spill_symbols_per_cycle``: 0.0947
symbols per cycle per lane for a 16 KiB meta-block with four spilled literal
trees in lane 0 alone, with job-buffer responses at 8 to 64 cycles, in the
sign-off bench of run 18's base (``runs/tenth_pass.rst``), against 0.4041 for the
workload. Longer response times would lower it (not measured), since every re-read of a spilled
tree waits for its responses.

11.5 Estimates from the memory model
------------------------------------

The memory macros have a typical view only, and the sessions at SS and FF load
it unchanged. The figures below are therefore estimates at SS and FF.

* The clock-tree arcs of ``brotli_verifier_ss.lib`` and
  ``brotli_verifier_ff.lib``, since the latest clock pin is a macro's and its
  load comes from the typical view. The port arcs do not depend on it, because
  every port is registered in a flip-flop.
* Timing of the block alone at SS and FF with the netlist, SPEF and SDC, on
  every path into or out of a macro. The block's own SDC derates the macros'
  delays by 10% for that reason, twice the variation of the standard cells.
