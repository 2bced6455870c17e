Dauphin-THP integration notes
=============================

Dauphin-THP is delivered as one hard block, ``thp_top``, which holds six
``thp_tile`` partitions and eight ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` SRAMs.
It takes one tone per ``clk`` cycle on its west edge and returns the precoded
points on its east edge 18 cycles later (bench ``test=workload``, commit
213b06b). Software configures it and loads the coefficients over APB on
``pclk``. The port and register behaviour is defined in the Dauphin-THP
interface.

The figures below are those of release 1.0 (run release-1.0, commit
fd92666), in which both levels ended SIGNOFF PASS. The block meets setup
(+0.524 ns) and hold (+0.081 ns) at every corner and mode at sign-off.

Line disable (release 1.1)
--------------------------

Release 1.1 adds a per-line disable, made as an ECO on release 1.0's routed
top. Tiles, SRAMs, pins, pin order and outline are those of release 1.0, and
every cell of release 1.0 keeps its place. The interface gives the exact
behaviour (Dauphin-THP interface, Line enable and Line enable writes).

- ``LINE_ENABLE`` at APB offset 0x010, RW, bits 3:0 one per line in QR order,
  reset value 0xF. A line whose bit is 0 gets output 0 and feeds no other line.
  With all bits set the block precodes exactly as release 1.0.
- A write holds ``apb_pready`` low until the core has taken the value: four
  wait states with the handshake idle, six for the second of two writes back to
  back, and at most sixteen after a reset. Every tone accepted after the access
  completes uses the new mask.
- After either reset alone the block resends ``LINE_ENABLE`` to the core on its
  own and holds ``in_ready`` low until the core has it. ``in_ready`` then rises
  no later than the 21st ``clk`` edge after the reset ends (three in release
  1.0), if ``CTRL.ENABLE`` is set. The minimum reset lengths stay at 200 ns.
- A ``LINE_ENABLE`` write while the core is in reset completes at once with
  ``apb_pslverr``. The register takes the value, and the core receives it when
  it leaves reset.

To take a line out of precoding, software writes ``LINE_ENABLE`` with that
line's bit clear. No coefficient word needs to change, and the change takes
effect for every tone accepted after the write completes.

The figures below are from the release run of 1.1 (run release-1.1, commit
c1607e8), where both sign-off configurations passed. Setup is +0.514 ns and
hold +0.081 ns at sign-off (release 1.0: +0.524 and +0.081 ns), and flat
across both levels +0.492 and +0.081 ns. The clock trunk's ruled nets are
routed again by the ECO, so insertion and skew were measured again: 3.184 ns
to the worst ``clk`` flop with 0.480 ns of skew over 10,842 flops (release
1.0: 3.182 and 0.472 ns), and 1.728 ns on ``pclk`` (1.715 ns). The ECO adds
415 cells, about 2% of the top's own. The standard cells of both levels draw
181.00 mW under the workload and 2.40 mW idle at the typical corner (1.33%),
against 180.31 and 2.31 mW in release 1.0, and sign-off's power of the top is
198.87 mW (198.18 mW). The hand-off set of release 1.1 is built by ``make eco``
at its release commit, in ``build/thp_top_eco/handoff/``, and its LEF and slow
and fast Liberty are kept in ``models/release_1.1/``.

Power recovery (release 1.2)
----------------------------

Release 1.2 lowers full-load power with the function, the clock, the pins and
the pin order of release 1.1. It is a new base built from RTL, not an ECO.
Its release run ended SIGNOFF PASS at both levels, and release 1.2 is commit ab9da13. The figures here are from its release run
(release-1.2, ``runs/release_1.2.rst``).

- Outline. The top is 3,888.00 x 2,763.18 um (10.74 mm², aspect 1.41), from
  release 1.1's 3,951.36 x 2,816.10 um, so it fits 1.1's slot but is not a
  drop-in abstract: the pins keep their edges and their order, and their
  positions along each edge move with the outline. The LEF and the slow and
  fast Liberty of 1.2 are in ``models/release_1.2/``.
- Power. The standard cells of both levels draw 153.43 mW under the workload
  at the typical corner (181.00 mW in 1.1), each tile 17.12 mW at sign-off
  (21.43 mW) and the top's own cells 50.63 mW (52.25 mW). At the fast corner
  the cells draw 184.44 mW (218.40 mW). The SRAMs are unchanged at 36.31 mW
  edge-counted (estimate). Idle rises from 2.40 to 3.67 mW, 2.39% of the
  workload, because the tiles' upper clock trees now run in every cycle.
  Figures are zero-delay activity and leave out glitch power.
- Timing. Flat across both levels, setup is +0.940 ns and hold +0.081 ns at
  every corner and mode (1.1: +0.492 and +0.081 ns). With the kit's own
  Liberty revision 0.1.4 in place of the flow's 0.1.3, hold is +0.036 ns at
  the fast corner.
- Clock tree. Each tile has 14 gates at one depth of one balanced tree, with
  a mean insertion of 1.411 ns at the slow corner (1.453 ns worst in 1.1; the
  tree report of tile-be-15, whose layout the release rebuilt), and the top
  pads its leaves to that figure. Insertion is 3.006 ns from ``clk``
  to the worst flop, with 0.416 ns of skew over 10,842 flops (1.1: 3.184 and
  0.480 ns), and 1.750 ns on ``pclk``.
- APB. A transfer whose setup phase ends at the first or second ``pclk`` edge
  after ``presetn`` rises changes no register before the third edge. Releases
  1.0 and 1.1 let a write to ``COEF_TONE`` or a ``COEF_WDATA`` register that a
  second ``presetn`` cuts in those cycles land, so software that wrote such a
  register just before the second reset writes it again.

Antenna diodes (release 1.3)
----------------------------

Release 1.3 puts an antenna diode beside every gate whose net crosses a tile
or SRAM edge, joined to it on the lowest metal. The function, the clocks, the
pins and their order and both outlines are release 1.2's. It is a new base
built from RTL. In its release run (release-1.3, ``runs/release_1.3.rst``) the
tile ended SIGNOFF PASS, and the top ended SIGNOFF PASS in its sign-off
repeated after the tile's (top-release-1.3b); release 1.3 is commit 65e75cb
and the signed-off release. The LEF and the slow and fast
Liberty of 1.3 are in ``models/release_1.3/``; the LEF differs from 1.2's only
in the obstruction outline at the south edge.

- Diodes. Each tile has a diode abutting each gate that an input drives (403
  in all: the port buffers, the scan input buffers and the clock root
  buffer). The top has one on the row beside each tile input pin, one beside
  each gate that a tile output drives, and one in the channel beside each of
  the 286 inputs of every SRAM (6,211 diodes in the top, with 438 from
  antenna repair).
- Antenna ratios. The kit's antenna deck, changed so that a driver or diode
  counts only from the layer at which it joins the gate, finds no net over
  the limit in the top's GDS, whose metal and gates inside the tiles and
  SRAMs it counts. One top net reads 200.1 on Metal3 against 200, within the
  220 that may stand with this deck.
  On release 1.2's top it finds three nets into tile inputs over the limit of
  200 (up to 821 on Metal3). The tile's own GDS has no marker.
- Power. Each tile draws 16.96 mW at sign-off (17.12 mW in 1.2) and the
  top 171.05 mW (171.36 mW). The standard cells of both levels draw 153.13 mW under the
  workload at the typical corner (153.43 mW) and 184.08 mW at the fast one,
  and 3.68 mW at idle (2.40%). The SRAMs draw 36.31 mW edge-counted
  (estimate), as before.
- Timing. Flat across both levels, setup is +0.866 ns and hold +0.061 ns at
  every corner and mode (1.2: +0.940 and +0.081 ns), and the dispatch hop has
  +5.072 ns of setup and +0.315 ns of hold. Insertion is 3.049 ns from
  ``clk`` to the worst flop, with 0.444 ns of skew over 10,842 flops, and
  1.769 ns on ``pclk``. The tile's mean insertion is 1.425 ns at the slow
  corner, and the top still pads its leaves to 1.2's 1.411 ns.
- Cells. Each tile has 21,047 placed cells and the top 23,147, 149,429 in
  all.

Hand-off set
------------

``make handoff BLOCK=thp_top`` builds every view from the repository and the
installed tools and collects them in ``build/thp_top/handoff/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``thp_top.gds``
     - Full layout, with the tiles and the kit's SRAM layouts
   * - ``thp_top.lef``
     - Abstract with signal and supply pins, every layer from Metal1 to
       TopMetal2 obstructed over the block
   * - ``thp_top_slow.lib``, ``thp_top_typ.lib``, ``thp_top_fast.lib``
     - Timing models in functional mode at 1.08 V and 125 C, 1.20 V and 25 C,
       and 1.32 V and −40 C
   * - ``thp_top.v``
     - Final netlist with scan, instantiating ``thp_tile`` and the SRAMs
   * - ``thp_tile_slow.lib``, ``thp_tile_typ.lib``, ``thp_tile_fast.lib``
     - Timing models of the tile, which the netlist instantiates
   * - ``thp_top.slow.spef``, ``thp_top.typ.spef``, ``thp_top.fast.spef``
     - Parasitics of the top's own nets, extracted from the final layout
   * - ``thp_top.func.sdc``, ``thp_top.shift.sdc``
     - Constraints of the functional and the scan shift mode

The abstract and the slow and fast timing models are also kept in
``models/`` in the repository, and sign-off checks that they equal the ones
just built.

Reading the set
~~~~~~~~~~~~~~~

The chip's own flow places the block from the LEF and times it from the
Liberty models. The models come from the routed block with its extracted
parasitics and the functional constraints, so scan shift is not in them. To
time the block itself in either mode, read the netlist with the tile models
and the standard-cell and SRAM models of one corner, the SPEF of that corner
and the SDC of the mode.

The parasitics come from the kit's OpenRCX rules, with the wire capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast corner. The typical
file is the unscaled extraction. The tiles are timed by their models, so
their internal nets are not in these files.

The SDC files are written from the project's constraints by
``scripts/handoff/write_sdc.tcl`` on the final database. They need nothing
outside the hand-off folder and the PDK. Port delays count from the clock at
one named register per clock (``-reference_pin``), the one nearest the mean
clock arrival of its domain at the slow and fast corners. That register
changes with every layout, so the SDC must be used with the netlist and SPEF
of the same build. The clocks are propagated.

On top-be-8 the written SDC read in OpenSTA without a warning, and its worst
setup and hold slacks lie within 1.3 ps of those of the project's own
constraints at both corners and in both modes.

The flow and sign-off time the standard cells with the Liberty files of the
OpenROAD flow scripts' IHP platform (revision 0.1.3) and the SRAMs with the
kit's own files. The kit's standard-cell files are revision 0.1.4, and with
them the hold slack of top-be-8 at the fast corner is −0.003 ns (setup
+0.371 ns at the slow corner). Use the platform's files until the block has
been closed on the kit's revision.

Pins by edge
------------

The die is 3,951.36 x 2,816.10 um, fixed at RTL freeze. Pin positions are
those of the LEF of release-1.0 (``models/release_1.0/thp_top.lef``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position
   * - West
     - 245: tone input (``in_valid``, ``in_tone``, ``in_point``,
       ``in_ready``), APB (``apb_*``), ``pclk``, ``rst_n``, ``presetn``,
       ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - Metal3
     - y = 1,098.72 to 1,536.36 um
   * - North
     - 1: ``clk``
     - Metal4
     - x = 1,676.64 um
   * - East
     - 140: ``out_valid``, ``out_tone``, ``out_point``
     - Metal3
     - y = 1,327.20 to 1,443.96 um
   * - Supply
     - ``VDD``, ``VSS``
     - TopMetal2
     - Straps over the whole block

Signals are routed on Metal1 to Metal4 inside the block, and the supply grid
uses Metal5, TopMetal1 and TopMetal2. TopMetal2 wires wider than 5 um must
keep 5 um from the block's straps where they run beside them for over 50 um
(the kit's TM2.bR).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Mean arrival at the registers, slow and fast
     - Insertion, slow
     - Skew, slow
   * - ``clk``
     - 100 MHz
     - 25 MHz
     - 2.899 ns, 1.282 ns
     - 2.905 to 3.182 ns at the top's flops, 2.710 to 2.949 ns at the tiles'
     - 0.472 ns over 10,835 flops
   * - ``pclk``
     - 50 MHz
     - 25 MHz
     - 1.607 ns, 0.693 ns
     - 1.657 to 1.715 ns
     - 0.058 ns over 571 flops

The mean arrivals are those that the hand-off SDCs of release-1.0 name.
Insertion and skew are measured flat across both levels by
``make flat-timing`` in release-1.0, against the specification's cap of
4.6 ns. The SRAM clock pins see ``clk`` at 1.087 to 1.615 ns in the same run.

The two clocks are asynchronous. Both must run whenever either reset is
asserted. Outside resets either clock may stop, and a transfer between the
clocks then waits for it.

Port budgets
------------

The budgets are the specification's limits. They count from the clock at the
reference register of the port's clock, and the minimum delay is 0 ns for
every port. Every input is driven by an ``sg13g2_buf_4`` and every output
drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``in_valid``, ``in_tone``, ``in_point``
     - ``clk``
     - 4.2 ns
     -
   * - ``in_ready``, ``out_valid``, ``out_tone``, ``out_point``
     - ``clk``
     -
     - 3.8 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``
     - 10 ns
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     -
     - 10 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 4.2 ns
     - 3.8 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 4.2 ns
     - 3.8 ns

``rst_n`` and ``presetn`` are timed as asynchronous inputs, with a maximum
delay from the pin of 10 ns and 20 ns (40 ns for both in scan shift) and no
hold check. ``scan_en`` and ``test_mode`` are static in each mode.

Resets
------

Both resets are active low and may be asserted asynchronously. Each is
synchronized inside the block, so no synchronizer is needed outside.

- ``rst_n`` and ``presetn`` must each stay low for at least 200 ns, alone or
  together. The longest chain that a reset must clear, the enable chain after
  ``rst_n`` falls, takes 100 ns (Dauphin-THP specification, Minimum reset
  lengths).
- At power-up, assert both together with both clocks running. The block needs
  no order between them.
- Either reset may be applied alone later. A core reset drops the tones in
  flight, and an APB reset clears ``CTRL.ENABLE``.
- The tone in the cycle in which ``rst_n`` falls may or may not be taken, so
  the tone source should be reset with the core.
- In scan shift both resets are held high.

The SRAM contents survive both resets and are unknown after power-up.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional
     - Scan shift
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Unused
     - Chains on ``clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - Unused
     - Chain on ``pclk``

The block uses full mux-D scan, and ``scan_en`` also opens every clock gate.
Chains 0 to 7 hold 1,353 to 1,355 flops each, through three tile chains of
367 or 368, and chain 8 holds 571. The top's flops of each core chain follow
its last tile chain, so every tile scan input is driven as the RTL drives it.
The shift simulation passes all nine chains on the final netlists
(``scripts/scan/scan_shift.sh`` in release-1.0).

Power
-----

The figures come from one run of ``scripts/power/idle_power.sh`` in
release-1.0. Full load is the sustained window of the ``workload`` test (two
symbols of 2048 tones, 41.6 us), and idle is a 40 us window of the ``idle``
test with no tones and APB quiet. Activity comes from a simulation of the
final netlists of both levels, and power from OpenSTA with the extracted
parasitics of each corner. SRAM power counts each macro access by the state
of its enables and is an estimate from the kit's SRAM models.

.. list-table::
   :header-rows: 1

   * - Corner
     - Run
     - Top cells
     - Tile cells (six)
     - Standard cells
     - SRAMs (estimate)
   * - typical
     - full load
     - 51.56 mW
     - 128.75 mW
     - 180.31 mW
     - 36.31 mW
   * - typical
     - idle
     - 2.25 mW
     - 0.06 mW
     - 2.31 mW
     - 0.01 mW
   * - slow (1.08 V, 125 C)
     - full load
     - 44.66 mW
     - 105.09 mW
     - 149.75 mW
     - 27.13 mW
   * - slow (1.08 V, 125 C)
     - idle
     - 1.85 mW
     - 0.13 mW
     - 1.98 mW
     - 0.04 mW
   * - fast (1.32 V, −40 C)
     - full load
     - 59.75 mW
     - 157.87 mW
     - 217.62 mW
     - 49.19 mW
   * - fast (1.32 V, −40 C)
     - idle
     - 2.76 mW
     - 0.09 mW
     - 2.85 mW
     - 0.02 mW

Idle standard-cell power is 1.28% of full load at the typical corner, where
the specification's limit of 15% applies (1.32% slow, 1.31% fast).
Standard-cell leakage is 0.03 mW at the typical corner and 0.14 mW at the slow
corner. The kit's fast SRAM model is characterized at −55 C. Sign-off's own
power figure for the whole block at full load is 198.18 mW at the typical corner, each tile counted at the 21.43 mW of its own run (release-1.0).

IR drop
-------

Static IR drop is measured from the block's TopMetal2 supply pins. The drops
of the two levels add, so the specification's 3% per rail is shared out as
2.0% for the tile and 1.0% for the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD drop
     - Run
   * - ``thp_tile``
     - 2.0%
     - 0.1145% (1.374 mV)
     - release-1.0
   * - ``thp_top``
     - 1.0%
     - 0.1086% (1.303 mV)
     - release-1.0
   * - Block, both levels
     - 3%
     - 0.223% (VSS 0.197%)
     - ``scripts/power/ir_sum.py`` in release-1.0

The block thus takes 0.223% of the supply at its pins. The drop of the chip
grid up to those pins comes on top and belongs to the chip's own budget.

Software
--------

Software loads every coefficient word before it enables the tone input.

1. After power-up, wait until ``STATUS.CORE_RESET`` reads 0.
2. For each tone, write ``COEF_TONE`` and the eight ``COEF_WDATA`` registers,
   then write 1 to ``COEF_CMD``. The bus is held until the word is written.
3. Set ``CTRL.ENABLE``. The tone input is ready within three ``clk`` cycles
   once the line enables are in step, which in release 1.1 they are from the
   ninth ``pclk`` edge after the later reset ends.

A word can be read back by writing ``COEF_TONE`` and then 2 to ``COEF_CMD``,
after which ``COEF_RDATA`` holds it.

Coefficients may be changed while tones flow. A tone uses the word as it was
when its own read took place, never a half-written one. A command waits while
the tone stream stays on the bank it needs, which with a stream of only even or
only odd tones can last until the gap between symbols.

A command that completes with ``apb_pslverr`` was cut by a core reset, or
started while the core was in reset. A write cut in this way leaves the word
with either its old or its new value, whole. Software reads the word back, or
simply writes it again, once ``STATUS.CORE_RESET`` reads 0. An aborted read
leaves ``COEF_RDATA`` unchanged.

After an APB reset, ``CTRL.ENABLE`` is clear and must be set again, and in
release 1.1 ``LINE_ENABLE`` is back at 0xF and must be written again if a line
was disabled. ``COEF_TONE`` and ``COEF_WDATA`` keep their contents. The SRAM
words are unchanged, except that a write command cut by the reset may still
have landed, whole, so software reads the word back or writes it again.

Open weaknesses
---------------

- The kit's extra DRC rules have not run on the released top. On the earlier
  layout top-be-4 five of their six decks gave 0 markers and the sixth did not
  finish in 80 minutes (top-so-2). The tile passes them.
- The block is timed on revision 0.1.3 of the standard-cell Liberty. On the
  kit's revision 0.1.4, top-be-8 missed hold by 0.003 ns (see Reading the
  set); the released top has not been timed with it.
- SRAM power and timing are estimates from the kit's SRAM models, whose fast
  corner is characterized at −55 C.
- Hold at the fast corner has +0.081 ns of margin flat, and it rests on the
  0 ns minimum input delay of the budgets.
- Reset recovery and removal are timed in functional mode only. In scan shift
  ``test_mode`` bypasses the synchronizers.
- Each tile's ``res_valid`` fans out to the collector's select. The tile's
  timing view sets no capacitance limit on that output, so only the slew at
  its loads is judged (it passes).
