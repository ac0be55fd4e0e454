=========================================
Brotli verify decoder: design review
=========================================

The architecture of ``brotli_verifier`` was reviewed against the requirements
before design work began, by working concrete cases through it and
recomputing its budgets. Findings 10 to 13 come from a second reading of the
plan and the requirements, in which nothing was run. Findings 14 to 16 come
from the review of the changed plan, in which the long-code list became a
cache with spilled trees, the change that closes finding 12. The table below
records each failing case, its severity, the fix or the reason for none, and
the testbench run or script that covers it. Run names are those of the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - Insert "abc", copy 4 at distance 3, then a literal in UTF8 mode. The
       context must come from the last two output bytes ('a', 'c', context
       59), but the lane formed it from the last two literals ('c', 'b',
       context 63) and could pick another tree. This occurs at the first
       literal after each copy, about 4,400 times in a workload meta-block.
     - serious
     - Each command record carries the two output bytes before its first
       literal, taken from the input data, and is fetched before the
       command's insert-and-copy symbol.
     - ``review``, with contexts 59 and 63 mapped to different trees, and
       ``workload`` in the UTF8 and LSB6 modes
   * - 2
     - Meta-blocks 0 and 1 of a stream decode in lanes 0 and 1 at once, and
       meta-block 1 opens with distance code 0. Lane 1 holds the initial ring
       and decodes distance 4 where the log says 1,234. It also lacks the last
       two bytes and the stream position.
     - serious
     - Each meta-block's log begins with a start record of the carried state
       and ends with an end record. The lane loads the first and checks its
       final state against the second.
     - ``review``, two-meta-block stream presented together
   * - 3
     - The fill of literal tree k reads its code lengths while the decode of
       tree k+1 writes its own into the same rows, and runs of zeros
       overwrite lengths of tree k before they are read.
     - serious
     - A tree's fill starts only after its code lengths are decoded. The
       throughput budget was recounted without the overlap (0.40 symbols per
       cycle).
     - ``review``, two consecutive literal trees of that shape, and
       ``workload`` for the throughput
   * - 4
     - Two insert-and-copy trees of 128 8-bit and 512 10-bit codes each need
       1,024 second-level entries, against 848 in the first memory layout, so
       legal streams would be rejected.
     - serious
     - Codes longer than 8 bits are kept as a canonical list of 10-bit
       symbols, six a row, 1,272 in all. A tree that does not fit is spilled
       (finding 12).
     - ``review`` (the trees above must pass), ``faults`` (three such trees,
       the third spilled, must pass), and the reference model's need report
       over the workload
   * - 5
     - With the register file in the core domain, a core-only reset stalls a
       host read for the whole reset and then returns reset values, and a
       lane disabled by software comes back enabled.
     - serious
     - ``register_file`` is in the ``csr_clk`` domain. Lane enables cross by
       synchronizers and verdict events by a four-phase handshake per lane.
     - ``core_reset``, with register reads during and right after the reset
       and lane enables kept across it
   * - 6
     - A core reset shorter than the job buffer's latency, with tags
       outstanding. Responses have no ready, so after release a lane reuses a
       slot and takes a stale response.
     - serious
     - Responses that arrive in reset are discarded, and the minimum core
       reset covers the job buffer's latency bound of 200 cycles.
     - ``core_reset``, with every tag outstanding and the buffer at its
       longest latency, and ``resets``
   * - 7
     - At power-up a lane's clock gate enable is low or unknown, so registers
       behind it see no edge during the synchronous reset and keep an unknown
       value (``verdict_valid``, ``buf_req_valid``).
     - serious
     - The domain's reset forces every ``clock_gate`` open, and the minimum
       reset length counts the synchronizer, the reset stage and the gate.
     - four-state reset simulation, ``resets`` from a random start state, and
       gate-level simulation (open)
   * - 8
     - An ``ICGx1`` takes 68 ps at SS, so a gated lane branch reaches 150 to
       180 ps while the ungated west-strip branch takes about 75 ps. The
       spread exceeds the 80 ps skew limit and puts the west-edge port
       registers outside 30 ps of the mean arrival.
     - moderate
     - Gates are ``ICGx4``, the north band is fed from the lane and west-strip
       taps, and every branch is built to one latency, with 170 ps to the taps
       and 150 ps below them.
     - insertion and skew report after the clock tree, run after clock tree
       synthesis (open)
   * - 9
     - A 15-bit insert-and-copy code with 24 + 24 extra bits consumes 63 bits,
       and the next address then needs 71 valid bits of a 64-bit window.
     - minor
     - A shift of more than 56 bits stalls the loop one cycle for refill.
     - ``review``, an insert of at least 22,594 bytes followed by a copy of at
       least 2,118 bytes
   * - \-
     - Checked and held: macro area and outline, stack and channel fit, pins
       per edge, entry widths, the code-length area, context-map sizes, the
       symbol loop at both periods, response-port load, ECO share, SLVT and IR
       budgets, inverting scan chains, and a register-port-only reset.
     - none
     - No change needed.
     - \-
   * - 10
     - Nothing tied meta-block N's end state to N+1's start state. An encoder
       that restarts its distance ring at N+1 passed, and the compressed bit
       position was not chained.
     - serious
     - One boundary record serves as N's end record and N+1's start record,
       and holds the bit position. A stream's first record is checked against
       the initial state.
     - ``review`` (boundary case) and ``faults`` (start record)
   * - 11
     - Verdicts leave out of order, and nothing in a verdict names its
       meta-block.
     - serious
     - A 6-bit tag in the descriptor is returned in the verdict, and verdicts
       may leave in any order.
     - ``tags``
   * - 12
     - Legal meta-blocks within the tree limits can need more long codes than
       the list holds, for example eight literal trees with 254 9-bit codes
       each, or two insert-and-copy trees of 512 10-bit codes plus literal
       trees with long codes. They get the not-verifiable verdict, which the
       requirements allow only beyond the tree and block-type counts.
     - serious
     - The list is a cache. A tree that does not fit is spilled and keeps
       the bit position of its description. Its long codes are decoded from
       its code lengths, which are re-read from the job buffer into the
       code-length rows when they are not held (*Brotli verify decoder:
       interface*, section 8.3). Reason 5 of outcome 2 is reserved.
     - ``spill``, with the three shapes above and a changed long code of a
       spilled literal tree (a literal mismatch), and ``faults``
   * - 13
     - A core reset during a verdict event crossing could let the csr side
       capture a record that the reset is clearing.
     - serious
     - The event data registers on the core side have no reset and hold
       through a core reset. The minimum core reset covers the handshake's
       return, and the core side waits for the acknowledge to be low before a
       new request.
     - ``resets``, at eight offsets of a crossing for each reset, and a unit
       sweep of 48 offsets of the top level
   * - 14
     - Eight literal trees of 254 codes of 9 bits spill four trees. About half
       of the literals of a spilled tree are long codes. If only one spilled
       tree can be held and the tree alternates at word boundaries, each
       reload costs 300 to 500 cycles and the lane falls to about 0.09
       symbols per cycle.
     - serious
     - The code-length rows hold two spilled literal trees, and reloads go
       ahead of log prefetch. A spilled meta-block is verified at a lower
       rate, which is measured and stated in the integration notes. The
       workload needs at most 94 list rows and spills no tree, so its budget
       is unchanged.
     - ``spill_rate`` (``FIGURE spill_symbols_per_cycle``), ``spill``, and
       ``workload`` unchanged
   * - 15
     - The stream and the log hold or await all nine response slots. A
       spilled long code stalls the loop, the log frees nothing while the
       loop is stalled, and the stream keeps its forward lines, so the rewind
       request is never issued and no verdict comes. Reissuing a slot whose
       response is still in flight would take the old line for the
       description.
     - serious
     - Slots 0 to 2 carry stream lines only and slots 3 to 8 log lines only.
       During a reload, stream requests go ahead of log requests, and a slot
       is requested again only after its response has arrived. A reload is
       bounded at 6,000 cycles and 24 requests.
     - ``spill_slots``, the ``spill`` case with every slot allocated,
       responses at 200 cycles and a watchdog on the verdict from that bound
   * - 16
     - A lane ends meta-block A with spilled literal tree 5 loaded. The
       header of meta-block B rewrites the code-length rows, last with
       distance tree 3. Literal tree 5 spills again in B, the lane finds it
       recorded as loaded, scans the lengths of distance tree 3 and reports
       a mismatch on a correct stream.
     - serious
     - The record of loaded trees is cleared by reset and by every write of
       a code-length row during the header, so no meta-block starts with a
       tree loaded.
     - ``spill_reload``, two meta-blocks in one lane that spill literal tree
       5 with different code lengths
