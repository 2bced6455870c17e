Tile with group clock gates (release 1.2)
=========================================

Release 1.2 gives each tile register group that loads once or twice per tone
a clock gate of its own (``u_gate_t0``, ``u_gate_t6``, ``u_gate_t12``,
``u_gate_u0`` to ``u_gate_u3``, ``u_gate_partial2``, ``u_gate_partial3``,
``u_gate_y0`` to ``u_gate_y2``, ``u_gate_result``) and removes their hold
multiplexers. The root gate ``u_root_gate`` keeps ``stage_valid``, the
multiplier stages and ``res_valid``. Every gate takes ``clk`` directly. These
runs derive the new outline, build the balanced tree and route the tile.

Every run used four threads, on commit 10610c8 with the 1.2 tile RTL and the
flow changes below not yet committed. Runs tile-be-12 to tile-be-14 were
probes in a scratch build.

Outline
-------

tile-be-10 synthesized the 1.2 RTL and placed it in release 1.0's outline,
with scan, port buffers and repair, as at 1.0's freeze::

    cells            20166
    cell_area_um2    262639.8
    utilization_pct  54.4

That is 17,215 um² less than 1.0's 279,855 um², as expected for about 940
hold multiplexers. At 58% it needs 452,827 um² of core. Near square, that is
178 rows of 3.78 um by 1,403 sites of 0.48 um, 673.44 x 672.84 um
(453,117 um², 58.0%), so the die is 693.60 x 695.52 um (482,413 um²) against
the locked goal of 513,400 um². Pin edges, pin order and the grid pitches are
unchanged. The floorplan check passes every item at global placement (57.0%)
and at placement (57.9%) of tile-be-15.

Clock tree
----------

``flow/thp_tile/cts.tcl`` finds the gates as the loads of ``clk`` named
``u_gate_*`` and ``u_root_gate`` and fails on any other load. Each gate is
moved to the centre of the flops on its GCLK net and the tree builder then
runs on the 14 gated nets only, with the kit's fanout limit of 8 per leaf
cluster. The upper tree is built by the script: one ``sg13g2_buf_16`` beside
the ``clk`` pin drives two ``sg13g2_buf_16`` branch buffers, each at the
centre of seven gates taken west to east, so every gate is two buffers below
the pin. Each branch is then padded with ``sg13g2_buf_2`` ahead of its gate's
CLK pin until the mean arrival of its flops is within half a pad of the
latest branch.

The first padding loop took its target from all branches. A padded branch
can land up to half a pad past the target, which then became the new target,
and in tile-be-11 the branches chased each other until::

    Error: stage.tcl, 63 clock tree: branch padding did not settle in 20 rounds

The target now comes from the branches without pads. In tile-be-15::

    [INFO CTS-0098] Clock net "clk_u0"
    [INFO CTS-0102]  Path depth 2 - 2
    [INFO CTS-0098] Clock net "g_two.u_mul0.clk"
    [INFO CTS-0102]  Path depth 5 - 6
    clock tree: padding round 0, target 1.443 ns, 13 pads added
    clock tree: padding round 5, target 1.436 ns, 0 pads added
    clock tree: u_root_gate.u_gate        482 flops, 0 pads, gate clock 0.383 ns, flops 1.296 to 1.467 ns, mean 1.436 ns
    clock tree: u_gate_u0.u_gate           32 flops, 5 pads, gate clock 0.896 ns, flops 1.442 to 1.449 ns, mean 1.446 ns
    clock tree: u_gate_t0.u_gate          395 flops, 2 pads, gate clock 0.608 ns, flops 1.406 to 1.438 ns, mean 1.420 ns
    clock tree: 2 branches, 55 pads

Before padding (tile-be-11) the 32-flop groups were 0.48 to 0.51 ns ahead of
the root group, ``t12_tone`` 0.52 ns and ``t0`` 0.24 ns. The tree has 403
clock buffers (275 in 1.1), of which the upper tree and the pads (58) run in
every cycle.

``make clock-report`` on the tree database of tile-be-15, placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest flop
     - Mean
     - Latest flop
     - Skew
     - Worst off the mean
     - Branch means
   * - slow
     - 1.287 ns
     - 1.421 ns
     - 1.481 ns
     - 0.194 ns
     - 0.134 ns
     - 1.374 to 1.477 ns
   * - typical
     - 0.846 ns
     - 0.921 ns
     - 0.962 ns
     - 0.116 ns
     - 0.075 ns
     - 0.892 to 0.951 ns
   * - fast
     - 0.593 ns
     - 0.637 ns
     - 0.683 ns
     - 0.090 ns
     - 0.046 ns
     - 0.617 to 0.655 ns

The same report on the final database, extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest flop
     - Mean
     - Latest flop
     - Skew
     - Worst off the mean
     - Branch means
   * - slow
     - 1.254 ns
     - 1.411 ns
     - 1.498 ns
     - 0.244 ns
     - 0.157 ns
     - 1.369 to 1.495 ns
   * - typical
     - 0.803 ns
     - 0.898 ns
     - 0.942 ns
     - 0.140 ns
     - 0.095 ns
     - 0.873 to 0.938 ns
   * - fast
     - 0.548 ns
     - 0.609 ns
     - 0.636 ns
     - 0.088 ns
     - 0.061 ns
     - 0.592 to 0.632 ns

The worst register off the mean is an early leaf of the root group
(``feedback0_product_i[25]``) at every corner, as in 1.1. Extraction spread
the branch means from 0.103 ns to 0.126 ns at the slow corner. Every
``stage_valid`` flop sits in the root group and is clocked after each gate
whose enable it drives, by at least 0.269 ns at the slow corner and 0.147 ns
at the fast corner (``u_gate_t12``, the latest gate, against
``stage_valid[11]``).

The report was seen to fail on two bad inputs. With ``CLOCK_BUDGET=0.5`` on
tile-be-11's tree database it printed
``FAIL: slow insertion 1.476 ns is over the budget of 0.500 ns`` (and the
same at the other corners) and exited 1. On a tree built in a scratch copy
of the stage with the padding left out, it printed
``FAIL: slow port register t12_tone[9]$_DFF_PN0_/CLK lies 0.340 ns from the mean``
and exited 1.

Gate enables
------------

Enable and ``scan_en`` checks of the 14 gates on the final database, timed
with the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst
     - Gate
   * - ``GATE`` setup, slow
     - +0.404 ns
     - ``u_root_gate`` (``disp_load``)
   * - ``GATE`` hold, fast
     - +0.352 ns
     - ``u_gate_u0``
   * - ``SCE`` setup, slow
     - +0.632 ns
     - ``u_root_gate``
   * - ``SCE`` hold, fast
     - +0.537 ns
     - ``u_gate_u2``

Routing
-------

tile-be-11 placed at a density of 0.65, as in 1.1, and global routing failed::

    Metal2           43292         28762           66.44%             0 /  2 / 34
    Metal3          127220         50820           39.95%             4 /  0 / 47
    Metal4          104770         26273           25.08%             0 /  4 / 90
    [ERROR GRT-0116] Global routing finished with congestion.

All 91 congested gcells lay within 200 um of the west end of the south edge,
behind the dispatch pins and the input register, where placed density ran
from 70 to 87% in 50 um bins. The tile has 6% less core than 1.1 for about
the same wiring, since the removed multiplexers had only short local nets.
Three probes were routed globally:

.. list-table::
   :header-rows: 1

   * - Run
     - Change from tile-be-11
     - Overflow
   * - tile-be-12
     - routability-driven global placement
     - 171 (no inflation, ``GPL-0050``)
   * - tile-be-13
     - Metal2 adjustment 0.5, on tile-be-11's tree
     - 25
   * - tile-be-14
     - placement density 0.60
     - 0

The Metal2 adjustment stays at 0.65, since Metal2 carries the pin access, and
the density goes to 0.60. tile-be-15 then went from floorplan to views with
``make route final gds views``. Global routing used 36.9% of the resources
(1.05 m) with no overflow. Repair took setup from -0.206 ns to +0.010 ns with
four resizes. Five diodes went in before detailed routing, which converged in
five iterations (4,504, 1,031, 917, 4, 0 violations) in 5 min 46 s, and no
antenna violation was left. The routed signal wire is 748,898 um (Metal2
233,734, Metal3 349,301, Metal4 165,862). The route stage took 10 min 48 s.

.. image:: thp_tile_route.png
   :width: 600

The red squares mark the 14 gates. The root gate sits in the middle of the
multipliers, the input and result gates near the south edge.

Runs
----

Setup is at the slow corner and hold at the fast corner, on the parasitics of
the stage reached. Insertion, skew and the worst register off the mean are at
the slow corner. Cells and utilization exclude fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup
     - Hold
     - Insertion
     - Skew
     - Off the mean
     - Cells
     - Utilization
     - Overflow
     - DRC
   * - tile-be-10
     - placement, 1.0 outline
     - −0.607 ns (ideal clock)
     - +0.089 ns
     - —
     - —
     - —
     - 20,166
     - 54.4%
     - —
     - —
   * - tile-be-11
     - global route, stopped at GRT-0116 (first tree stopped in padding)
     - −0.004 ns (tree)
     - +0.037 ns (tree)
     - 1.476 ns (tree)
     - 0.206 ns
     - 0.147 ns
     - 20,147 placed
     - 57.8% placed
     - 171
     - —
   * - tile-be-12
     - global route probe
     - —
     - —
     - —
     - —
     - —
     - —
     - —
     - 171
     - —
   * - tile-be-13
     - global route probe
     - —
     - —
     - —
     - —
     - —
     - —
     - —
     - 25
     - —
   * - tile-be-14
     - global route probe
     - −0.206 ns (before repair)
     - +0.032 ns
     - —
     - —
     - —
     - —
     - —
     - 0
     - —
   * - tile-be-15
     - final, GDS and views
     - +0.237 ns
     - +0.030 ns
     - 1.498 ns
     - 0.244 ns
     - 0.157 ns
     - 20,608
     - 61.6%
     - 0
     - 0 (router), 0 antenna

The setup misses at placement and before the tree's repair are on the
``scan_en`` and ``rst_n`` fanout trees, strings of up to nine ``sg13g2_buf_1``
built by the timing-driven placer. Repair after the tree closes them by
resizing (tile-be-15: −0.421 ns before, +0.034 ns after).

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (tile-be-9)
     - 1.2 (tile-be-15)
   * - Core
     - 694.56 x 695.52 um
     - 673.44 x 672.84 um
   * - Die area
     - 513,312 um²
     - 482,413 um²
   * - Synthesized cells
     - 20,996
     - 19,389
   * - Placed cell area, utilization
     - 280,880 um², 58.1%
     - 262,357 um², 57.9%
   * - Routed cells, cell area
     - 22,086, 293,447 um²
     - 20,608, 279,341 um²
   * - Clock buffers
     - 275
     - 403
   * - Setup, routed, slow
     - +0.225 ns
     - +0.237 ns
   * - Hold, routed, fast
     - +0.060 ns
     - +0.030 ns
   * - Insertion, latest flop, slow
     - 1.453 ns
     - 1.498 ns
   * - Insertion, mean, slow
     - 1.413 ns
     - 1.411 ns
   * - Skew, slow
     - 0.192 ns
     - 0.244 ns
   * - Worst off the mean, slow, typical, fast
     - 0.152, 0.098, 0.068 ns
     - 0.157, 0.095, 0.061 ns
   * - Routed wire
     - 774,849 um
     - 748,898 um

The placed cell area and the typical and fast figures of 1.1 come from
release 1.1's build of the same tile, the latter from the new report. Hold
is lower because the input register's D pins now come straight from the port
buffers, where 1.1 had the hold multiplexer in front. The worst hold path is
``disp_coef[216]`` into ``g3[0]``, repaired to the margin of 0.03 ns at
global route.

Sign-off (tile-so-7)
--------------------

``signoff run signoff/thp_tile.toml -j 4`` on tile-be-15's final database,
GDS and synthesis netlist ended::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       4 of 4 items passed, 1876 s
    FAIL  record       13 of 19 items passed, 0 s
    SIGNOFF FAIL thp_tile (not signed off): 29 passed; failed: record; not applicable: frozen, macros, rebuilt, levels

Every other check passed, bench (13 of 13), gatesim (20 of 20), coverage,
mutants, equiv, rtl, lvs, drc, antenna, routing, slack (42 of 42),
electrical, clocks and ir included. The configuration did not yet hold the
fault with ``y0``'s gate one edge late, so faults ran four of the five now
listed. The record check fails on the six figures that the release is meant
to move:

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded (1.1)
     - tile-so-7
   * - ``synth_cells``
     - 20,996
     - 19,389
   * - ``cell_area_um2``
     - 293,447
     - 279,341
   * - ``core_area_um2``
     - 483,080
     - 453,117
   * - ``die_area_um2``
     - 513,312
     - 482,413
   * - ``wire_length_um``
     - 774,849
     - 748,898
   * - ``power_mw``
     - 21.43
     - 17.12

Both goals pass: die area 482,413 um² (at most 513,400) and power 17.12 mW
(at most 17.5). The power is the typical corner with zero-delay activity of
the workload window, so glitch power is left out, and the report gives no
fast-corner figure. By group:

.. list-table::
   :header-rows: 1

   * - Power
     - 1.1 (tile-so-6)
     - 1.2 (tile-so-7)
   * - Clock
     - 5.83 mW
     - 3.38 mW
   * - Sequential
     - 7.27 mW
     - 5.78 mW
   * - Combinational
     - 8.33 mW
     - 7.96 mW
   * - Total
     - 21.43 mW
     - 17.12 mW

Sign-off's own timing: setup +0.252 ns (``rst_n`` recovery at ``g1[10]``),
hold +0.028 ns at the fast corner (``disp_coef[216]`` to ``g3[0]``), the
worst gating check +0.419 ns (``disp_load`` to ``u_root_gate`` GATE), clock
latency 1.344 ns, port registers at most 0.150, 0.091 and 0.058 ns off the
mean at the slow, typical and fast corners, and 49 ps of clock-pin slew at the
typical corner. IR drop is 0.099%. The run took 3 h 32 min on a shared host.

Open points
-----------

- Hold at the fast corner is +0.028 ns, on the input register's D pins.
- The tile's mean insertion is 1.411 ns at the slow corner (1.413 ns in
  1.1), the figure that the top pads its leaves to.
- The record's tile rows still hold release 1.1's figures.
