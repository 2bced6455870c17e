Power recovery
==============

Release 1.2 recovers power at full load. Before anything changes we break
release 1.1's full-load power down by unit and by group, at both levels, and
the same table is measured again on 1.2.

Run power-1.1 takes the final netlists and extractions of run release-1.1 (the
tile and the line disable ECO's top) and the activity of that run's idle power
step: the workload SAIF of the window from 982,470 to 1,024,070 ns (4,160
cycles of ``clk``) and the SRAM clock edges counted in the same window. It ran
at the typical and fast corners, one OpenSTA session each, side by side, about
70 s and 1.9 GB a session. Here ``build/`` is release-1.1's build folder:

.. code-block:: text

    scripts/power/breakdown.sh --tile-netlist build/thp_tile/final/thp_tile.v \
        --top-netlist build/thp_top_eco/final/thp_top.v \
        --tile-parasitics build/thp_tile/parasitics/5_final \
        --top-parasitics build/thp_top_eco/parasitics/5_final \
        --activity build/power_eco --against build/power_eco/power.rpt \
        --corners typ,fast --threads 2

The level totals agree with release-1.1's idle power report within 0.1% at
both corners, which the script checks with ``--against``:

.. code-block:: text

    top total                                             9.260     12.291     30.690      0.007     52.248
    tile total                                            5.828      7.262      8.365      0.004     21.459
    each tile                                        21.525 21.372 21.553 21.504 21.423 21.378
    edge-counted                                         36.306
    as the timer gives them                              18.032
    BREAKDOWN PASS

Release 1.1 under the workload
------------------------------

The groups are split by cell function, because OpenSTA's own groups need
created clocks, and the power script creates none (a closed gate would then
still switch). Each cell's dynamic power (internal and the switching of the
net it drives) goes to one group:

- clock: cells on the clock network, which is every cell that ``clk`` or
  ``pclk`` reaches through buffers, inverters and clock gates, the gates
  included;
- sequential: every other cell with a setup check (flops and latches), its
  clock pin energy included;
- combinational: every other cell.

Leakage of every cell is a group of its own. Figures are zero-delay activity
and leave out glitch power, mostly the multipliers'. The fast corner's SRAM
view is the kit's -55 C one.

Top level, own standard cells, in mW (fast corner in the last column):

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Sequential
     - Combinational
     - Leakage
     - Total
     - Fast
   * - Input stage
     - 0.017
     - 3.468
     - 1.000
     - 0.000
     - 4.484
     - 5.278
   * - Coefficient access and capture
     - 0.018
     - 3.010
     - 2.382
     - 0.002
     - 5.412
     - 6.253
   * - Dispatch register and bank select
     - 0.006
     - 4.605
     - 8.443
     - 0.001
     - 13.055
     - 15.087
   * - Dispatch bus to the tiles
     - 0.000
     - 0.000
     - 14.666
     - 0.001
     - 14.667
     - 16.087
   * - Collector
     - 0.006
     - 1.088
     - 3.962
     - 0.001
     - 5.056
     - 5.902
   * - APB slave and register file
     - 0.001
     - 0.022
     - 0.001
     - 0.001
     - 0.024
     - 0.030
   * - Line mask and line enable
     - 0.000
     - 0.063
     - 0.115
     - 0.000
     - 0.178
     - 0.220
   * - Reset and enable synchronizers
     - 0.000
     - 0.035
     - 0.000
     - 0.000
     - 0.035
     - 0.042
   * - Clock trunk and leaves
     - 9.213
     - 0.000
     - 0.000
     - 0.001
     - 9.214
     - 11.474
   * - Scan-only cells
     - 0.000
     - 0.000
     - 0.121
     - 0.000
     - 0.121
     - 0.142
   * - Fillers
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Top total
     - 9.260
     - 12.291
     - 30.690
     - 0.007
     - 52.248
     - 60.514

One tile, the mean of the six, in mW. The tiles lie between 21.372 and
21.553 mW (26.214 and 26.416 mW fast), 128.755 mW in all (157.883 mW fast).

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Sequential
     - Combinational
     - Leakage
     - Total
     - Fast
   * - Input and T6/T12 copy registers
     - 0.000
     - 2.024
     - 0.672
     - 0.001
     - 2.697
     - 3.238
   * - Multipliers
     - 0.000
     - 3.271
     - 6.546
     - 0.002
     - 9.819
     - 11.977
   * - Line updates
     - 0.000
     - 0.956
     - 0.784
     - 0.000
     - 1.740
     - 2.095
   * - Gain scaling
     - 0.000
     - 0.377
     - 0.217
     - 0.000
     - 0.595
     - 0.714
   * - Result registers
     - 0.000
     - 0.541
     - 0.139
     - 0.000
     - 0.681
     - 0.812
   * - Valid pipeline and root gate
     - 0.006
     - 0.093
     - 0.003
     - 0.000
     - 0.101
     - 0.123
   * - Reset tree
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Clock tree
     - 5.823
     - 0.000
     - 0.000
     - 0.000
     - 5.823
     - 7.352
   * - Scan-only cells
     - 0.000
     - 0.000
     - 0.002
     - 0.000
     - 0.002
     - 0.002
   * - Fillers
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Tile total
     - 5.828
     - 7.262
     - 8.365
     - 0.004
     - 21.459
     - 26.314

The eight SRAMs with their read data nets, in mW:

.. list-table::
   :header-rows: 1

   * - SRAM figure
     - Typical
     - Fast
   * - Edge-counted (clock edges counted in each state of the enables)
     - 36.306
     - 49.185
   * - As the timer gives them (enable duties taken as independent)
     - 18.032
     - 25.617

The standard cells of both levels draw 181.003 mW, so the block draws
217.31 mW at full load with the edge-counted SRAMs.

The top's clock group splits by the gate that each clock cell hangs under:

.. list-table::
   :header-rows: 1

   * - Branch
     - Cells
     - Typical (mW)
     - Fast (mW)
   * - Ungated trunk and leaves
     - 250
     - 2.072
     - 2.539
   * - Under the input stage's gates
     - 138
     - 2.902
     - 3.611
   * - Under the capture gates
     - 313
     - 1.909
     - 2.401
   * - Under the dispatch gate
     - 64
     - 1.384
     - 1.742
   * - Under the collector's gate
     - 48
     - 0.992
     - 1.237
   * - Under the APB register gate
     - 105
     - 0.001
     - 0.001

The dispatch bus splits by how many tiles a repeater feeds. The 2,183 cells
that feed none are the antenna diodes on the bus nets.

.. list-table::
   :header-rows: 1

   * - Tiles fed
     - Cells
     - Typical (mW)
     - Fast (mW)
   * - 1
     - 22
     - 0.155
     - 0.175
   * - 2
     - 236
     - 2.645
     - 2.944
   * - 3
     - 588
     - 11.111
     - 12.137
   * - 4
     - 33
     - 0.593
     - 0.650
   * - 5
     - 11
     - 0.155
     - 0.171
   * - 6
     - 2
     - 0.008
     - 0.010

Rule for cells without a unit name
----------------------------------

A cell whose name below its level is a register, an RTL instance, a scripted
clock cell or an ECO cell goes to that name's unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Names
   * - Input stage
     - ``u_input_stage.*``, ``tone``, ``tone_valid``, ``stage_*``, ``in_ready``
   * - Coefficient access and capture
     - ``u_coef_access.*``, ``u_coef_store.*`` (SRAM control, SRAM tie cells),
       ``bank_word`` (capture registers), ``command_*``, ``acknowledge``,
       ``read_data``
   * - Dispatch register and bank select
     - ``u_dispatch.*``, ``disp_*``
   * - Collector
     - ``u_collector.*``, ``out_*``
   * - APB slave and register file
     - ``u_apb_slave.*`` but its line enable, ``apb_*``, ``enable``,
       ``request*``
   * - Line mask and line enable
     - ``u_apb_slave.u_line_enable.*``, ``u_line_mask.*``, ``line_*``,
       ``run_enable``, every ``eco_*`` cell (masking gates, mask trees,
       copied gates) but the ECO's ``pclk`` leaves
   * - Reset and enable synchronizers
     - the four ``u_*_sync`` reset and flag synchronizers, ``u_enable_sync.*``,
       ``enable_sync``
   * - Clock trunk and leaves, clock tree
     - ``clock_trunk_*``, ``clock_tap_*``, ``clock_leaf_*``, ``clock_pad_*``,
       ``clkbuf_*``, ``eco_pclk_leaf_*``
   * - Tile input and T6/T12 copy registers
     - ``t0_*``, ``b10`` to ``b32``, ``g0`` to ``g3``, ``line0_unused_*``
       (synthesis names these input register bits after the nets they feed),
       ``t6_*``, ``t12_tone``
   * - Multipliers
     - ``g_two.*``, ``feedback0_product_*``, ``feedback1_product_*``
   * - Line updates
     - ``u0`` to ``u3``, ``partial2_*``, ``partial3_*``
   * - Gain scaling
     - ``y0`` to ``y2``
   * - Result registers
     - ``res_point``, ``res_tone``
   * - Valid pipeline and root gate
     - ``stage_valid``, ``res_valid``, ``u_root_gate.*``

A tie cell that synthesis adds for a flop without reset carries the flop's
name, so it joins the flop's unit. Every other cell carries a name that a tool
gave (``_N_`` from synthesis, ``fanout``, ``hold``, ``input``, ``output``,
``load_slew``, ``max_cap``, ``wire``, ``rebuffer``, ``split`` and ``place``
from repair, ``ANTENNA_N`` and ``tile_diode_N``, ``macro_input_buffer_N``,
``delaybuf_N_``). These go by the following rules, in order:

- A cell on the clock network goes to the clock tree of its level.
- A cell goes to the unit that most of the pins it drives belong to, the
  earlier row of the tables above on a tie. A data or enable pin of a
  register or clock gate counts for that cell's unit. A clock pin counts for
  the clock tree, an asynchronous reset pin for the reset row and a scan data
  or scan enable pin for scan-only cells. A pin of a gate counts for the unit
  that the gate's own loads give, named gates included, so logic follows the
  registers it feeds. An SRAM pin counts for coefficient access.
- A top output port counts by its interface (``out_*`` collector, ``apb_*``
  APB, ``in_ready`` input stage, ``scan_out`` scan). A tile's input pin, seen
  from the top, counts for the dispatch bus (``disp_*``), the clock tree, the
  reset row or scan. Inside the tile its output ports count for the result
  registers, ``res_valid`` for the valid pipeline.
- A cell whose loads give no unit (an antenna diode, or one of the repair
  buffers that drive only diodes) goes to the unit of the net at its input,
  which is that of the net's driver.
- Fillers have no signal pin and draw nothing in the kit's views, and they are
  counted in a row of their own.

So a repair repeater or hold buffer goes with the register or tile pin it
feeds, a diode with the net it sits on and a clock buffer with the clock tree.
The bank select (``bank_word[stage_tone[0]]``) is in the dispatch module, and
its muxes and the word bus repeaters feed only the dispatch register, so they
count with it. The ECO's masking gates sit between that bus and the register
and keep their own unit. The script stops on a name that no table claims, on a
cell that no rule places, on a combinational loop, and when the unit rows of a
level differ from the level's total by more than 0.1%. Beside its report it
writes every cell's level, unit, group and power (``cells_CORNER.txt``), so
that the rule can be audited cell by cell.

Where the top can recover power
-------------------------------

At full load one tone arrives in every cycle. The top changes only where the
table shows at least 1 mW that a change could recover, and only the dispatch
bus to the tiles does.

- Dispatch bus to the tiles, 14.667 mW, nearly all of it in 891
  ``sg13g2_buf_8`` repeaters (``max_cap``, ``load_slew``, ``wire``). The
  dispatch register takes a new tone in every cycle and the bus carries it to
  all six tiles, while a tile takes a tone only in its own slot, one cycle in
  six. 11.111 mW is in
  repeaters that feed one row of three tiles, and 2.800 mW in repeaters that
  feed one or two. If each row's branch held its value while the tone goes to
  the other row, those repeaters would switch for half the tones, about
  7.0 mW less at the typical corner (7.6 mW fast), less the power of the gates
  that hold them. The held inputs are don't-care at the tiles, which load only
  with ``disp_load``. The bound assumes that a repeater's power follows the
  tones it carries, and the change adds a gate to the dispatch hop, which is
  timed flat for hold at the fast corner.
- Dispatch register and bank select, 13.055 mW. The 395 register flops load
  every tone, and with the tile loads and the slot counter they draw 4.605 mW.
  The bank select and its 1,119 word bus repeaters (7.567 mW) carry each
  tone's word once. Nothing here switches without a tone.
- Clock trunk and leaves, 9.214 mW. Under full load the input stage's three
  gates, the dispatch gate and the collector's gate open in every cycle and
  each bank's capture gate in every other one, and the registers under them
  load at every edge they receive. The ungated 2.072 mW is the trunk to the
  tiles, the SRAMs and every gate, and the leaves of the registers that take
  every edge (valid bits, slot counter, synchronizers). Gating cannot recover
  anything here. The 645 tree buffers are all ``sg13g2_buf_16``, and a smaller
  leaf cell might lower the figure, but the table gives no figure for it and
  the leaves are padded to track the tile tree, which 1.2 builds again.
- Coefficient access and capture (5.412 mW), collector (5.056 mW) and input
  stage (4.484 mW) load once per tone. The capture registers (2.674 mW) take
  each word once, the tile result nets into the collector switch only when that
  tile's result register loads, and the input stage's three registers hold each
  tone while its SRAM word is read.
- Line mask and line enable, scan-only cells, synchronizers and APB draw
  0.358 mW together.
- SRAMs, 36.306 mW edge-counted, judged by that figure and not by the timer's
  (DR19). 36.166 mW of it is the clock energy of 8 x 2,048 read edges at
  91.8 pJ each in the kit's typical view, the four slices of a bank read once
  per tone, and an edge with ``A_MEN`` low carries no energy there. No change to
  the enables can recover power.

In the tiles the clock tree (5.823 mW) and the sequential group (7.262 mW) of
each tile are where the planned group gates act. That is a tile change, set
out in the plan.

Release 1.2 under the workload
------------------------------

Run power-1.2 took the final netlists and extractions of tile-be-15 and
top-be-14 (commit 901401e, the top with flow changes not yet committed) and
the activity of the idle power script's own run on them (power-1.2-1), over
the same workload window of 4,160 cycles and at the same corners. The level
totals agree with that run's report within 0.1%. Release 1.2 is built but not
released, so these are working figures. The name tables gained the tile's
group gates and its upper tree (``clock_root``, ``clock_branch_*``,
``clock_pad_*``), which count with the clock tree, and the ``stage_valid``
flops that synthesis names after the gate enables they drive
(``u_gate_y0.enable``), which count with the valid pipeline.

One tile, mean of the six, typical corner (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.2
     - Change
   * - Input and T6/T12 copy registers
     - 2.697
     - 1.679
     - −1.018
   * - Multipliers
     - 9.819
     - 9.885
     - +0.066
   * - Line updates
     - 1.740
     - 1.360
     - −0.380
   * - Gain scaling
     - 0.595
     - 0.443
     - −0.152
   * - Result registers
     - 0.681
     - 0.287
     - −0.394
   * - Valid pipeline and root gate
     - 0.101
     - 0.109
     - +0.008
   * - Clock tree (with the group gates in 1.2)
     - 5.823
     - 3.372
     - −2.451
   * - Tile total
     - 21.459
     - 17.138
     - −4.321
   * - Tile total, fast corner
     - 26.314
     - 20.971
     - −5.343

By group, one tile, typical corner: clock 5.828 to 3.376 mW, sequential
7.262 to 5.772, combinational 8.365 to 7.986, leakage 0.004 to 0.004. The six
tiles lie between 17.060 and 17.244 mW.

Top level, own standard cells, typical corner (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.2
     - Change
   * - Input stage
     - 4.484
     - 4.419
     - −0.065
   * - Coefficient access and capture
     - 5.412
     - 5.377
     - −0.035
   * - Dispatch register and bank select
     - 13.055
     - 11.898
     - −1.157
   * - Dispatch bus to the tiles
     - 14.667
     - 14.289
     - −0.378
   * - Collector
     - 5.056
     - 5.138
     - +0.082
   * - APB slave and register file
     - 0.024
     - 0.022
     - −0.002
   * - Line mask and line enable
     - 0.178
     - 0.067
     - −0.111
   * - Reset and enable synchronizers
     - 0.035
     - 0.035
     - 0
   * - Clock trunk and leaves
     - 9.214
     - 9.296
     - +0.082
   * - Scan-only cells
     - 0.121
     - 0.069
     - −0.052
   * - Top total
     - 52.248
     - 50.611
     - −1.637
   * - Top total, fast corner
     - 60.514
     - 58.576
     - −1.938

By group, top, typical corner: clock 9.260 to 9.342 mW, sequential 12.291 to
12.496, combinational 30.690 to 28.766, leakage 0.007 to 0.007. The top's RTL
did not change for power. Its 1.6 mW come from the layout built again from
RTL: the line mask is synthesized into the dispatch stage where release 1.1's
ECO had added 240 gates and their buffer trees beside the placed dispatch
array, and the dispatch and capture registers sit in a smaller outline.

Whole block (mW):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, typical
     - 1.2, typical
     - 1.2, fast
   * - Standard cells of both levels
     - 181.003
     - 153.436
     - 184.405
   * - SRAMs, edge-counted
     - 36.306
     - 36.306
     - 49.186
   * - SRAMs as the timer gives them
     - 18.032
     - 18.032
     - 25.618
   * - Standard cells and edge-counted SRAMs
     - 217.309
     - 189.742
     - 233.591
   * - Idle, standard cells
     - 2.402 (1.33%)
     - 3.712 (2.42%)
     - 4.557 (2.47%)

Idle power rises by 1.3 mW because each tile's upper tree, 58 buffers from
the ``clk`` pin to its 14 gates, runs in every cycle (tile idle 0.057 mW in
1.1, 1.615 mW in 1.2 for the six). The ratio stays far inside the 15%.

Against the goals: each tile at 17.060 to 17.244 mW against 17.5 mW, and the
standard cells at 153.436 mW against 158 mW, from the power script. The
sign-off figures at both levels come from their own runs (the run records of
sign-off). The fast-corner figures stand beside the typical ones above, and
every figure is zero-delay activity without glitch power.

The top was not changed for power in this release. The dispatch bus
(14.289 mW in 1.2) is the one unit that the table shows with more than 1 mW
to recover, about 7 mW by the estimate above. That change puts holding gates
on the dispatch hop, which is timed flat for hold at the fast corner, and it
was not tried. The goals are met without it.

Checks of the script
--------------------

The power script's loading steps moved into ``scripts/power/annotate.tcl``,
which both scripts source. The power script's log of the typical workload on
release-1.1's files is identical to that run's own log after the move.

Each check of the breakdown was seen to fail on a bad input, at the typical
corner:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - Top netlist with ``u_input_stage.point[0]$_DFF_P_`` renamed
       ``u_spare.point[0]$_DFF_P_``
     - ``BREAKDOWN ERROR u_spare.point[0]$_DFF_P_ (sg13g2_sdfrbpq_1) carries a
       name that no unit claims``
   * - SAIF read with the scope ``thp_tb/top``
     - ``BREAKDOWN ERROR clk pin clock_trunk_descent_0/A has no simulated
       activity (1.00000e+08 0.500 propagated)``
   * - SAIF with ``tile[5].u_tile`` renamed
     - ``BREAKDOWN ERROR 70720 of 70720 cell pins of tile[5].u_tile have no
       simulated activity (at most 1%)``
   * - Top netlist with an antenna diode on an undriven net
     - ``BREAKDOWN ERROR ANTENNA_99999 drives no pin that counts and sits on no
       net with a driver``
   * - Top netlist with two inverters in a loop
     - ``BREAKDOWN ERROR combinational loop through _99998_``
   * - Power report with the typical top figure set to 50.000 mW
     - ``BREAKDOWN FAIL top_mw at typ is 52.247869, power.rpt gives 50.000
       (within 0.1%)``
   * - Copy of the script whose sum leaves out the scan-only row
     - ``BREAKDOWN ERROR units of top add up to 52.126879 mW, its total is
       52.247869 mW``

Goal of the standard cells
--------------------------

The idle power script now also holds the standard cells of both levels under
the workload to at most 158 mW at the typical corner. Run power-goal-1.1 took
release 1.1's final netlists and extractions with the main line's design file
and bench (release 1.1's function folded in), at the typical corner only. The
gate-level workload gave release 1.1's figure again and the script failed on
it, as it must::

    idle 2.401509 mW, workload 181.003266 mW, ratio 1.33% (limit 15%, typical corner)
    workload 181.003266 mW of standard cells against the goal of at most 158 mW (typical corner)
    IDLE POWER FAIL standard cells draw 181.003266 mW under the workload, over the goal of 158 mW

Not run or not checked
----------------------

- The slow corner was not run. The script takes it with ``--corners``.
- The recovery figure of the dispatch bus is an estimate from this table. It
  has not been tried on a layout.
- The run did not go through make or sign-off.
