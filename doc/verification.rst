Dauphin-THP verification notes
==============================

We check the design in simulation against the reference model in ``model/``.
``model/gen_cases.py`` writes the cases in ``tests/cases`` (coefficient words,
tone streams and the expected points for both coefficient sets), and both
benches read them with ``$readmemh``. The line cases (``lines.hex``) hold 256
tones of the tone set, each once in every block of 64, with the expected
points for all 16 line masks and both coefficient sets. Every point is
compared bit-exact. The benches run under Verilator through the sign-off's
function checks, once per entry of their plusargs lists.

Benches
-------

``tb/thp_tb.sv`` drives ``thp_top`` through its ports. It is the bench of both
design files. For ``thp_tile`` it runs with the tile placed as
``dut.tile[0].u_tile``. ``tb/thp_tile_tb.sv`` drives one ``thp_tile`` alone and
is the extra bench of the tile's sign-off configuration.

The top bench keeps a queue of accepted tones and expects each one on
``out_valid`` exactly 18 cycles after acceptance. It models ``CTRL.ENABLE``,
``STATUS``, the coefficient words and the outcome of every command against the
history of both resets.

It also runs the line enable crossing edge by edge as the interface states it:
the request and acknowledge synchronizers, the core's copy on its third ``clk``
edge, the resend and its flag, the in-step flag, the run enable and the enable
synchronizer. From this it knows the mask that each tone carries at its
dispatch edge, the edge at which each ``LINE_ENABLE`` write must complete and
the ``clk`` edge at which ``in_ready`` must rise. The two clocks never share an
edge (the ``pclk`` edges sit 5 ps off the 10 ps grid of the ``clk`` edges), and
reset edges are kept 2 ps off both, so every count across a synchronizer is
exact in simulation.

The monitors run in every test:

- ``out_tone`` and ``out_point`` hold between pulses and read 0 from the second
  ``clk`` edge of a core reset.
- ``in_ready`` and ``out_valid`` fall at once with ``rst_n``.
- ``apb_pready`` and ``apb_pslverr`` are high only in the last cycle of an
  access phase, and ``apb_pslverr`` never without ``apb_pready``.
- Register accesses other than ``COEF_CMD`` and ``LINE_ENABLE`` writes have no
  wait states.
- ``in_ready`` matches the model in every cycle, and after each reset it rises
  within nine ``pclk`` and three ``clk`` periods of the later reset's end (21
  ``clk`` edges at the nominal clocks) when ``CTRL.ENABLE`` is set by then.
- ``apb_pready`` and ``apb_pslverr`` of a ``LINE_ENABLE`` write match the model
  in every cycle. A write with the handshake idle takes exactly four wait
  states, the second of two back-to-back writes six, one behind a resend at
  most twelve, and one refused in core reset none.
- Each tone matches the model run with the mask of its dispatch edge. A tone
  accepted with no ``LINE_ENABLE`` write open, at or after the ``clk`` edge
  that follows the last write's completion, also matches ``LINE_ENABLE`` as
  software last wrote it, and every line that the register holds off reads 0.
  This second check does not use the model.
- A command with its bank free and ``STATUS.BUSY`` clear, outside any reset
  window, takes four or five wait states for a write and five or six for a
  read.
- ``STATUS.BUSY`` reads 1 in data registered at the edge after a command
  completes and 0 from the fifth edge on.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - All 2048 tones loaded over APB, then two symbols of one tone per cycle
       with distinct points on every line (DR1). Gives the symbol time, the
       latency and the power window
   * - ``gaps``
     - Isolated tones and bursts followed by idle (DR2), random gaps,
       ``ENABLE`` dropped under traffic, tones withdrawn or changed while
       ``in_ready`` is low, and command timing with the bank idle or used only
       by the other bank
   * - ``coef``
     - Writes and reads against tones of the same word, back-to-back commands,
       ``COEF_CMD`` values that do nothing, unlisted addresses, ignored writes
       to ``STATUS`` and ``COEF_RDATA``, ``COEF_TONE`` bits 31:11, commands
       held back by a stream on one bank, and command timing
   * - ``extreme``
     - Full-scale points and coefficients, wrap widths of 1, 2, 15 and 16 bits,
       both coefficient sets, and command timing
   * - ``reset_core``
     - ``rst_n`` in mid-traffic, a command and a ``STATUS`` write in core
       reset, and ``rst_n`` falling or rising in every ``pclk`` and ``clk``
       cycle of a write or a read (DR3), with one line disabled
   * - ``reset_apb``
     - ``presetn`` in mid-traffic and in every ``pclk`` cycle of a write or a
       read, ``COEF_RDATA`` kept over a cut read, and a command held behind a
       one-bank stream across ``presetn`` (DR4), a write to ``COEF_TONE`` or
       each ``COEF_WDATA`` register whose setup phase ends at the first or
       second ``pclk`` edge after ``presetn`` rises and which a second
       ``presetn`` cuts (every register then holds its kept value), with one
       line disabled again after each ``presetn``
   * - ``reset_random``
     - Both resets at their minimum length, alone and together, at random
       points of random commands and traffic, with one line disabled again
       after each ``presetn``
   * - ``line_enable``
     - Each line disabled alone and then every other mask, 64 distinct tones
       under each, ``LINE_ENABLE`` bits 31:4, 40 mask changes and back-to-back
       pairs under a tone in every cycle, ``LINE_ENABLE`` written just before
       and just after a write of the word that the tones read, and writes in
       core reset, which fail at once and reach the core by the resend
   * - ``line_reset``
     - Each reset alone and both together falling in every ``clk`` cycle of a
       ``LINE_ENABLE`` write and in every ``clk`` cycle of the resend after
       either reset or both, with a line disabled and a tone offered in every
       cycle (DR14). A ``LINE_ENABLE`` write whose setup phase ends in each
       ``pclk`` cycle from four before a resend to nine after it, and its
       read-back against the next tone (DR15). A ``LINE_ENABLE`` write, a
       ``LINE_ENABLE`` read and a command in the first ``pclk`` cycle after
       each reset ends

Each top test runs with two seeds, except ``workload``, ``gaps``, ``coef``,
``extreme``, ``line_enable`` and ``line_reset``, which run once. The seed sets
the phase of ``pclk`` against ``clk`` and a drift of up to 0.3% between them,
so the command timing sweeps the phase of the two clocks. ``workload``,
``gaps``, ``coef`` and ``extreme`` leave every line enabled, as in release
1.0.

With the drift, a ``clk`` edge can follow the ``pclk`` edge that raises a
``LINE_ENABLE`` request by less than the drift of one cycle. The core's
acknowledge then comes before the next ``pclk`` edge and the write completes
one edge early, after three wait states instead of four. The interface's
figures assume exact 50 and 100 MHz clocks, so writes with a ``clk`` edge
within 100 ps after that ``pclk`` edge are judged by the model alone.

The tile bench loads the tile directly from the cases and checks
``res_valid``, ``res_tone`` and ``res_point`` in every cycle. Loads come a
multiple of 6 cycles apart, because a tile given two tones at another distance
corrupts both. While ``res_valid`` is low, both result outputs must hold, and
the bench drives random values on the dispatch bus whenever ``disp_load`` is
low.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``sustained``
     - One load every 6 cycles, 4096 workload tones and then the stream with
       both coefficient sets at random (DR1)
   * - ``gaps``
     - Isolated tones, bursts and random gaps, each gap a multiple of 6 cycles
       (DR2)
   * - ``extreme``
     - Full-scale cases, back to back and with gaps
   * - ``reset``
     - 40 resets at random points of the traffic, 1 to 4 cycles or 20 to 40
       cycles long. The outputs must read 0 at once and during reset, tones in
       flight must never appear, and loads resume at a new phase. Two seeds

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 more in control logic
for each design file. A mutant is caught when any run of either bench fails or
hangs. The figures below are from the last runs of both configurations with
the benches as they now stand.

.. list-table::
   :header-rows: 1

   * - Design
     - All modules
     - Control logic
     - Survivors
   * - ``thp_top``, before
     - 29 of 30
     - 17 of 20
     - 25, 94, 102, 110
   * - ``thp_top``, now (runs top-so-3 and earlier)
     - 29 of 30 (96.7%), 1 proved equivalent
     - 19 of 20 (95%), 1 set aside by rule
     - 25, 102
   * - ``thp_top`` with the line disable (working run of the changed copy)
     - 29 of 30 (96.7%), 1 proved equivalent
     - 19 of 20 (95%), 1 set aside by rule
     - 28, 109
   * - ``thp_tile``, before
     - 29 of 30
     - 19 of 20
     - 16, 91
   * - ``thp_tile``, earlier
     - 29 of 30 (96.7%), 2 proved equivalent
     - 20 of 20 (100%), 1 proved equivalent
     - 4
   * - ``thp_tile``, now (run tile-so-6)
     - 30 of 30 (100%), 3 proved equivalent, 4 among them
     - 20 of 20 (100%), 1 proved equivalent
     - none

At a release only the design's own bench counts. For ``thp_tile`` that is the
top bench, which alone catches 93.3% of all mutants and 95% of those in
control logic.

A mutant that survives gets a better test where any stimulus allowed by the
interface can show it. Four of the six survivors of the earlier runs were
answered that way:

- ``u_apb_slave`` mutant 110 drives ``apb_pslverr`` high with ``apb_pready``
  low in the cycle after a command starts. The APB monitor now fails any
  ``apb_pslverr`` without ``apb_pready``, which catches it in every run.
- ``u_coef_access`` mutant 94 copies the command payload while no request is
  raised, so a command can be issued one ``clk`` cycle early. At some phases of the two
  clocks a write then completes after three wait states, which the wait-state
  check catches. Of the ten runs only ``gaps`` shows it, during the coefficient
  load at its start, so the catch rests on that run's clock phase.
- Tile mutants 16 and 91 change ``res_tone`` and ``res_point`` while
  ``res_valid`` is low. The collector masks them, so only the tile bench can
  see them, and its hold check catches both in every run.

Three survivors remain, because no legal stimulus shows them:

- Mutant 25 removes the reset of ``stage_valid`` in one tile. No legal
  stimulus shows it because the tile's reset is the core reset, which stays
  asserted for about 20 ``clk`` cycles when ``rst_n`` is low for its 200 ns
  minimum. During that time ``disp_load`` is held at 0 and the root gate
  stays open while any valid bit is set, so the pipeline empties within 13
  edges, and every register that it would load is held in reset. A copy of
  ``thp_tile`` without this reset fails the tile bench's ``reset``
  runs, whose resets can be one cycle long.
- Mutant 102 ties the first stage of ``u_ready_reset_sync`` to 1, so the ready
  reset is released at the first ``clk`` edge after ``rst_n`` rises instead of
  the second. No legal stimulus shows it in simulation because ``in_ready``
  loads the core reset AND the synchronized enable, and the core reset is
  released at the second edge, so ``in_ready`` still rises at the third.
  ``out_valid`` loads the OR of the tiles' ``res_valid``, which the core reset
  holds at 0 up to the same edge. Assertion is not changed, since the last
  stage keeps its asynchronous reset.
- Tile mutant 4 inverts the test enable of the root clock gate, so the gate is
  open at every edge. No legal stimulus shows it because every tile register
  that reaches an output loads only under ``disp_load`` or a stage valid bit,
  and the valid pipeline shifts in zeros while the tile is idle. The extra
  edges reload only the multiplier product registers, and every tone reads a
  product two edges after issuing it. The earlier run set the same mutant
  aside by rule, as one that shows only when a gate's test pin rises; in run
  tile-so-6 the sign-off proved it equivalent, so the tile has no survivor
  there. The two top survivors remain.

With the line disable the draw changes. Its two survivors are the two kinds
above: mutant 28 removes a tile's ``stage_valid`` reset, as 25 did, and mutant
109 ties ``u_ready_reset_sync.stage[0]`` to 1, as 102 did, which the in-step
flag now hides further, since ``in_ready`` rises about 20 edges after the
reset. Every mutant drawn in ``thp_line_enable`` and ``thp_line_mask`` is
caught.

Coverage
--------

The sign-off measures line and branch coverage of the RTL over all runs of
both benches. The bar is 90% of each.

.. list-table::
   :header-rows: 1

   * - Design
     - Lines
     - Branches
   * - ``thp_top``
     - 317 of 317 (100%)
     - 135 of 136 (99.3%)
   * - ``thp_top`` with the line disable
     - 373 of 373 (100%)
     - 162 of 163 (99.4%)
   * - ``thp_tile``
     - 145 of 145 (100%)
     - 68 of 68 (100%)

The top bench alone reaches the same figures for the tile, so the tile bench
adds checks there but no coverage. We need no exclusion.

The one branch not reached is the ``test_mode`` arm of the output select in
``thp_reset_sync``. ``test_mode`` is set only in scan shift, which the benches
do not simulate. It is reachable in that mode, so we give it no exclusion.

Scan shift
----------

The benches hold ``scan_en`` and ``test_mode`` at 0. The chains are checked on
the final netlists by ``scripts/scan/scan_shift.sh``, which traces every chain
from ``scan_out`` back to ``scan_in`` through the ``SCD`` pins (and through the
tiles at the top), lists any scan flop on no chain or on two, and then shifts
a flush of zeros, a flush of ones and a random pattern through every chain in
Verilator with ``scan_en`` and ``test_mode`` at 1 and both clocks at 25 MHz.
Each chain must take exactly its traced number of cycles and return the
pattern bit for bit.

The simulation is two-state and has no delays, with cell models from the
typical Liberty and the SRAMs as empty modules, so it covers the connectivity
and the shift function of the chains, not their timing (which sign-off times
in the shift mode). A copy of the tile netlist with the ``SCD`` pins of two
flops swapped, one with an ``SCD`` moved to another flop, and one with a
single ``SCE`` tied low each fail it.

Not covered
-----------

- ``MULTIPLIERS`` = 3 is not simulated, since the benches keep the tile's
  default of 2.
- Metastability is not modelled. Every synchronizer takes its nominal number
  of edges, and the extra edge that silicon can take is not tried.
- Each seed fixes the phase of ``pclk`` against ``clk``, so the phases seen
  are those of the ten seeds and their drift.
- The SRAM model has no timing and no BIST, and the benches never read a word
  that was not written first.

Open points in the specification
--------------------------------

- The tile takes two tones only a multiple of 6 cycles apart, which is
  stricter than one load in 6 cycles. The top's slot counter keeps it, and the
  tile bench keeps the phase of its loads between resets.
- The tile has no minimum reset length of its own. The tile bench uses resets
  from one cycle up.
