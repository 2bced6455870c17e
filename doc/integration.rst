Dauphin-THP integration notes
=============================

Dauphin-THP is delivered as one hard block, ``thp_top``, which holds six
``thp_tile`` partitions and eight SRAM macros. It takes one tone per ``clk``
cycle on its west edge and returns the precoded points on its east edge 18
cycles later. Software configures it and loads the coefficients over APB. The
port and register behaviour is defined in the Dauphin-THP interface.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Edge
     - Notes
   * - ``clk``
     - 100 MHz
     - 25 MHz
     - North, near the middle
     - Insertion delay inside the block is at most 4.6 ns at the slow corner
   * - ``pclk``
     - 50 MHz
     - 25 MHz
     - West
     - Asynchronous to ``clk``

Both clocks must run whenever either reset is asserted.

Resets
------

Both resets are active low and may be asserted asynchronously. Each is
synchronized inside the block, so no synchronizer is needed outside.

- ``rst_n`` and ``presetn`` must each stay low for at least 200 ns, alone or
  together.
- At power-up, assert both together with both clocks running. The block needs
  no order between them.
- Either reset may be applied alone later. A core reset drops the tones in
  flight, and an APB reset clears ``CTRL.ENABLE``.
- The tone in the cycle in which ``rst_n`` falls may or may not be taken, so
  the tone source should be reset with the core.
- In scan shift both resets are held high.

The SRAM contents survive both resets and are unknown after power-up.

Port budgets
------------

The budgets are the specification's limits. Delays are relative to the clock
as it arrives at the block's port registers, and the minimum delay is 0 ns for
every port.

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
   * - ``in_ready``
     - ``clk``
     -
     - 3.8 ns
   * - ``out_valid``, ``out_tone``, ``out_point``
     - ``clk``
     -
     - 3.8 ns
   * - ``apb_*`` inputs
     - ``pclk``
     - 10 ns
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     -
     - 10 ns

Every input is assumed to be driven by an ``sg13g2_buf_4``, and every output
to drive 10 fF.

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
367 or 368, and chain 8 holds 571 (run top-be-8).

Physical
--------

- The die is 3,951.36 x 2,816.10 um, fixed at RTL freeze.
- Tone input, APB, resets, ``pclk`` and test pins are on the west edge, the
  precoded output on the east edge, and ``clk`` on the north edge.
- Signals are routed on Metal1 to Metal4 inside the block. The supply grid uses
  Metal5, TopMetal1 and TopMetal2, and the supply pins are on TopMetal2.
- TopMetal2 wires wider than 5 um must keep 5 um from the block's straps where
  they run beside them for over 50 um (the kit's TM2.bR).
- The block's static IR drop of up to 3% is measured from its TopMetal2 pins.
  The chip grid's own drop comes on top.

Hand-off views
--------------

The Makefile builds every view from the repository and the installed tools.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Full layout of ``thp_top`` with the tiles and SRAMs
   * - LEF
     - Abstract with pins and supply pins
   * - Liberty
     - Timing models at the slow corner (1.08 V, 125 C) and the fast corner
   * - Netlist
     - Final Verilog netlist with scan
   * - SPEF
     - Parasitics extracted from the final layout
   * - SDC
     - Constraints for the functional and the scan shift mode

``make handoff BLOCK=thp_top`` writes them into ``build/thp_top/handoff/``
(Liberty also at the typical corner, SPEF per corner).

Measured figures of run top-be-8 with the tiles of run tile-be-9:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Latency, tone accepted to output
     - 18 ``clk`` cycles
   * - Standard-cell power, sustained workload (typical corner)
     - 179.98 mW, of which the six tiles take 128.76 mW
   * - Standard-cell power, idle (no tones, APB quiet)
     - 2.36 mW (1.31% of the workload)
   * - SRAM power
     - not modelled by the kit's views

The routed top meets setup (+0.540 ns) and hold (+0.020 ns) at every corner
and mode in sign-off run top-so-3, which ended SIGNOFF OPEN: its equivalence
and RTL comparisons of five tile scan inputs stay open on a limit of the
command, so these views describe a block that is not signed off.

Software
--------

Software loads every coefficient word before it enables the tone input.

1. After power-up, wait until ``STATUS.CORE_RESET`` reads 0.
2. For each tone, write ``COEF_TONE`` and the eight ``COEF_WDATA`` registers,
   then write 1 to ``COEF_CMD``. The bus is held until the word is written.
3. Set ``CTRL.ENABLE``. The tone input is ready within three ``clk`` cycles.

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

After an APB reset, ``CTRL.ENABLE`` is clear and must be set again. ``COEF_TONE``
and ``COEF_WDATA`` keep their contents, and the SRAM words are unchanged.
