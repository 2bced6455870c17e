Top routing and GDS
===================

Runs top-be-1 and top-be-2 took the top from its clock tree database (run
top-be-1, see the clock tree record) through the route and final stages and
streamed it to GDS with ``make route final gds BLOCK=thp_top`` at eight
threads, with the tile views, layout and netlist of run tile-be-8. Runs
top-be-3 and top-be-4 rebuilt the top from synthesis with
``make final gds handoff BLOCK=thp_top`` on the tile of run tile-be-9, which
``make final gds views BLOCK=thp_tile`` rebuilt at four threads from commit
72d3cfa with the same figures as tile-be-8 (+0.225 ns, +0.060 ns, 22,086
cells). Run top-be-8 is the layout of sign-off run top-so-3.

.. image:: thp_top_route.png
   :width: 700

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Global route
     - Setup, slow
     - Hold, fast
   * - top-be-1
     - a7fb2d7
     - global route, stopped after 75 minutes
     - not converged
     - −2.264 ns (first pass)
     - —
   * - top-be-2
     - c061b77
     - final and GDS
     - 0 overflow after 28 extra iterations
     - −0.236 ns extracted
     - +0.046 ns
   * - top-be-3
     - 7320970
     - final and GDS, with the ECO
     - 0 overflow after 27 extra iterations
     - −0.214 ns routed, −0.174 ns after the ECO
     - +0.014 ns after the ECO
   * - top-be-4
     - 816006a
     - final, GDS and hand-off views
     - 0 overflow after 27 extra iterations
     - +0.656 ns extracted
     - +0.040 ns
   * - top-be-8
     - c9eb9ee (final stage of 4539aef)
     - final, GDS and hand-off views
     - 0 overflow after 27 extra iterations
     - +0.540 ns extracted
     - +0.029 ns
   * - top-be-5
     - 816006a with the ECO trigger and repair_design of a06fcc6
     - final and GDS, with the ECO
     - as top-be-4
     - +0.975 ns (sign-off)
     - +0.031 ns (sign-off)

top-be-1. The first global route pass left 169,774 overflows, nearly all on
Metal3 along the spine-facing edges of the tiles, where the dispatch and
result nets run to the tile pins. The extra iterations then stalled. After 53
of them the router gave up the trunk rule on one net and started again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_tile1_pin_net

and after 45 more it did the same for tile 0's net. The stalled nets are the
short ones from each trunk line's last repeater to a tile or SRAM clock pin.
A double-width, double-spacing wire cannot enter the pin's access area among
the tile's dense edge pins (about one pin every 0.8 um). We stopped the run.
The route stage now gives those 14 nets the default rule before global
routing. The trunk itself keeps the rule.

top-be-2. Global routing converged to 0 overflow after 28 extra iterations
(27.7% of the resources used, 7.04 m of wire). Before the global route,
1,360 SRAM tie cells were put back beside their pins, 3,438
``sg13g2_antennanp`` were placed beside the tile inputs and beside the gates
that the tile outputs drive, and the 14 clock pin nets dropped the rule.

.. list-table::
   :header-rows: 1

   * - Point
     - Parasitics
     - Setup, slow
     - TNS
     - Hold, fast
   * - Global route
     - global route
     - −2.264 ns
     - −22.745 ns
     - −0.028 ns
   * - Repair round 1
     - global route
     - −0.195 ns
     - −0.332 ns
     - +0.039 ns
   * - Repair round 2
     - global route
     - +0.042 ns
     - 0
     - +0.038 ns
   * - Routed
     - extracted
     - −0.236 ns
     - −0.815 ns
     - +0.046 ns

Antenna repair on the global route added 265 diodes and 64 jumpers. Detailed
routing ended with 0 violations, and check_antennas then found 23 nets over
the ratio. Two rounds of diodes on the routed nets (40, then 3) and router
passes brought that to 0. The routed design has 20,445 cells in 376,154 um²
(52.6% with the SRAM and tile outlines). The route stage took 48 minutes.

Setup misses
------------

Extracted, slow corner, function mode. Six endpoints miss:

.. code-block:: text

    out_point[6]$_DFF_PN0_/D     12.034   12.269   -0.236 (VIOLATED)   clk
    out_tone[7]$_DFF_PN0_/D      11.664   11.681   -0.017 (VIOLATED)   clk
    apb_prdata[12]$_DFFE_PN0P_/D 20.542   20.728   -0.186 (VIOLATED)   pclk
    apb_prdata[23]$_DFFE_PN0P_/D 20.539   20.714   -0.175 (VIOLATED)   pclk
    apb_prdata[22]$_DFFE_PN0P_/D 20.542   20.665   -0.123 (VIOLATED)   pclk
    apb_prdata[13]$_DFFE_PN0P_/D 20.583   20.663   -0.080 (VIOLATED)   pclk

They are the collector's select into the output register and the APB read
mux, both of which met with 0.04 ns on the global route's estimate. The
routed wires of the long result and read-data nets came out slower than
estimated. They are left for a timing ECO on the routed database.

Checks on the layout
--------------------

- Floorplan and scan targets (``scripts/check_floorplan.tcl``) on the placed
  database: 42 of 42 items pass, utilization 52.0%.
- TopMetal2 spacing (``scripts/check_tm2_spacing.py``) on the GDS: 95
  TopMetal2 polygons, all wider than 5 um, 0 violations of TM2.bR.
- check_power_grid on VDD and VSS in the final stage: all shapes connected.
- The GDS was streamed with the kit's SRAM layout, whose eight empty cells of
  its bit-cell kit are allowed by name, and the routed tile GDS of
  tile-be-8.

Setup margin and ECO (top-be-3)
-------------------------------

The route stage now repairs setup at global route to a margin of 0.35 ns,
above the 0.28 ns that top-be-2 lost to extraction, and the final stage
repairs what the extracted route still misses by an ECO: fill is removed,
``repair_timing`` works on the route stage's extracted parasitics, only new
and resized cells are legalized, the changed nets are routed again globally
and in detail, and fill is put back. The ECO was first run on the routed tile
with 0.25 ns more setup uncertainty than its constraints (scratch run, not a
flow run): −0.025 ns became +0.079 ns after one resize and 4 rerouted nets, with
0 router and 0 antenna violations.

.. list-table::
   :header-rows: 1

   * - Point, top-be-3
     - Parasitics
     - Setup, slow
     - TNS
     - Hold, fast
   * - Global route
     - global route
     - −2.264 ns
     - −22.745 ns
     - −0.028 ns
   * - Repair round 1
     - global route
     - +0.036 ns
     - 0
     - +0.039 ns
   * - Repair round 2
     - global route
     - +0.386 ns
     - 0
     - +0.039 ns
   * - Routed
     - extracted
     - −0.214 ns
     - −0.264 ns
     - +0.040 ns
   * - After the ECO
     - extracted
     - −0.174 ns
     - −0.189 ns
     - +0.014 ns

The margin did not hold: the worst path, from ``apb_paddr[3]`` through the
APB read mux into ``apb_prdata[22]``, lost 0.6 ns to extraction. Along it a
``sg13g2_nand4_1`` drives 0.120 pF with a 2.17 ns slew. The ECO swapped pins
on 4 cells, which on its estimate of the rerouted nets met by +0.037 ns, and
gained 0.040 ns once extracted.

Calibrated estimates (top-be-4)
-------------------------------

The cause is the estimate of horizontal wiring. On the routed top-be-3 the
extracted wire capacitance of every signal net longer than 150 um was set
against its placement estimate (``estimate_parasitics -placement``) in a
scratch session:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Extracted over estimate, median
   * - Horizontal two-pin, over 200 um
     - 1,619
     - 1.29
   * - Vertical two-pin, over 200 um
     - 1,292
     - 1.04
   * - All, 300 to 600 um
     - 2,597
     - 1.12
   * - All, over 1,200 um
     - 1,186
     - 1.25

Summed over the whole design the extracted capacitance (1,139 pF on 6.43 m of
wire) matches the per-layer values within 1%, so the per-layer values are
right on average. The excess is on Metal3, the only horizontal signal layer,
which carries 3.47 m of the wire and crowds in the spine and the channels.
The net from the ``sg13g2_nand4_1`` above is 421 um long and straight, with
0.082 pF estimated and 0.114 pF extracted.

``flow/thp_top/estimates.tcl`` raises, for the top's repairs only, the
horizontal signal wire of the placement estimate by 1.29 and Metal3 of the
global route's estimate by 1.22 (which with Metal3's own value gives the same
figure against the placement estimate). Extraction is unchanged. The route
stage and the ECO read it, and the stamps of the stages hold the scripts that
their own scripts source.

.. list-table::
   :header-rows: 1

   * - Point, top-be-4
     - Parasitics
     - Setup, slow
     - TNS
     - Hold, fast
   * - Global route
     - global route, calibrated
     - −2.413 ns
     - −33.696 ns
     - −0.005 ns
   * - Repair round 1
     - global route, calibrated
     - +0.027 ns
     - 0
     - +0.041 ns
   * - Repair round 2
     - global route, calibrated
     - +0.364 ns
     - 0
     - +0.041 ns
   * - Routed
     - extracted
     - +0.656 ns
     - 0
     - +0.040 ns

Extracted setup is now 0.29 ns better than the calibrated estimate, so the
calibration errs to the safe side, and the ECO found nothing to repair.
Global routing converged to 0 overflow after 27 extra iterations. The
electrical repair ahead of global routing added 648 buffers; at global route
``repair_design`` added 360, and two rounds of ``repair_timing`` 11 buffers
and 9 hold buffers and resized 54 cells. Antenna repair added 251
diodes and 67 jumpers on the global route, and two rounds after detailed
routing 34 and 3 diodes, leaving 0 violations. Detailed routing ended with 0
violations on 6.47 m of wire. The routed top has 20,938 cells in
388,089 um² (52.7% with the SRAM and tile outlines). The route stage took 20
minutes and the whole top 61 minutes from synthesis, on this machine at
eight threads.

Electrical ECO (top-be-5)
-------------------------

Sign-off run top-so-2 on top-be-4 failed only its electrical check: four pins
up to 0.031 ns over the slow corner's slew limit of 2.507 ns (``wire20798/A``,
``_8446_/Y``, ``_7864_/B``, ``_7862_/Y``) and two buffers that
``repair_timing`` had made to split loads, ``split25078`` with 20 loads and
``split25081`` with 11, against a fanout limit of 8. The final stage's ECO
was then also started by slew, capacitance and fanout violations, and began
with ``repair_design`` to a 20% margin. On top-be-4's routed database it
resized 12 cells and added 91 buffers, and 205 nets were routed again with 0
router violations. ``signoff run --only antenna,electrical,slack,routing`` on
the result found:

- slack: pass, setup +0.975 ns, hold +0.031 ns;
- antenna: one ECO buffer input, ``wire25136/A``, at a Metal2 ratio of
  206.75 against 200, which three rounds of diodes had not cleared;
- electrical: one ECO buffer, ``wire25129``, driving 321.3 fF against 300;
- routing: 23 clock trunk nets open at their repeaters' or taps' pins, and 42
  minimum-area faults on trunk nets (Metal2, Metal3, Metal4).

The trunk's cells were unchanged (the 249 ``clock_*`` cells have the same
masters and places before and after) and their nets were not among those the
ECO destroyed, so the damage came from the detailed router's incremental pass
in a session that read the routed database, not from the edits. The cause was
not found. The ECO is therefore not used for the layout signed off: the route
stage now ends each repair round with the same electrical repair
(top-be-6), so that the final stage has nothing to repair, and sign-off's
routing check judges any layout on which the ECO does run. The final stage
also sizes up the cell behind any pin still over an antenna limit after the
diode rounds; that step has not yet run on a layout.

Electrical repair at global route (top-be-6 to top-be-8)
--------------------------------------------------------

top-be-6 ended each repair round at global route with ``repair_design`` to
the 20% margin. After two rounds setup was +0.438 ns and hold +0.041 ns, so
the loop stopped, with three pins still over the slew limit on the global
route's estimate (``fanout23412/A`` 2.733 ns, ``fanout23478/A`` 2.642 ns,
``fanout23471/A`` 2.550 ns). It was stopped before detailed routing. In
top-be-7 a round had to leave no slew, capacitance or fanout violation to be
the last, and four rounds left the same three pins, because ``repair_design``
repaired 0 nets. The three buffers load one net, driven by a
``sg13g2_buf_2`` at the core's west edge over 1,000 um away: the
``scan_en`` tree, which the case analysis holds at 0 in function mode, and
``repair_design`` passes over constant nets. It was stopped in detailed
routing. top-be-8 lifts the case for the electrical repair, as for hold.

.. list-table::
   :header-rows: 1

   * - Point, top-be-8
     - Parasitics
     - Setup, slow
     - TNS
     - Hold, fast
   * - Global route
     - global route, calibrated
     - −2.413 ns
     - −33.696 ns
     - −0.005 ns
   * - Repair round 1
     - global route, calibrated
     - −0.063 ns
     - −0.063 ns
     - +0.042 ns
   * - Repair round 2
     - global route, calibrated
     - +0.394 ns
     - 0
     - +0.042 ns
   * - Routed
     - extracted
     - +0.540 ns
     - 0
     - +0.029 ns

After round 1, four pins were over the slew limit and one over the
capacitance limit on the global route's estimate; after round 2 none were.
The electrical repair of round 1 added 214 buffers and that of round 2 11.
Antenna repair then added 232 diodes and 64 jumpers on the global route, and
two rounds after detailed routing 36 and 2 diodes, leaving 0 violations.

The first final stage of top-be-8 found two nets over the fanout limit of 8
(14 and 10 loads) on the extracted route and started the ECO; it was stopped.
Both nets are over the limit only with their antenna diodes (4 and 6 loads
without), which the timer counts as loads and sign-off does not. The final
stage now counts fanout as sign-off does, found 0 slew, capacitance and
fanout violations, and ran no ECO. The routed top has 21,146 cells in
393,191 um² (52.8% with the SRAM and tile outlines) and 6.47 m of wire.

The stage reads the fanout violators from ``report_check_types`` and stops
when it cannot read one of the lines; that was tried once with a malformed
violation line in a scratch session, which stopped with "0 of 1 fanout
violation lines read". The antenna report parser was tried on a report with a
violation before any pin, which stopped likewise.

Scan behind the tiles and the ECO on the routed top (top-be-9)
--------------------------------------------------------------

top-be-9 rebuilt the top from its floorplan at commit fa875c3, with the final
stage as it stands at the next commit, on the tile of tile-be-9. The stitcher
now threads each core chain's top flops behind its last tile chain, between
that tile's ``scan_out`` pin and ``scan_out[c]``, so that every tile and SRAM
input keeps the net that the RTL gives it. It stops if one would change: run
on the old head-side choice in a scratch session it stopped with "5 macro
inputs rewired". On top-be-9 it reported "4706 macro inputs keep their nets",
and ``signoff run --only equiv,rtl`` passed both (6 of 6 items each). The scan
shift simulation passed 9 of 9 top chains (11,406 flops) on the netlist before
the ECO.

The route stage ended at +0.525 ns setup and +0.039 ns hold once extracted,
with 21 slew, capacitance and fanout violations, so the final stage's ECO had
real work: hold to the clock tree stage's 0.07 ns margin and the electrical
misses.

Cause of the open trunk nets. A detailed route of top-be-8's routed database
in a new session, with no edit at all, found 263 spacing faults in its first
pass, all between clock nets under a non-default rule and the rails or their
neighbours at tapered pin vias::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_pclk_regs
        bbox = (289.6000, 1407.2750) - (290.3600, 1407.4000) on Layer Metal1

The router of the first session knew those vias as tapered and drew them
legally. Read back from the database they are checked against the rule's
double spacing, so the router rips up the clock nets around them and routes
them again in pieces. The earlier ECO (hold only, on top-be-8) rewired 71 of
the 125 ruled nets, and ``signoff run --only routing`` then found 21 trunk
nets open and 42 minimum-area faults on trunk nets, as in top-be-5. With the
rule taken off, 9 faults were left, on wide wires' jogs, and an ECO on
top-be-9 still left 2 trunk nets open.

Fix. The ECO destroys the wires of the 125 ruled nets and routes them again
under their rule from their stored guides, beside the nets that it changed.
Its repair also saw no wire on the nets that it adds, because the extraction
covers only the nets that existed, and two of its buffers came out driving
386 and 367 fF against 300. Each round is therefore written, extracted in a
session of its own (extraction in the routing session would drop the router's
patches) and judged again, at most three rounds. Two SRAM data inputs stayed
over the SRAM's slew limit (0.877 and 0.726 ns against 0.595 ns at the slow
corner), each at the end of a 400 um wire from a buffer that ``repair_design``
left alone, so each macro input over its slew limit now gets a buffer of its
own beside it.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow
     - Hold, fast
     - Slew, capacitance, fanout
     - Added cells
   * - Routed, extracted
     - +0.525 ns
     - +0.039 ns
     - 21
     - —
   * - ECO round 1, extracted
     - +0.524 ns
     - +0.057 ns
     - 3
     - 103 (3 beside SRAM inputs, about 25 from repair_design, 77 hold)
   * - ECO round 2, extracted
     - +0.524 ns
     - +0.081 ns
     - 0
     - 4

Both rounds routed with 0 router and 0 antenna violations. The final top has
21,177 cells in 393,211 um² (52.8% with the SRAM and tile outlines).
``signoff run --only routing,antenna,electrical,slack`` on it passed all four
(setup +0.524 ns, hold +0.081 ns, 19 of 19 electrical items, no open net).
The same run on top-be-8 after the earlier ECO had failed routing with 21
trunk nets open. The excerpts are ``runs/excerpts/top-eco-9.txt`` and
``runs/excerpts/top-eco-before.txt``.

The antenna gate-sizing step, which had never run on a layout, was taken out
of the final stage. An antenna violation left after the route stage's diode
rounds is reported and judged by sign-off.
