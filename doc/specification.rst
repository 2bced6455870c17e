Dauphin-THP specification
=========================

Dauphin-THP is the Tomlinson-Harashima precoder of a four-line G.fast vectoring
chip, built in IHP SG13G2 with a 100 MHz core clock. Each cycle it accepts one
downstream tone (four complex points in QR line order), reads that tone's
coefficient word from SRAM, runs the four-line feedback recursion in one of six
identical tiles and returns the precoded points in tone order after a fixed
latency of 18 cycles.

The design has two levels. ``thp_tile`` is a hardened partition placed six
times. ``thp_top`` holds the tone pipeline, eight SRAMs in two banks, the
dispatcher, the collector and an APB slave on a separate clock. A 2048-tone
symbol takes 2048 cycles (20.48 us), inside the 20.8 us symbol period.

The ports, registers, reset behaviour and the outcome wherever requests meet are
given in the Dauphin-THP interface. This document is the plan behind them, from
which the RTL and the testbench are built and checked.

Arithmetic
----------

Per tone and line k (k = 0..3), with x the input point, b the feedback
coefficients, g the diagonal gains and w the modulo widths of the coefficient
word, the design computes:

- s_k = x_k · 2^10 − Σ_{j<k} b_kj · u_j, complex and exact (for line 0 the sum
  is empty)
- r_k = ⌊(s_k + 2^9) / 2^10⌋, kept to its low 16 bits
- u_k = r_k wrapped to a two's-complement width of w_k + 1 bits, separately for
  I and Q
- y_k = sat16(⌊(g_k · u_k + 2^9) / 2^10⌋), saturated separately for I and Q

The feedback uses the wrapped values u_j and never the scaled outputs y_j.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - x_k, u_k, y_k
     - 16-bit two's complement per component, I and Q
   * - b_kj, g_k
     - 12-bit two's complement per component, Q1.10
   * - w_k
     - 4-bit unsigned, wrap width w_k + 1 (1 to 16 bits)
   * - b_kj · u_j, g_k · u_k
     - 28-bit real products, 29-bit complex components
   * - y_k saturation range
     - −32768 to 32767

The floor after adding 2^9 rounds half up, toward positive infinity, so s = −1.5
· 2^10 gives r = −1. Wrapping keeps the low w_k + 1 bits and extends bit w_k as
the sign, so with w_k = 3 a value of 9 becomes −7. Because the wrap keeps at
most 16 bits, only s_k modulo 2^26 reaches u_k. The gain path is not wrapped and
keeps its full product until saturation.

The reference model in ``model/`` is bit-exact to these rules and is the
testbench's oracle.

Top pipeline
------------

A tone is accepted at edge 0, when ``in_valid`` and ``in_ready`` are both high.
All tones take the same path and the same number of cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Placed
   * - 0
     - Input register (valid, tone, points)
     - West end of the spine
   * - 1
     - Address, ``A_MEN`` and ``A_REN`` captured by the four SRAMs of bank
       ``tone[0]``, points move on
     - SRAM block
   * - 2
     - ``A_DOUT`` of each SRAM captured beside its pins
     - SRAM channels
   * - 3
     - Dispatch register: selected coefficient word with the line mask applied,
       points, tone, one-hot tile load
     - Spine, centre of the tile block
   * - 4
     - Tile input register (tile cycle T0)
     - Tiles
   * - 17
     - Tile result register (T13)
     - Tiles
   * - 18
     - Output register after the six-way collector
     - East end of the spine

The latency is 18 cycles against the specification's cap of 25. We hold the 7
spare cycles for timing fixes found at placement: one more register on the
dispatch hop or on the collector hop (one cycle each), and a third multiplier
stage, which adds one cycle to each of the three links and one to the last gain
(four cycles). These take 6 of the 7. A third stage needs a new tile schedule,
any of these changes gets a new review, and the testbench measures the latency
in each run.

SRAM read data leave the macro 7.27 to 7.58 ns after its clock at the slow
corner (slow Liberty view of the macro), so ``A_DOUT`` goes into a flop with no
logic in front of it. The bank select is applied between edge 2 and edge 3,
and the line mask after it, one AND gate in front of each of the 240 masked
``disp_coef`` flops (coefficient and gain bits ``[239:0]``, not the widths).
The mask is the core's copy of ``LINE_ENABLE``, which changes all four bits at
one edge, so each tone is masked whole. ``in_ready`` is high whenever the core
is out of reset, enabled by software and in step with ``LINE_ENABLE``, and
coefficient traffic never stalls tones.

Dispatcher and collector
------------------------

The dispatcher deals tones to the tiles by cycle slot. A free-running slot
counter (0 to 5) tags each cycle at the dispatch stage, and a valid tone in the
dispatch register goes to tile ``slot``. A tile therefore starts tones only a
multiple of 6 cycles apart, which its static multiplier schedule needs. A
pointer advanced per accepted tone would not do this. With a gap in the stream,
such a pointer hands a tile two tones 7 or 8 cycles apart, and their products
then land in the same multiplier slot.

Each tile receives a separate registered ``disp_load`` bit. The 395-bit dispatch
bus (256 coefficient bits, 128 point bits and 11 tone bits) is one registered
hop from the dispatch register to all six tile input registers.

Since all tones take the same number of cycles, results leave the tiles in
acceptance order and at most one tile has ``res_valid`` high in any cycle. The
collector is an AND-OR select on the ``res_valid`` bits, registered at the east
edge. ``out_valid`` has no back-pressure.

Tile
----

Each tile runs one tone every 6 cycles. Its parameter ``MULTIPLIERS`` (2 or 3)
sets the number of complex multipliers, chosen once as described under Cell
budget. Each complex multiplier is 16 x 12 bits with two register stages, and a
third stage subtracts, rounds and wraps into the line's u register. One link of
the line chain is therefore 3 cycles.

With two multipliers a tile has 12 multiplier slots per 6 cycles for the 10
products of a tone (six feedback, four gain), 20% more than it needs. u0 is
ready at T1, u1 at T4, u2 at T7 and u3 at T10. The gains complete y1 at T8, y0
at T9, y2 at T12 and y3 at T13, when the result register loads. The schedule
below gives the issue slot of each product and the register, write cycle and
last read of each value, for both values of ``MULTIPLIERS``.

.. include:: tile_schedule.rst

The tables must meet two rules, and the sustained testbench run is the check
that the RTL keeps them:

- No multiplier slot is used twice modulo 6, so tones 6 cycles apart never
  collide.
- No register holds one tone's value for more than 6 cycles, because the input
  register reloads every 6 cycles.

Each field of the input register that is read at T6 or later is copied into a
second register at the T6 edge, the same edge that loads the tile's next tone.
The schedule tables name these fields (b32, g0, g2, g3, w2 and w3 in the current
schedule, which folds x2 and x3 into partial sums before T6). The tone index is
copied at T6 and again at T12, and the valid bit has a separate pipeline to T13.
The registers that hold u0 to u3 feed all multipliers.

Each tile register group that loads once or twice per tone (the input
register, the T6 and T12 copies, ``u0`` to ``u3``, ``partial2``, ``partial3``,
``y0`` to ``y2`` and the result register) has a clock gate of its own on the
tile's ``clk`` pin, enabled by the stage valid bit (or ``disp_load``) that
loads it, and no hold multiplexer. The tile schedule lists each group, its
gate and its enable. The root gate clocks only what loads in most cycles
(``stage_valid``, the multiplier stages and ``res_valid``). Its enable is
``disp_load`` OR any stage valid bit OR ``res_valid``, so the gate stays open
one edge past ``res_valid`` and that edge clears it. Every gate has
``scan_en`` on its test enable. The tile has no ``test_mode`` port, because
reset bypass happens at the top.

Memories and coefficient access
-------------------------------

Eight ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros form two banks by tone parity.
Bank ``tone[0]`` is read at row ``tone[10:1]``, and slice s of a bank holds word
bits ``[64s+63:64s]``. Bank 0 is placed above the spine and bank 1 below it,
with slice s of both banks at the same x, so that each bit of the bank select
sees its two inputs at mirrored distances.

Each SRAM sits behind ``thp_sram``, which ties the BIST pins inactive, the bit
masks to all ones and ``A_DLY`` to 1. ``A_MEN`` is driven only for an access, so
that idle SRAMs draw no dynamic power.

A coefficient command is issued at the first edge at which its bank is not read
by a tone. The bank is busy at edge n+1 exactly when the input register holds a
valid tone of that parity at edge n. The grant decision and the bank mux are
therefore combinational from the input register and the command register to the
SRAM pins, with the whole cycle available.

- While tone parities alternate, a command waits at most two cycles.
- A stream that stays on one bank, for example only even tones, holds a command
  back for as long as it stays there, which can be a whole symbol. The command
  is then issued in the gap between symbols.
- A write drives all four SRAMs of the bank at one edge with one whole 256-bit
  word, so a tone never sees a half-written word.
- A read is captured in the bank's capture registers at the next edge and
  copied into the read-data holding register one edge later. The acknowledge
  rises with that copy. A tone that reads the same bank in the meantime
  overwrites only the capture registers, after the copy has taken the
  command's word.

Clock gates and enables
-----------------------

A gate that closes on a stage whose valid bit is still high leaves that bit
stuck and repeats the tone. Every valid and load bit therefore sits on the
ungated clock or inside its own stage's enable (incoming valid OR own valid). In
the top all valid bits are on the ungated clock, and in the tile the root enable
covers the whole valid pipeline. The tile's group gates clock no valid bit.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Enable
     - Valid bit
   * - Input stage
     - Input register (tone, points)
     - Tone accepted
     - Ungated
   * - Edge 1 and edge 2 stages
     - Points and tone on their way to dispatch
     - Valid of the stage before
     - Ungated
   * - Capture, one per bank
     - 256 capture flops
     - Bank read at the previous edge
     - Ungated
   * - Dispatch
     - Dispatch data
     - Valid of the edge 2 stage
     - ``disp_load`` and slot counter ungated
   * - Command payload
     - Copied tone, operation and write data
     - Command copied
     - Ungated
   * - Read hold
     - Read-data holding register
     - Read word in the capture registers
     - Ungated
   * - Output
     - ``out_tone``, ``out_point``
     - Any ``res_valid``
     - ``out_valid`` ungated
   * - APB register file
     - ``CTRL``, ``apb_prdata``, ``COEF_*``
     - APB transfer or read-data copy
     - Handshake flops ungated on ``pclk``
   * - Tile root, one per tile
     - ``stage_valid``, multiplier stages, ``res_valid``
     - ``disp_load`` OR stage valid OR ``res_valid``
     - Covered by the enable
   * - Tile groups, 13 per tile
     - One register group each (tile schedule)
     - ``disp_load`` or one or two stage valid bits
     - None in the group

All gates are ``thp_clock_gate`` around ``sg13g2_slgcp_1`` with the test enable
on ``scan_en``, so they are all open in scan shift. At idle, what still toggles
is the clock trunk up to the gates, the slot counter, the synchronizers and the
clock pins of about 40 ungated valid, load and handshake flops.

The tile's gates sit ahead of their subtrees, so each enable is checked
against a clock 0.5 to 1.0 ns earlier than the flops see. The enable paths
(``disp_load`` from the pin, the OR of the stage valid bits, and each group's
stage valid bit) must be kept short. Every gate is a sink of one upper tree at
the same depth, and each branch is padded ahead of its gate until its flops'
mean arrival matches the latest branch's, so the groups are clocked together
with the root group. Each gate's clock arrives before the ``stage_valid`` flops
that drive its enable, which keeps the gate's hold check.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 10 ns
     - 40 ns
     - 0.28 ns
     - 0.05 ns
   * - ``pclk``
     - 20 ns
     - 40 ns
     - 0.6 ns
     - 0.05 ns

``pclk`` clocks only the APB slave, its registers and the APB side of the
crossings. The two clocks are asynchronous. Both must run while either reset is
asserted.

Resets
~~~~~~

Each reset is synchronized into its domain by ``thp_reset_sync``, which
``test_mode`` bypasses. The core reset is built twice, because the flops that
drive SRAM pins may change only at clock edges, while ``in_ready`` must fall as
soon as ``rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - Reset
     - From
     - Asserted
     - Released
     - Resets
   * - Ready reset
     - ``rst_n``
     - At once
     - 2nd ``clk`` edge
     - ``in_ready``, ``out_valid``
   * - Core reset
     - ``rst_n``
     - 2nd ``clk`` edge
     - 2nd ``clk`` edge
     - All other ``clk`` flops with a reset, the tiles and the request
       synchronizer
   * - Core-in-reset flag
     - ``rst_n``
     - At once
     - 2nd ``pclk`` edge
     - Two further ``pclk`` flops, which the APB logic reads
   * - APB reset
     - ``presetn``
     - At once
     - 2nd ``pclk`` edge
     - APB slave, acknowledge synchronizer, the two flag flops (to "in
       reset")

The core reset is synchronized on assertion as well as release. Without that, a
fall of ``rst_n`` just before an edge changes the enables, write enable and
address select of a bank's SRAMs, which lie over a millimetre apart, inside
their setup window, and a coefficient write can tear or land at the wrong
address. The core reset is timed for recovery and removal like any other
synchronous path.

These flops have no reset: the ``CTRL.ENABLE`` synchronizer, the command and
line enable payloads and the read-data holding registers on both sides, and the data registers of the
input, capture and dispatch stages. The enable synchronizer keeps tracking
``CTRL.ENABLE`` through a core reset, which is how ``in_ready`` can rise at the
third edge after the release. The holding registers keep their contents so that
a reset of one side cannot turn a request in flight into a write of reset
values. The APB slave counts no access while it is held in reset, so its
holding registers take nothing then.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - Request
     - ``pclk``
     - ``clk``
     - Two-flop synchronizer, reset by the core reset
   * - Command payload (tone, operation, 256-bit data)
     - ``pclk``
     - ``clk``
     - Held stable while the request is high, copied on the first synchronized
       request
   * - Acknowledge
     - ``clk``
     - ``pclk``
     - Two-flop synchronizer, reset by the APB reset
   * - Read data (256 bits)
     - ``clk``
     - ``pclk``
     - Held in the core, copied on the first synchronized acknowledge
   * - Line enable request
     - ``pclk``
     - ``clk``
     - Two-flop synchronizer, reset by the core reset
   * - Line enable payload (4 bits)
     - ``pclk``
     - ``clk``
     - Held stable while the request is high, copied on the first synchronized
       request
   * - Line enable acknowledge
     - ``clk``
     - ``pclk``
     - Two-flop synchronizer, reset by the APB reset
   * - Run enable (``CTRL.ENABLE`` and the in-step flag)
     - ``pclk``
     - ``clk``
     - Two-flop synchronizer, no reset
   * - Core-in-reset flag
     - ``rst_n``
     - ``pclk``
     - Set at once, released by a two-flop synchronizer, then two more flops

There is no other crossing. Held payload and read-data bits must settle within
one ``clk`` period of leaving their register, since the copy can come two
destination edges after the synchronizer's first stage sees the handshake.

The core-in-reset flag is set asynchronously, but the APB logic uses it as data
in its state and request flops. The two further flops keep a late or metastable
set edge from reaching those flops in different cycles, so that ``apb_pready``
and ``apb_pslverr`` cannot change near the master's sampling edge. The flag
therefore reaches the APB logic up to three ``pclk`` edges after ``rst_n``
falls.

After an APB reset the two flops read "in reset" until they have sampled the
flag again. A command arriving in that window waits with ``apb_pready`` low
instead of being refused.

Commands and resets
~~~~~~~~~~~~~~~~~~~

The handshake is four-phase, and its rules are in the interface. These decisions
sit behind them:

- The APB side raises a request only while the flag reads "out of reset" and
  its synchronized acknowledge reads 0.
- The core copies the payload once, on the first cycle in which its
  synchronized request reads 1. It discards a copied command that was not yet
  issued once that request reads 0. Without the discard, an even-tone stream
  can keep old command A waiting through an APB reset until the core
  acknowledges it, and the APB side would take that acknowledge for a new
  request B that was never carried out.
- A write raises the acknowledge at the edge that issues it. A read raises it
  when the read-data holding register loads.
- If the flag and the synchronized acknowledge reach the APB logic at the same
  edge, the flag wins and the access completes with ``apb_pslverr``. The word
  then holds its old or its new value, whole, as the interface states, and no
  read data are copied.

Line enable and resets
~~~~~~~~~~~~~~~~~~~~~~

``LINE_ENABLE`` reaches the core through a handshake of its own, under the rules
of the coefficient commands. A shared handshake would let a line enable write
wait for an SRAM bank and let one kind of access complete on the other's
acknowledge. The core's mask register resets to 0xF with the core reset and the
APB register to 0xF with the APB reset, so either reset alone leaves the two
apart. These decisions close that gap:

- The APB side keeps a "resend due" flag, set by the APB reset and whenever it
  sees the core in reset. Once the flag pipe holds the real core state and the
  core is out of reset, the handshake is idle and a resend is due, it raises a
  request that carries the register's value, marked as a resend.
- A write raises its own request only when the handshake is idle and no resend
  is due. It completes only on the acknowledge of a request that is not a
  resend, so an access that finds a resend in flight waits for the resend's
  acknowledge to fall and then raises its own request.
- An "in step" flag on the APB side is cleared by the APB reset and whenever the
  APB side sees the core in reset, and set at the edge that sees the resend's
  acknowledge. The core's enable is ``CTRL.ENABLE`` AND this flag. It is a
  register of its own on ``pclk`` (run enable), loaded at the edges that change
  either term, so that one flop feeds the existing enable synchronizer and
  ``CTRL.ENABLE`` keeps its three-edge path to ``in_ready``.
- A write that meets a core reset still loads the register and completes with
  ``apb_pslverr``. The resend then delivers it, so the register always holds the
  value that the core will use once in step.

In zero-delay terms the resend rises at the fifth ``pclk`` edge after the later
of the two resets ends, the core takes it at the third ``clk`` edge after that,
and the APB side sees the acknowledge four ``pclk`` edges after the request
rose. ``in_ready`` follows three ``clk`` edges later. That is at most
9 x 20 + 3 x 10 = 210 ns, or 21 ``clk`` edges, against three without the line
enable. One more edge at each of the four synchronizers in that path (the flag,
request, acknowledge and enable synchronizers) gives at most 270 ns in silicon.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Counts below include one extra edge at each synchronizer for metastability.

For ``rst_n`` the longest chain is on the APB side. The flag reaches the APB
logic within three ``pclk`` edges (60 ns), and the APB side drops a pending
request at the next edge (80 ns). The core's request synchronizer is held in
reset until two ``clk`` edges after ``rst_n`` rises, so a request dropped within
80 ns is low before the core can see it again. The core reset itself asserts
within three ``clk`` edges (30 ns). ``rst_n`` must therefore be low for at least
80 ns.

For ``presetn`` the request falls at once. The core sees it low within three
``clk`` edges (30 ns) and drops its acknowledge, or discards its copied command,
at the next edge (40 ns). The APB acknowledge synchronizer is held in reset
until two ``pclk`` edges after ``presetn`` rises, so it cannot see a stale
acknowledge once ``presetn`` has been low for 40 ns.

The line enable handshake has the same stages, so the same counts hold for its
request and acknowledge. The enable that the core sees must also be low before
the core leaves reset. After ``rst_n`` falls, the APB side sees the flag within
three ``pclk`` edges and clears the in-step flag and the run enable at the next
edge (80 ns), and the enable synchronizer reads 0 two ``clk`` edges later
(100 ns). The ready reset is released no earlier than ``rst_n`` rises, so this
holds for any ``rst_n`` of at least 100 ns. For ``presetn`` the run enable is
cleared at once.

The interface asks for 200 ns for each reset, alone or together, which is twice
the longest of these chains.

Scan and test
-------------

Full mux-D scan is inserted by the flow, one clock domain per chain. In scan
shift, ``scan_en`` and ``test_mode`` are 1, all clock gates are open, the reset
synchronizers are bypassed and both resets are held high.

A tile has four chains (``scan_in[3:0]`` to ``scan_out[3:0]``), declared in the
RTL with ``scan_out`` tied low before insertion. Tile chain k = 4t + j is chain
j of tile t. The top has nine chains:

.. list-table::
   :header-rows: 1

   * - Top chain
     - Clock
     - Contents
   * - c = 0 to 7
     - ``clk``
     - Tile chains 3c, 3c+1 and 3c+2 in that order, plus an even share of the
       top's ``clk`` flops
   * - 8
     - ``pclk``
     - All ``pclk`` flops

No chain ends on a synchronizer's first stage. Tiles are numbered by slot: tiles
0 to 2 form the upper row from west to east and tiles 3 to 5 the lower row.

The scan netlists hold 1,470 flops per tile and 2,586 in the top, of which
571 are on ``pclk`` (run release-1.0). Chains 0 to 7 hold 1,353 to 1,355
flops each, which shift in about 54 us at 25 MHz, and chain 8 holds 571.

Floorplan
---------

The top is about 3:2 wide, and data flow from west to east.

- A horizontal spine across the middle holds all logic of the top: input stage
  and APB at the west end, SRAM control and capture, the dispatch register at
  the centre of the tile block, and the collector and output register at the
  east end.
- The west block holds the eight SRAMs, four above and four below the spine.
  They are turned 90 degrees so that their pin edges face each other in pairs
  across vertical channels of 120 um that open onto the spine. The capture
  registers of each SRAM are placed in its channel along its ``A_DOUT`` pins.
- The east block holds the six tiles, three above the spine placed R0 and three
  below placed MX, in columns with plain 30 um channels between them. Every
  tile pin is on the spine-facing edge, and the mirrored lower row turns that
  edge toward the spine too, so one tile layout serves both rows.
- ``clk`` enters on the north edge above a 40 um channel between the SRAM
  block and the tile block and descends to the spine. Tone input, APB, resets,
  ``pclk`` and test pins are on the west edge at the spine, and the precoded
  output is on the east edge at the spine.

The top routes only in the spine, the SRAM channels and the margins, because the
tiles and SRAMs block Metal1 to Metal4.

Tile size
~~~~~~~~~

The plan took a tile of 16,000 cells as about 255,000 um² of cells with scan
(flops in this kit all have a reset pin, so a flop without reset takes a tie
cell, and scan takes a flop from about 49 to 64 um²).

The outline is fixed at each RTL freeze from the measured placed cell area,
with scan flops, port buffers and repair. At release 1.2's freeze that area
is 262,640 um² (run tile-be-10, about 17,200 um² less than release 1.0's
279,855 um² once the hold multiplexers left). At the tile utilization of 58%
(standard cells over core) the core needs 452,827 um², which we round to
1,403 sites of 0.48 um by 178 rows of 3.78 um. The core is 673.44 x
672.84 um (58.0%), and with 10.08 um at the sides and 11.34 um at the top and
bottom for pin access the die is 693.60 x 695.52 um. Release 1.0's outline
was 694.56 x 695.52 um of core and 714.72 x 718.20 um of die.

The spine-facing edge carries 547 pins (403 inputs and 144 outputs) on the
vertical layers Metal2 and Metal4. Over 700 um that uses about one track in
five.

Top size
~~~~~~~~

We define top utilization as standard cells plus SRAM outlines plus tile
outlines over the core area.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - SRAM outline, turned
     - 336.46 x 784.48 um, 0.264 mm² each
   * - Eight SRAMs
     - 2.11 mm²
   * - Six tiles
     - 2.94 mm²
   * - Top cells (10,000, with scan and tie cells)
     - 0.20 mm² (estimate)
   * - Core at 52%
     - 5.25 / 0.52 = 10.1 mm²

The width follows from the west-to-east stack: 10 um to the core edge, the SRAM
block of 4 x 336.46 um + 2 x 120 um + 20 um between the backs of the pairs
(1,606 um), the 40 um clock channel, the tile block of 3 x 693.60 um + 2 x 30 um
and 10 um at the east end. That gives a core 3,807.36 um wide (3,870.72 um
with release 1.0's tiles).

The height is fixed at each RTL freeze from the measured placed cell area of
the top's own logic and the outlines of the eight SRAMs (2,111,568 um²) and
six tiles. At release 1.2's freeze the top's cells take 298,585 um² (run
top-be-10) and the tiles 2,894,477 um². At 52% the core needs 10.20 mm², so
it is 2,680.02 um high (709 rows, 52.0%). With 40.32 um from core to die at
the sides and 41.58 um at the top and bottom for the supply ring, the die is
3,888.00 x 2,763.18 um (10.74 mm², aspect 1.41). Release 1.0's top was
3,951.36 x 2,816.10 um (11.13 mm², aspect 1.40), from 303,638 um² of cells
(run top-pl-7).

Spine height
~~~~~~~~~~~~

The SRAMs and tiles are placed against the spine, so the spine is what the core
height leaves between the SRAM rows: 2,732.94 um − 2 x (10.08 + 784.48) um =
1,143.66 um at the frozen outline. The tile rows are shorter, and about 66 um
of margin remains beyond them at the north and south edges.

The spine's height is set by its horizontal routing, which runs on Metal3 (the
only horizontal signal layer above the rails, pitch 0.42 um). The busiest cut
lies between the west and centre tile columns:

.. list-table::
   :header-rows: 1

   * - Wires crossing the cut
     - Count
   * - Selected coefficient word, eastward
     - 256
   * - Points, tone and valid, eastward
     - 140
   * - Dispatch bus and loads, westward to tiles 0 and 3
     - 397
   * - Results of tiles 0 and 3, eastward
     - 280
   * - Resets, scan and control
     - about 20
   * - Total
     - about 1,100

At half the Metal3 tracks, which is what the flow's global-route adjustment
leaves, 1,100 wires need 1,100 x 0.84 um = 0.92 mm. The 52% core gives 1.05 mm,
so the routing fits with about 12% to spare. This count assumes that the bank
select sits near the SRAM block, where wire length puts it. If the 512 capture
outputs ran to the tile block before the select, the cut would hold about 1,350
wires and need 1.13 mm. The spine must not be made lower than 0.92 mm, even if
measured cells shrink the core.

Pins
~~~~

The tone input takes the west edge of the spine above its middle, and APB,
resets, ``pclk`` and test pins take it below. The output takes the east edge of
the spine. The west edge carries about 210 pins, which take about 90 um of
Metal3 tracks.

Power grid and layers
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Grid
     - IR-drop share
   * - ``thp_tile``
     - Metal1 to Metal4
     - Metal1 rails, sparse vertical Metal4 straps, horizontal Metal5 straps as
       block pins
     - 2.0%
   * - ``thp_top``
     - Metal1 to Metal4
     - Metal5, vertical TopMetal1 and TopMetal2, block pins on TopMetal2
     - 1.0%

The drops of the two levels add, so the shares sum to the specification's 3% per
rail.

Metal1 and Metal5 are both horizontal in this kit, so rails and Metal5 alone
would feed only the rails that a strap lies on. The tile therefore crosses its
rails with narrow Metal4 straps and tops them with horizontal Metal5. The
straps' share of Metal4 tracks is counted in the tile's routing budget, and we
hold it under 5%.

The top crosses the tiles' Metal5 pins and the spine's rails with vertical
TopMetal1 straps. The SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) run along the macro's length, which is horizontal once the macro is
turned, so the top reaches them from vertical TopMetal1 with via stacks through
Metal5. TopMetal2 wires wider than 5 um keep 5 um from each other where they run
side by side for over 50 um (the kit's TM2.bR), in straps and rings too. The
project's own script measures that on the final layout.

Antenna protection
------------------

The router's antenna check sees a macro only through its LEF. The tile's
abstract gives no antenna areas, and the SRAM's gives its gate area and only
part of its own wire, so a net that crosses a macro edge is judged without the
wire and gates on the other side. Every gate on such a net therefore has a
diode next to it, joined to it on the lowest metal:

- In the tile, each gate that an input drives (the port buffers and the clock
  root buffer) has a diode abutting its west side. The placer keeps that room
  free when it legalizes the port buffers.
- In the top, each tile input pin has a diode on the row beside the pin, and
  each gate that a tile output drives has one beside it.
- In the top, each SRAM input has a diode in the channel, on the row of its
  pin.

The project's own check runs the kit's antenna deck on the final GDS of each
level, changed so that a driver or diode counts only from the layer at which
it joins the gate, as the layers are built. The deck as shipped counts it on
every layer once it is on the net, which passes a gate whose only diode is
joined through a higher metal. A cumulative metal ratio of up to 220 against
the limit of 200 is accepted with this deck.

Clock tree
----------

Insertion delay is at most 4.6 ns from ``clk`` to any flop at the slow corner.
We split it into three parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
   * - Top pin to the tile clock pins
     - 2.3 ns
   * - Tile clock pin through its gates to its flops
     - 2.0 ns
   * - Margin
     - 0.3 ns

The tile tree is built and measured first, and the split is then fixed from
measured figures.

The tile's 14 gates (the root gate and 13 group gates) form one level of one
balanced tree. Each gate is placed at the centre of the flops it clocks, the
tree builder makes the subtree below each gate, and the tile's own script
builds the upper tree from the ``clk`` pin, in which every gate is a sink at
the same depth. Each branch is then padded with ``sg13g2_buf_2`` ahead of its
gate until the mean arrival of its flops matches the latest branch's mean.
Without the padding a 32-flop group, two buffer levels below its gate, is
clocked about 0.5 ns before the 480-flop root group, five levels below its
gate, which costs setup on the paths into the groups and hold on the paths out
of them, and puts tile registers more than 300 ps off the mean (DR18).

A stock tree builds about 0.8 ns per mm here. The farthest tile clock pin lies
about 3.7 mm of trunk from the pin (1.35 mm down the clock channel, 1.83 mm east
along the spine and 0.53 mm across it), which at that rate would take 3.0 ns and
miss the 2.3 ns share. The top therefore has its own scripted trunk of
``sg13g2_buf_16`` at about 500 um intervals, on a double-width, double-spacing
rule, from the north pin down to the spine and along it, with taps at the six
tile clock pins, at the SRAM clocks in each channel mouth and at the leaf groups
of the top. From the slow Liberty of the kit, a ``sg13g2_buf_16`` driving 500 um
of wire and the next buffer takes about 0.16 ns, so eight stages and the taps
come to about 1.6 ns (estimate).

The top's leaves are padded to the tiles' internal latency with the same cell
types that the tile tree uses, so that both branches track across corners. The
dispatch hop is still timed for hold flat at the fast corner, and hold buffers
on its 395 nets are budgeted. A project script measures insertion delay and skew
flat across both levels. The trunk and the padding answer DR6 and DR7 of the
design review.

Timing budgets
--------------

Tile ports
~~~~~~~~~~

The tile is timed alone with an ideal clock at its ``clk`` pin and its tree
propagated. The flops of the top are clocked at the tile flops' latency, so seen
from the tile pin the dispatch register launches about 2.0 ns late and the
output register captures about 2.0 ns late. We propose 6.0 ns input delay and
6.0 ns output delay at all tile data pins, in that frame.

The dispatch register sits at the centre of the tile block on the spine, and
each bit's pin lies at the same offset in each tile. The hop to a centre tile is
then 0.53 mm (across half the spine) and to an outer tile 1.26 mm. The collector
hop runs from the west tiles' pins to the output register at the east end, about
2.35 mm. The slow-corner estimates below use about 0.6 ns per mm for a repeated
wire.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
     - Budget
     - Spare
   * - Launch offset, dispatch flop, 1.26 mm with fan-out to six pins
     - 2.0 + 0.5 + 0.8 + 0.3 = 3.6 ns
     - 6.0 ns input delay
     - 2.4 ns at the top
   * - Tile pin to T0 register, including its load mux
     - 0.5 ns
     - 10 + 2.0 − 6.0 − 0.28 − 0.2 = 5.5 ns
     - 5.0 ns in the tile
   * - Tile tree, result register, to the pin
     - 2.0 + 0.5 + 0.3 = 2.8 ns
     - 10 − 6.0 − 0.28 = 3.7 ns
     - 0.9 ns in the tile
   * - Tile pin, 2.35 mm, AND-OR, output register setup
     - 1.4 + 0.6 + 0.2 = 2.2 ns
     - 6.0 + 2.0 − 0.28 = 7.7 ns
     - 5.5 ns at the top

Both numbers hold with margin on both sides. The output side is the lopsided
one, since the tile's 0.9 ns rests on its tree staying at 2.0 ns. If the
measured tree is longer, we lower the output delay by the excess and take it
from the 5.5 ns spare at the top.

For hold, the minimum input delay is the tile's insertion delay at the fast
corner, because the dispatch register is clocked at that latency. A minimum of
zero would make the tile pad each of its 395 data inputs by a whole tree's
delay. The flat fast-corner timing across both levels is the judge.

Top ports
~~~~~~~~~

The port budgets of the top are the specification's limits and are listed in the
integration notes. The input register sits at the west end of the spine and the
output register at the east end, beside their pins.

SRAM paths
~~~~~~~~~~

The capture registers have 10 − 7.58 − 0.28 ns, less their setup, for the wire
from ``A_DOUT`` and any skew between the SRAM clock and theirs, about 2 ns in
all. They are placed at the pins, and the SRAM clock tap at the channel mouth is
balanced to them. ``A_DOUT`` may drive at most 0.064 pF. The address and enable
paths run from the input register through the bank mux across up to 1.6 mm of
the SRAM block and have several nanoseconds to spare.

Power
-----

Idle standard-cell power, with no tones and APB quiet, must stay at most 15% of
the sustained workload's figure. The sustained testbench run gives the activity
for the workload figure, and a quiet window of the same run gives the idle one.

Under sustained load each tile receives one tone in 6 cycles and holds it for
14, so all gates stay open and nearly all of about 10,400 flops are clocked. At
idle only the trunk, the gates and about 60 flops are clocked (the slot counter,
the synchronizers and the ungated valid, load and handshake flops). Measured
idle power is 1.28% of the workload's at the typical corner
(``scripts/power/idle_power.sh`` in run release-1.0).

The SRAMs are outside the standard-cell figure. Their power comes from the kit's
SRAM Liberty models (access energies and pin power tables), so any SRAM power
we quote is an estimate.

Cell budget
-----------

The plan gave 16,000 cells per tile and 10,000 for the top's own logic. With
``MULTIPLIERS`` at 2 both levels were measured at synthesis and after routing.
The counts include tie cells and antenna diodes, and leave out fill and decap
cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesis
     - Routed
     - Limit
   * - ``thp_tile``
     - 16,000
     - 20,996 (commit 8401d4d)
     - 22,086 (run release-1.0)
     - 32,000
   * - ``thp_top`` (own logic)
     - 10,000
     - 7,237 (commit 76edf2a)
     - 21,177, of which 3,438 edge diodes (run release-1.0)
     - 20,000

The synthesis log of the top reports 7,251 cells, which include the eight SRAMs
and the six tiles. The table gives the standard cells alone.

.. list-table::
   :header-rows: 1

   * - Cells
     - Tile, synthesis
     - Tile, routed
     - Top, synthesis
     - Top, routed
   * - Flops (scan flops once routed)
     - 1,470
     - 1,470
     - 2,586
     - 2,586
   * - Clock gates
     - 1
     - 1
     - 10
     - 10
   * - XOR and XNOR
     - 2,824
     - 2,824
     - 1
     - 1
   * - Other logic, with multiplexers
     - 13,346
     - 13,346
     - 3,676
     - 3,676
   * - Inverters
     - 2,245
     - 2,245
     - 564
     - 564
   * - Buffers and delay cells
     - 1,109
     - 2,188
     - 398
     - 6,615
   * - Tie cells
     - 1
     - 0
     - 2
     - 4,044
   * - Antenna diodes
     - 0
     - 12
     - 0
     - 3,681
   * - Total
     - 20,996
     - 22,086
     - 7,237
     - 21,177

The tile is over its plan because its arithmetic (the two complex
multipliers, the line updates and the gain scaling) takes 18,415 logic cells
and inverters, more than the plan's 16,000 for the whole tile. Its flops hold
27% of its synthesized area. Layout adds 1,079 buffers for the clock tree,
repair and the port drivers.

The top's own logic is under its plan at synthesis, and its flops hold 76% of
its synthesized area. Layout then adds 13,940 cells, nearly twice what
synthesis gave it:

- 6,217 buffers and delay cells, mostly repeaters and fanout buffers that
  repair puts on the long nets across the die, the rest port buffers, the
  clock trunk and its padding, and hold cells;
- 4,042 tie cells, since the flow gives tied pins their own tie cells (2,376
  reset pins of flops without reset and 1,360 unused SRAM pins);
- 3,681 antenna diodes, 3,438 beside the tile inputs and the gates that the
  tile outputs drive, and 243 from antenna repair.

The whole block holds 6 x 22,086 + 21,177 = 153,693 placed cells (run
release-1.0), against the plan's estimate of about 106,000. At synthesis it was 6 x 20,996 + 7,237 = 133,213.

``MULTIPLIERS`` is set once, at the first synthesis of the full design: both
values are synthesized, and the one whose tile comes nearest 16,000 cells is
kept. Two multipliers are planned, and the choice is final after that.

.. list-table::
   :header-rows: 1

   * - ``MULTIPLIERS``
     - Tile cells at first synthesis
     - Chosen
   * - 2
     - 20,996 (19,887 without buffers)
     - yes
   * - 3
     - 32,974 (25,717 without buffers)
     - no

Status of figures
-----------------

The cell counts of the cell budget and the ``MULTIPLIERS`` table, the tile and
top outlines and utilizations, and the placed and routed timing are measured.
Each names its run here or in the run records and the README.

These figures above are still plan estimates, made from the kit's Liberty and
LEF data and the RTL as written. Where a measured figure exists it is given
here with its run:

- the tile's 255,000 um² of cells for 16,000 cells, and the top's 0.20 mm² for
  10,000 cells (the outlines were fixed from measured areas instead);
- the spine's count of about 1,100 crossing wires and its 0.92 mm minimum
  height (the routed top has 0 overflow, run release-1.0);
- the west edge's pin count of about 210 (245 in the LEF of run release-1.0);
- the clock trunk's 0.8 ns per mm and 1.6 ns (1.801 ns on average to the tile
  clock pins, clock tree stage of run top-be-4, on placement parasitics);
- the path estimates of the tile port budgets (the dispatch hop has +4.855 ns
  of setup slack at the slow corner and +0.393 ns of hold at the fast corner,
  ``make flat-timing`` in run release-1.0);
- the flop counts and chain lengths of Scan and test (1,470 flops per tile,
  2,586 in the top of which 571 on ``pclk``, chains 0 to 7 of 1,353 to 1,355
  flops, run release-1.0);
- the counts of ungated and idle-clocked flops under Clock gates and enables
  and under Power (idle power is 1.28% of the workload's,
  ``scripts/power/idle_power.sh`` in run release-1.0).

Figures that rest on the SRAM model are estimates. The read data times of 7.27
to 7.58 ns and the capture margin of about 2 ns under SRAM paths come from the
kit's Liberty model of the macro, and SRAM power comes from that model's pin
power tables at the typical corner alone.
