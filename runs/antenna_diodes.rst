Antenna diodes at the macro edges
=================================

Release 1.2's top passed sign-off's antenna check at both levels, but a
measurement of the top's GDS built from commit 0a50ad4 found the kit's
cumulative metal ratio (200) broken on three nets into tile inputs, once the
metal and gates inside the tiles were counted and a driver or diode was
counted only from the metal layer that joins it to the gate. The nets were
``tile[4].u_tile/disp_point[105]`` (575 on Metal3), ``tile[1].u_tile/scan_en``
(270 on Metal2) and ``tile[2].u_tile/disp_point[43]`` (264 on Metal2). This
record gives the cause, the own check that now measures it, the layout change
and the runs that decided it.

Cause
-----

Sign-off's antenna check is check_antennas, which reads a macro only through
its LEF. The tile's abstract states no antenna areas, and the SRAM's LEF
states its gate area and only part of its own wire. The top already placed a
diode on the row beside each tile input pin, but nothing makes the router
join that diode to the net below the layer on which the top's wire reaches
the pin. Where it joins higher, the gate behind the pin (the tile's port
buffer) carries the tile's wire and the top's wire on the pin's own layer with
no diode while that layer is etched. Inside the tile nothing protected the port buffers, because the tile's
own check sees no metal beyond the pin.

The kit's ``antenna.drc`` does not show this either. It takes a gate as
protected once any diffusion of more than 0.16 um² is on its net, on whatever
layer that diffusion joins.

Own check
---------

``scripts/check_antenna_strict.py`` runs the kit's deck with three edits made
at run time, as the sign-off command's closing notes for ihp-sg13g2 give them:
the diode flag is always 0, and each layer's ratio is 0 only where a
diffusion of more than 0.16 um² is already joined to the gate through the
layers up to that one. Each edit must match the kit's deck exactly once, and
the deck must reach its last rule, or the check fails. It fails on every
marker except a cumulative metal ratio of up to 220. ``make signoff`` runs it
on both levels' final GDS among the own checks.

The probe ``tests/antenna/long_wire_probe.py`` draws a kit inverter with a
400 um Metal2 wire on its input, with no diode, with a kit diode joined on
Metal1, or with one joined only through Metal3.

.. list-table::
   :header-rows: 1

   * - Probe
     - Strict check
     - Kit's deck as shipped
   * - No diode
     - FAIL, Ant.b_Metal2 ratio 480.2 against 200
     - 12 markers
   * - Diode joined on Metal1
     - pass, 0 markers
     - 0 markers
   * - Diode joined only through Metal3
     - FAIL, Ant.b_Metal2 ratio 480.2 against 200
     - 0 markers

Change
------

Tile (``flow/thp_tile``):

- Each gate that an input drives gets a diode (``input_diode_N``) abutting its
  west side, next to its input pin. The port buffers and their diodes are made
  before global placement, so that the band behind the dispatch pins is
  spread for them. The place stage legalizes each input gate with a diode's
  width kept free on that side and then moves the diode there.
- The scan ports get their buffers once the chains are stitched
  (``insert_buffer``), and the scan inputs their diodes. The clock input's
  only gate is the root buffer of the tree stage, so the route stage adds
  that one.

Top (``flow/thp_top/route.tcl``): every SRAM input gets a diode
(``sram_diode_N``) in the channel on the row of its pin, the diodes of one row
side by side outward from the pin edge, ahead of the global route. The
diodes beside the tile input pins and beside the gates that tile outputs
drive stay as they were.

Tile placement runs
-------------------

The first two ways of placing the tile's diodes overflowed the global route in
the band behind the dispatch pins (x below 250 um, y below 100 um). Each run
below is the tile's route stage from its own placement, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Diodes placed
     - Global route
   * - tile-be-16
     - at the route stage, beside each input gate, then legalized
     - 482 overflows after 100 extra iterations (GRT-0116); the diodes landed
       a median of 40 um and up to 125 um from their gates, HPWL +4%
   * - tile-be-17
     - at the place stage, each input gate legalized with a diode's width kept
       free (383 of 404 diodes abut their gates)
     - 146 overflows after 100 extra iterations
   * - tile-be-18
     - as tile-be-17, with a region adjustment of the global route over the
       band
     - stopped: ``set_global_routing_region_adjustment`` only lowers
       capacity, and the derated Metal2 resources fell from 43,292 to 41,092
   * - tile-be-19
     - as tile-be-17, with the global layer adjustments lowered to 0.60,
       0.10 and 0.10
     - stopped after 93 extra iterations, unconverged
   * - tile-be-20
     - port buffers and diodes made before global placement, diodes then
       moved to abut their gates
     - 0 overflows after 2 extra iterations; setup -0.236 ns, after repair
       +0.016 ns, hold +0.039 ns. The scan ports had no buffers, since the
       chains are stitched after global placement
   * - tile-be-21
     - as tile-be-20, with buffers on the scan ports and diodes on the scan
       inputs after stitching
     - 0 overflows after 2 extra iterations; setup -0.279 ns, after repair
       +0.021 ns, hold +0.038 ns. Sign-off stopped at once (tile-so-8):
       ``insert_buffer`` appends the same number to the buffer's and the
       net's name, so the netlist declared ``scan_input02915`` twice and
       Yosys refused it in rtl, structure, crossings and equiv
   * - tile-be-22
     - as tile-be-21, buffers and nets named apart
     - the release build: the same figures as tile-be-21

Top global route
----------------

Run top-gr-1 ran the top's new route stage up to its first global route on
rebuild-1.2's clock-tree database. No cell moved more than 20.6 um when the
2,288 SRAM diodes were legalized, and the global route ended with 0 overflows
after 12 extra iterations (release 1.2's route log holds 24 extra iterations
over its three global routes). The release build then routed the top with 0
overflows and 0 antenna violations at the end of its final stage. On its
final layout 2,197 of the SRAM diodes lie within 20 um of their nearest pin
(Manhattan distance between the two shapes) and the other 90 within 50 um,
but one, which the final stage left on the net ahead of the buffer that it put
beside ``A_DIN[31]`` of ``bank[1].slice[0]`` for that pin's slew; the buffer's
own driver now joins that pin.

Before and after
----------------

Run rebuild-1.2 built release 1.2 again from its release commit ab9da13 in a
clone of its own. At the first round of repair at global route its top read
the same setup and hold as the release run (+0.435 ns and +0.033 ns). The
strict check on each final GDS:

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets over 200
     - Worst net
   * - Release 1.2 top (rebuild-1.2)
     - 3 failing: in ``tile[1]`` 269.6 and in ``tile[2]`` 263.6 on Metal2, in
       ``tile[4]`` 821.0 on Metal3
     - 821.0 on Metal3
   * - Release 1.3 tile (release-1.3)
     - none, 0 markers
     - \
   * - Release 1.3 top (release-1.3)
     - none failing; one net stands at 200.1 on Metal3 (``stage_point[58]``
       into the repair buffer ``wire20848``, 6 gates), within the 220 that
       may stand
     - 200.1 on Metal3

The failing gates of rebuild-1.2 lie in the same three tiles as the nets named
at the start. That measurement gave 575 for the ``tile[4]`` net where this run
reads 821.0. The top's route is not exactly repeatable between runs (see the
README), so the two layouts need not be the same. The check took 3 minutes on
the tile and 20 minutes on the top, on two threads
(``runs/excerpts/antenna-strict.txt``).

The diodes take 2,194 um² in each tile (403 diodes) and 12,454 um² in the top
(2,288 at the SRAMs). Tile power at sign-off went from 17.12 to 16.96 mW and
the standard cells of both levels from 153.43 to 153.13 mW.
