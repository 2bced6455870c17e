Top at the release 1.2 freeze
=============================

Release 1.2 gives the tile group clock gates, a smaller outline (DR21 in the
design review) and a new balanced clock tree. The top's RTL and constraints
are unchanged, but its outline follows from the tile's, and its leaves are
padded to the tile's insertion, so we laid the top out again: outline from
the measured areas as at release 1.0's freeze, padding to the new tile,
route, final stage, GDS and hand-off set, then flat timing across both
levels and a sign-off run.

Every run was ``make ... BLOCK=thp_top`` at eight threads, with the flow
changes below not yet committed. Runs top-be-10 to top-be-12 took the tile's
views from its placement (``PARTITION_DB=2_place.odb``), which has no clock
tree, so their timing at the tile boundary is not judged. Runs top-be-13 and
top-be-14 took the views of the routed tile of run tile-be-15.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Tile views
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Insertion
   * - top-be-10
     - 10610c8
     - placement of tile-be-11
     - placement, release 1.0's cell area
     - +0.407 ns
     - 0
     - −0.086 ns (ideal clocks)
     - —
     - —
     - 14,305
     - 51.9%
     - ideal
   * - top-be-11
     - 10610c8
     - placement of tile-be-11
     - placement at the new outline
     - +0.165 ns
     - 0
     - −0.111 ns (ideal clocks)
     - —
     - —
     - 14,336
     - 52.0%
     - ideal
   * - top-be-12
     - 10610c8
     - placement of tile-be-15
     - route
     - +1.053 ns
     - 0
     - −0.208 ns (not judged)
     - 0
     - 0 router, 0 antenna
     - 20,694
     - 52.9%
     - tile pins 1.625 ns, placement parasitics
   * - top-be-13
     - 10610c8
     - routed tile-be-15
     - route; final stage stopped
     - +1.022 ns
     - 0
     - +0.041 ns
     - 0
     - 0 router, 0 antenna
     - 20,665
     - 52.9%
     - tile pins 1.625 ns, placement parasitics
   * - top-be-14
     - 901401e
     - routed tile-be-15
     - final, GDS and hand-off set
     - +0.449 ns
     - 0
     - +0.070 ns
     - 0
     - 0 router, 0 antenna
     - 20,737
     - 52.9%
     - 3.048 ns flat, skew 0.454 ns

Setup is at the slow corner and hold at the fast corner, on the parasitics
of the stage reached (extracted for top-be-12 to top-be-14). Utilization is
the project's figure: cells plus SRAM and tile outlines over the core. The
tile sources of 901401e were already in the working tree for the runs
started at 10610c8.

Outline
-------

top-be-10 placed the top in the outline that the floorplan derives from the
new tile and release 1.0's placed cell area, with scan, port buffers and
repair, as top-pl-7 did for release 1.0::

    floorplan: die 3888.00 x 2766.96 um, core 3807.36 x 2683.80 um, spine 1094.52 um
    floorplan: placed cells 303638 um2 at freeze, macros 5006045 um2, utilization 52.0%
    cell_area_um2    298584.9
    cells            14305
    utilization_pct  51.9

``placed_cell_area`` in ``flow/thp_top/setup.tcl`` is now 298,585 um². The
floorplan then derives the core as before:

- Width, west to east: two macro margins of 10.08 um, the SRAM block (four
  turned SRAMs of 336.46 um, two channels of 120 um and 20.16 um back to
  back, 1,606.00 um), the clock channel of 40.32 um and the tile block (three
  tiles of 693.60 um and two channels of 30 um), 3,807.28 um, rounded up to
  the 0.48 um track to 3,807.36 um.
- Height: 8 SRAMs (263,946 um² each) and 6 tiles (482,413 um² each) make
  5,006,045 um² of macros. With 298,585 um² of cells at 52% that is
  10,201,212 um² of core, or 2,679.35 um, rounded up to 709 rows of 3.78 um,
  2,680.02 um.
- Die: 40.32 um each side in x and 41.58 um (11 rows) in y.

top-be-11 is the same placement at the result::

    floorplan: die 3888.00 x 2763.18 um, core 3807.36 x 2680.02 um, spine 1090.74 um
    floorplan: placed cells 298585 um2 at freeze, macros 5006045 um2, utilization 52.0%

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Tile die
     - 714.72 x 718.20 um
     - 693.60 x 695.52 um
   * - Top core
     - 3,870.72 x 2,732.94 um
     - 3,807.36 x 2,680.02 um (10,203,801 um²)
   * - Top die
     - 3,951.36 x 2,816.10 um, 11,127,425 um²
     - 3,888.00 x 2,763.18 um, 10,743,244 um²
   * - Aspect, core and die
     - 1.42 and 1.40
     - 1.42 and 1.41
   * - Spine
     - 1,143.66 um
     - 1,090.74 um
   * - Tile channels
     - 29.76 um
     - 29.76 um

The die is 384,756 um² inside the locked goal of 11,128,000 um². The SRAM
block, the tile rows and their orientations, the pin order and the pin edges
are unchanged, since the floorplan finds them all by query.

Keep-outs at global placement
-----------------------------

The floorplan check passed every item on top-be-11's placed database, but on
its global placement it failed the keep-outs::

    FAIL 10574 cells outside the halos of 14 macros {_4062_ in u_coef_store.bank\[0\].slice\[3\].u_sram.u_macro} ...
    41 passed, 1 failed

Global placement is not legal. A scratch count found 998 cells in halos, most
of them tie cells of the SRAMs' unused pins lying over the neighbouring SRAM.
Release 1.1's global placement, from run release-1.1, fails the same item
(41 passed, 1 failed). ``flow/thp_top/global_place.tcl``
now legalizes the cells after global placement, before the chains are ordered
by position. From top-be-12 on, the check passes every item at global
placement, placement, clock tree, route and final:

.. list-table::
   :header-rows: 1

   * - Database of top-be-13 and top-be-14
     - Items
     - Utilization
   * - ``2_1_gpl.odb``
     - 42 of 42
     - 51.3%
   * - ``2_place.odb``
     - 42 of 42
     - 52.0%
   * - ``3_cts.odb``
     - 42 of 42
     - 52.4%
   * - ``4_route.odb``
     - 42 of 42
     - 52.9%
   * - ``final/thp_top.odb``
     - 42 of 42
     - 52.9%

Clock padding
-------------

The top's leaves are padded to the tile's mean insertion at the slow corner.
While the top was built on placement views, ``tile_insertion`` was the tile's
clock tree stage of tile-be-11 (1.417 ns, placement parasitics). For the
final build it is the routed tile of tile-be-15, from
``scripts/clock_tree_report.tcl`` on ``build/thp_tile/final/thp_tile.odb``
with its extracted parasitics::

    insertion_min          1.254 ns
    insertion_mean         1.411 ns
    insertion_max          1.498 ns (t12_tone[10]$_DFF_PN0_/CLK)

Release 1.1 padded to 1.413 ns (tile-be-8). The clock tree stage of top-be-13::

    clock_trunk: 53 repeaters, 5 tap buffers, 11 leaf buffers, spine at 1381.6 um
    clock padding: tile pins at 1.625 ns on average, target 3.036 ns
    clock padding: 160 buffers

The trunk reaches the tile pins in 1.625 ns on average on placement
parasitics (release 1.0: 1.801 ns), against its share of 2.3 ns, because the
die is 63 um narrower and the tile columns lie closer to the centre. Every
leaf root lands within 2.981 and 3.109 ns.

Route and final stage
---------------------

Global routing of top-be-13 converged after 10 extra iterations (27 for
release 1.0's top)::

    Metal2          467070        167117           35.78%             0 /  0 /  0
    Metal3         1552950        474493           30.55%             0 /  0 /  0
    Metal4         1135722        241944           21.30%             0 /  0 /  0
    Total          3155742        883554           28.00%             0 /  0 /  0

Repair at global route ended at +0.467 ns and +0.053 ns after two rounds.
Detailed routing ended with 0 violations, and three antenna rounds (30, then
4, then 0 nets) left none. Extracted, the route stage read +1.022 ns and
+0.041 ns.

The final stage then stopped on its own fanout parser::

    _5454_/Y                                  8     10     -2 (VIOLATED)
    fanout19915/X                             8     10     -2 (VIOLATED)
    fanout22135/X                             8      9        (VIOLATED)
    Error: stage.tcl, 63 final: 2 of 3 fanout violation lines read

The report leaves the slack column empty for a fanout of one over the limit.
``flow/thp_top/final.tcl`` now reads the slack as optional; a line of another
shape is still counted as unread. top-be-14 ran the final stage again on
top-be-13's route. All three nets drive 8 loads without their antenna
diodes, so the ECO started on hold (0.041 ns against its 0.07 ns margin) and
five slew and capacitance misses, among them an SRAM data input::

    u_coef_store.bank[1].slice[0].u_sram.u_macro/A_DIN[30]    0.595    0.787   -0.192 (VIOLATED)
    final: ECO round 1 extracted, setup 0.448 ns, hold 0.068 ns, 1 slew, capacitance and fanout violations
    final: ECO round 2 extracted, setup 0.449 ns, hold 0.070 ns, 0 slew, capacitance and fanout violations
    final: 0 antenna violations

Round 1 added 51 hold buffers and 15 repair buffers and round 2 two hold
buffers and a resize, all routed with 0 router and 0 antenna violations. The
ECO cost 0.57 ns of setup on the APB read mux, from ``apb_paddr[11]`` into
``apb_prdata[23]``. Its ``repair_design`` split the fanout of
``fanout19915``, which is over the timer's limit only with its diodes, with a
new ``sg13g2_buf_1`` (``fanout24293``, 8 loads, 1.03 ns slew), sized without
a wire because the extraction does not cover new nets. The path still meets
with +0.449 ns, so it was left.

The final top has 20,737 cells in 391,907 um² (52.9%), 6.32 m of wire, and
passes the floorplan check (42 of 42) and the TopMetal2 spacing check on its
GDS::

    check_tm2_spacing: 94 TopMetal2 polygons, 94 wider than 5 um, 0 violations

.. image:: thp_top_route.png
   :width: 700

Flat timing
-----------

Run flat-1.2-2 is ``make flat-timing`` on the final netlists and SPEFs of
top-be-14 and tile-be-15. Every session passed::

    FLAT setup func slow: PASS worst 0.466 ns, total negative 0.000 ns
    FLAT hold func fast: PASS worst 0.067 ns, total negative 0.000 ns
    FLAT hold shift fast: PASS worst 0.067 ns, total negative 0.000 ns
    FLAT dispatch_setup func slow: PASS worst 5.063 ns over 2388 endpoints, 0 failing
    FLAT dispatch_hold func fast: PASS worst 0.331 ns over 2388 endpoints, 0 failing
    FLAT insertion_clk func slow: PASS worst 3.048 ns at command_data[88]$_DFF_P_/CLK, cap 4.60 ns, skew over 10842 flops 0.454 ns
    FLAT insertion_pclk func slow: PASS worst 1.754 ns at u_apb_slave.coef_rdata[180]$_DFFE_PP_/CLK, cap 4.60 ns, skew over 586 flops 0.100 ns
    FLAT reset_recovery func slow: PASS worst 6.280 ns over 3 reset pins
    FLAT reset_removal func fast: PASS worst 0.859 ns over 3 reset pins
    FLAT TIMING PASS

The tile flops lie at 2.594 to 2.864 ns and the top's at 2.690 to 3.048 ns.
The worst hold paths at the fast corner, in both modes, are the tone inputs
into the input stage (``in_point[71]``), and the worst hop path is
``disp_coef[12]`` into tile 5.

Kit's Liberty
-------------

The flow and sign-off time the standard cells with the platform's Liberty
(revision 0.1.3). ``scripts/flat/flat_sta.sh`` now takes
``--cell-liberty DIR`` to time with another folder, and its report names the
folder. Given a folder without the files it fails::

    flat: cannot read /tmp/no_such_liberty/sg13g2_stdcell_fast_1p32V_m40C.lib
    FLAT TIMING FAIL

With the kit's own revision 0.1.4 (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``),
at the fast corner in both modes:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Hold, 0.1.3
     - Hold, 0.1.4
     - Dispatch hop hold, 0.1.4
   * - flat-1.2-1
     - release 1.1 (ECO top, release-1.1)
     - +0.081 ns
     - +0.052 ns
     - +0.355 ns
   * - flat-1.2-3
     - release 1.2 (top-be-14, tile-be-15)
     - +0.067 ns
     - +0.021 ns
     - +0.292 ns

Hold stays positive with the kit's revision. On release 1.2 the worst path
is the same with both revisions, ``in_point[71]`` into the input stage. The
revision takes 29 ps and 46 ps of hold, inside the top's hold margin of
0.07 ns.

Sign-off
--------

Run top-so-5 is ``signoff run signoff/thp_top.toml -j 8`` on top-be-14,
started once tile-so-7 had written its report, at commit b70dea6 (models of
release 1.2 in ``models/release_1.2/``). It took 2 h 34 min and ended::

    FAIL  levels       0 of 1 items passed, 0 s
            fail thp_tile: build/signoff/thp_tile/report.json says FAIL
    FAIL  record       14 of 20 items passed, 0 s
            fail core_area_um2: 1.0204e+07, recorded as 1.0578e+07 (within 2.12e+05)
            fail die_area_um2: 1.0743e+07, recorded as 1.1127e+07 (within 2.23e+05)
            fail excepted_endpoints: 2640, recorded as 2576 (within 0.02)
            fail power_mw: 171.35, recorded as 198.29 (within 3.97)
            fail synth_cells: 6937, recorded as 7237 (within 145)
            fail wire_length_um: 6.3171e+06, recorded as 6.4693e+06 (within 1.29e+05)
    SIGNOFF FAIL thp_top (not signed off): 31 passed; failed: levels, record; not applicable: frozen

Every other check passed, ``rebuilt`` (3 of 3), LVS (11 of 11), DRC (main
rules), antenna, routing, electrical (19 of 19), slack (39 of 39), clocks
(16 of 16), power, IR drop, equivalence, bench, gatesim, coverage, mutants,
faults (6 of 6) and goals (4 of 4) among them.

- ``levels`` fails only because the tile's own run, tile-so-7, ended FAIL on
  its ``record`` check.
- ``record`` compares with the ``thp_top`` rows, which are release 1.0's. The
  six figures are the ones that release 1.2 moves: the smaller outline, the
  wire, the power, release 1.1's function in the RTL (fewer cells after
  synthesis, and the line enable crossing's endpoints, 2,636 for
  ``thp_top-eco1``).

Figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner (func and shift)
     - +0.466 ns and +20.466 ns
   * - Hold, fast corner (func and shift)
     - +0.067 ns and +0.067 ns
   * - Clock latency and skew of the top's registers
     - 2.800 ns, 0.341 ns; port skew 0.239 ns
   * - Clock-pin slew at the typical corner
     - 41 ps
   * - Power at full load (typical, each tile at 17.12 mW)
     - 171.35 mW, goal at most 176 mW
   * - Static IR drop, top
     - 0.108%
   * - Die
     - 10,743,244 um², goal at most 11,128,000 um²
   * - Mutants caught, coverage
     - 96.7% and 95.0% in control, lines 100% and branches 99.3%

Release 1.1 and release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-1.1)
     - Release 1.2 (top-be-14, flat-1.2-2)
   * - Top die
     - 11,127,425 um²
     - 10,743,244 um²
   * - Top cells, final
     - 21,625
     - 20,737
   * - Top utilization, final
     - 52.8%
     - 52.9%
   * - Setup and hold, final stage
     - +0.524 ns and +0.081 ns (release 1.0's top, top-be-9)
     - +0.449 ns and +0.070 ns
   * - Flat setup and hold
     - +0.492 ns, +0.081 ns
     - +0.466 ns, +0.067 ns
   * - Dispatch hop, setup and hold
     - +4.794 ns, +0.397 ns
     - +5.063 ns, +0.331 ns
   * - ``clk`` insertion and skew
     - 3.184 ns, 0.480 ns
     - 3.048 ns, 0.454 ns
   * - ``pclk`` insertion
     - 1.728 ns
     - 1.754 ns
   * - Tile insertion padded to
     - 1.413 ns
     - 1.411 ns
   * - Hold with the kit's Liberty
     - +0.052 ns
     - +0.021 ns
   * - Sign-off setup and hold
     - +0.514 ns, +0.081 ns
     - +0.466 ns, +0.067 ns (top-so-5)
   * - Sign-off power at full load
     - 198.87 mW
     - 171.35 mW (top-so-5)
   * - Global route
     - 0 overflow after 27 extra iterations
     - 0 overflow after 10

Failed or unchecked
-------------------

- The route stage of top-be-12 rebuilt the tile's views from its placement
  after the routed tile's views had been written in the same folder, since
  ``PARTITION_DB`` writes to ``build/thp_tile/views``. top-be-13, without it,
  wrote them again from the tile's final database. Of the first set only the
  slow SPEF was kept for comparison, and the new one differs from it only in
  its date line.
- Timing at the tile boundary in top-be-10 to top-be-12 rests on views
  without the tile's clock tree (clock-to-output about 1.1 ns short), so
  top-be-12's extracted hold of −0.208 ns was not examined.
- The trunk share to the tile pins was measured only on placement
  parasitics. Flat insertion covers it.
