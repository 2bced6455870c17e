Sign-off runs on the frozen outlines
====================================

Each run is ``signoff run signoff/NAME.toml --record`` in full, on the final
database, GDS and netlists of the run named. A run takes over an hour at a
level, most of it in the Verilator builds of the gate-level benches.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, layout
     - Commit
     - Verdict
     - Failed
   * - tile-so-3
     - ``thp_tile``, tile-be-8
     - 068d07b
     - SIGNOFF FAIL, 26 passed
     - gatesim (20 of 20 runs), record
   * - tile-so-4
     - ``thp_tile``, tile-be-8
     - 7563371
     - stopped after gatesim
     - bench, coverage, mutants, gatesim (1 run each)
   * - tile-so-5
     - ``thp_tile``, tile-be-8
     - a0e0249
     - no verdict by the end of the session
     - none of lock, design, size, structure, equiv, lvs, antenna, placement, routing, crossings, grid, parasitics, electrical, corners, slack (all pass)
   * - top-so-1
     - ``thp_top``, top-be-2
     - a0e0249
     - no verdict by the end of the session
     - crossings, equiv, lvs (all three mended or listed since), rtl (same tool limit as equiv)
   * - tile-so-6
     - ``thp_tile``, tile-be-9
     - 72d3cfa
     - SIGNOFF PASS, 27 passed
     - none
   * - top-so-2
     - ``thp_top``, top-be-4
     - 6e83f45
     - stopped after 2 h 5 min, in drc
     - electrical, slack (a pending row that no longer failed)
   * - top-so-3
     - ``thp_top``, top-be-8
     - 4539aef
     - SIGNOFF OPEN, 28 passed
     - equiv and rtl, open on the pending rows whose reasons start 'tool:'
   * - eco-so-1
     - ``thp_top-eco1``, eco-2
     - 43843aa
     - no verdict by the end of the session
     - none of the 32 checks that reported; faults and record unfinished
   * - eco-record
     - ``thp_top-eco1``, eco-2
     - c05de23
     - SIGNOFF PARTIAL (``--only``), 10 passed
     - none
   * - tile-so-7
     - ``thp_tile``, tile-be-15
     - 10610c8 with the 1.2 tile sources that 901401e committed
     - SIGNOFF FAIL, 29 passed
     - record (six figures that release 1.2 moves)
   * - tile-record-1.2
     - ``thp_tile``, tile-be-15
     - b70dea6
     - SIGNOFF PARTIAL (``--only``), 7 passed
     - none
   * - top-so-4
     - ``thp_top``, top-be-14
     - 901401e with the flow changes that 4a6f69b committed
     - no verdict by the end of the session, 28 passed
     - levels, lvs (one item), both for want of a passing tile run; rebuilt open
   * - top-so-5
     - ``thp_top``, top-be-14
     - b70dea6
     - SIGNOFF FAIL, 31 passed
     - levels (tile-so-7 ended FAIL), record (six figures that release 1.2 moves)

tile-so-3
---------

Every check but two passed: timing in both modes at every corner (setup
+0.228 ns, hold +0.058 ns), LVS, DRC, antenna, grid, IR drop, power
(21.43 mW), crossings, equivalence, bench, coverage and mutants (96.7%, 95.0%
in control). The record check failed because no row for the tile was yet in
``runs/signoff.csv``. Gate-level simulation failed in every run from two of
its four start states::

    BENCH FAIL 20.000 ns: out_tone 188, out_point 1e7e02b12f3cbeb1c07f142fa7e07677
    changed between pulses at clk edge 2 (held 0, 00000000000000000000000000000000)

The bench lowered ``rst_n`` 1 ns into the run. From a random start the core
reset synchronizer's output could already be low, so the reset gave its loads
no edge, and the output register behind its closed clock gate kept its start
value through the reset. The bench now holds both resets released for three
edges of each clock first, so that every synchronized reset rises and falls.

tile-so-4
---------

With that change 18 of the 20 gate-level runs passed, and the RTL bench's
``reset_random`` run with seed 9 failed, in RTL and at gate level::

    BENCH FAIL 187379.520 ns: STATUS.BUSY clear in data registered at the edge after a command completed

The reset start moved every later event by three cycles. A core reset now fell
during a command after the core had acknowledged it, so the command completed
with OKAY and the reset cleared the acknowledge at once. The bench judged
BUSY one edge after completion whenever no reset came after completion; it now
also needs no reset during the command. The interface states the case. The
run was stopped so that tile-so-5 could start with the corrected bench.

top-so-1
--------

The first full run of the top found three faults before its timing checks:

- crossings: 534 crossings had no ``[[crossing]]`` entry. The entries now
  list the handshake and enable synchronizers, the two resets and the two
  payloads held under the handshake, and a run of the check alone passes 7
  of 7 items.
- lvs: the three mirrored tiles lay 718.2 um below their places in the GDS.
  KLayout had not found the tile's LEF, given by a relative path, and made a
  dummy macro without a size. With whole LEF paths the GDS was streamed again
  from the same DEF, and a run of lvs alone passes 11 of 12 items. The last
  one asks for a passing sign-off run of the tile first.
- equiv: 5 of 4,718 macro inputs differ from the synthesized netlist, all of
  them tile ``scan_in`` pins that the top's stitcher rewires. ``[[inserted]]``
  takes only ports (a trial with ``tile*/scan_in*`` stopped with "matches no
  port of the final netlist"), so the row stands in ``signoff/pending`` with a
  reason starting 'tool:'. The scan shift simulation traces and shifts every
  chain through those pins.

By the end of the session top-so-1 had also passed lock, design, size,
structure, antenna, placement, grid and routing, and rtl had failed on the
same five tile ``scan_in`` pins as equiv (listed in ``signoff/pending``). Its
timing, power, IR-drop, DRC and function checks had not reported.

tile-so-5
---------

With the corrected bench, tile-so-5 had passed lock, design, size,
structure, equiv, lvs, antenna, placement, routing, crossings, grid,
parasitics, electrical, corners and slack when the session ended. Bench,
coverage, mutants, gate-level simulation, DRC, power, IR drop and record had
not reported, so the tile is not signed off either, and the top's levels and
lvs checks, which need a passing tile run, could not pass.

tile-so-6
---------

The tile rebuilt from synthesis at four threads (tile-be-9), with the bench
of tile-so-5, passed every check: lock, design, size, structure, crossings,
placement, equiv, antenna, lvs, coverage (100% of lines and branches), bench
(13 of 13), grid, drc, rtl, routing, parasitics, corners, electrical, slack,
exceptions, constrained, clocks, sdc, gatesim (20 of 20), power (21.43 mW),
ir (0.1145%, 1.374 mV) and mutants (100% of the draw and 100% in control
with both benches, 96.7% and 95.0% by the design's own bench alone, which is
what binds at a release). The
run took 47 minutes at ``-j 5``. Its figures are the tile's rows in
``runs/signoff.csv``, so the record check compares later runs with them. The
verdict lines are in ``runs/excerpts/tile-so-6.txt``.

top-so-2
--------

The first full run of the top on a layout that meets setup (top-be-4, +0.656
ns extracted) passed lock, design, size, structure, crossings, antenna,
placement, grid, parasitics, corners, bench (14 of 14), lvs (11 of 11, with
the passing tile run), coverage, clocks, constrained, exceptions, sdc, power,
routing, macros (11 of 11), gatesim (20 of 20), ir and mutants. It failed:

- electrical, 11 of 19 items: four pins up to 0.031 ns over the slow
  corner's slew limit of 2.507 ns, and two load-splitting buffers of
  ``repair_timing`` with 20 and 11 loads against 8, in both modes;
- slack, 39 of 40 items: setup and hold passed at every corner, and the
  check asked for the pending row ``thp_top:slack`` to be removed.

Of the drc decks, the main rules (front end, back end, wells) and five of the
six extra decks had ended with 0 markers when the run was stopped after 2 h
5 min; the sixth extra deck had then run for 80 minutes without output, and
equiv, rtl, levels and record had not reported. The run was stopped because
its layout was replaced (see top-be-5 to top-be-8 in the route record), so it
wrote no record.

A stricter copy of the kit's antenna deck was also run on top-be-4's GDS
outside the flow. It is not part of the project and is no longer run, since
antenna is judged by sign-off.

top-so-3
--------

The full run of the top on top-be-8, at ``-j 12``, took 40 minutes and ended
SIGNOFF OPEN. It passed lock, design, size, structure, crossings (7 of 7),
antenna, routing, drc (main rules, 0 markers), placement, lvs (11 of 11),
coverage (100% of lines, 99.3% of branches), bench (14 of 14), parasitics,
electrical (19 of 19), slack (39 of 39: setup +0.540 ns, hold +0.020 ns),
corners, grid, macros (11 of 11), gatesim (20 of 20), clocks, constrained,
exceptions, sdc, mutants (96.7% of the draw, 95.0% in control; survivors 25
and 102 are those that ``doc/verification.rst`` explains), power (198.29 mW
with each tile at the 21.43 mW of its own run), ir (0.1152%, 1.382 mV),
levels and goals. Its figures are the top's rows in ``runs/signoff.csv``.
The verdict lines are in ``runs/excerpts/top-so-3.txt``.

equiv and rtl each failed only their macros item, on the five tile
``scan_in`` pins that the top's stitcher rewires, which stand in
``signoff/pending`` with reasons starting 'tool:'. With signoff 1.6d
``[[inserted]]`` still takes only ports. The scan shift simulation, run on the
same final netlists, passes all nine top chains (11,406 flops) and the four
tile chains.

The kit's extra DRC rules were left out (``[decks] extra_rules = false``), as
the command does at a release for a design of over 10,000 cells; see
top-so-2 for what they gave on top-be-4.

The IR-drop sum across the levels (``scripts/power/ir_sum.py`` on tile-so-6
and top-so-3) is 0.2297% on VDD (tile 0.1145%, top 0.1152%) and 0.2045% on
VSS, against 3%.

Not run
-------

- The kit's extra DRC rules on the final top layout (top-be-8).

eco-so-1 and eco-record
-----------------------

Run eco-so-1 is the whole configuration of the line disable ECO on eco-2; what
it passed is in ``runs/thp_top_eco.rst``. In its fault check each of the five
bench faults (DR2, DR11, DR12, DR14 and DR15) had failed between 3 and 12
bench runs, and the clean bench and the TopMetal2 fault had not finished when
the session ended, so the check gave no verdict and the run wrote no record.

Run eco-record is ``signoff run signoff/thp_top_eco.toml --record --only
bench,size,placement,routing,power,slack,exceptions,constrained,frozen,goals
-j 14`` on the same layout, which renews only those checks' figures. All ten
passed in 33 minutes (bench 16 of 16, power 198.87 mW with each tile at
21.43 mW, setup +0.514 ns, hold +0.081 ns, goals 7 of 7), and its 18 figures
are the ``thp_top-eco1`` rows of ``runs/signoff.csv``.

tile-so-7, tile-record-1.2 and top-so-4
---------------------------------------

tile-so-7 is the whole tile configuration on release 1.2's tile. Every check
but ``record`` passed in 3 h 32 min: timing at every corner and mode (setup
+0.252 ns, hold +0.028 ns at the fast corner, gate enables +0.419 ns),
clocks (latency 1.344 ns, port skew 0.150 ns, clock-pin slew 49 ps), LVS,
DRC (density not checked), antenna, grid, IR drop (0.099%), power (17.12 mW,
within the goal of 17.5 mW), bench, gatesim, coverage and mutants (100% and
100%), and faults (4 of 4; the fifth, y0's gate one edge late, was listed
after the run began). ``record`` failed on the six figures that the change
moves::

    synth_cells      20,996 recorded, 19,389
    cell_area_um2   293,447 recorded, 279,341
    core_area_um2   483,080 recorded, 453,117
    die_area_um2    513,312 recorded, 482,413
    wire_length_um  774,849 recorded, 748,898
    power_mw          21.43 recorded, 17.12

tile-record-1.2 is ``signoff run signoff/thp_tile.toml --record --only
size,placement,routing,power,goals,slack,clocks`` on the same layout, which
renews those checks' rows of ``runs/signoff.csv``. All seven passed in
31 minutes (power 17.12 mW, setup +0.252 ns, hold +0.028 ns, goals), and its
nine figures are now the ``thp_tile`` rows of the record.

top-so-4 is the whole top configuration on release 1.2's top. It was started
before tile-so-7 ended, to fit the session, so the LVS item inside the tile
found no passing tile run and failed, as ``levels`` must too (tile-so-7 ended
FAIL on ``record``). Its other checks passed: setup +0.466 ns and
hold +0.067 ns at every corner and mode, equivalence and RTL (6 of 6 each),
crossings, structure, routing, antenna, DRC (main rules), electrical, clocks,
bench (16 of 16), gatesim (24 of 24), coverage and mutants (96.7% and 95.0%,
survivors 7 and 102), and goals (4 of 4). Its power and IR drop counted each
tile at 0 mW for the same reason (68.62 mW for the top's cells and the
SRAMs), so neither figure is taken, and the goal of 176 mW is not yet judged.
``rebuilt`` read the pending row of the time, before the models were
written. ``faults`` and ``record`` had not ended when the session closed, so
the run has no verdict. A second top run, started once tile-so-7 had ended,
ended after this paragraph was first written: top-so-5, SIGNOFF FAIL with
31 checks passed and only ``levels`` and ``record`` failed. Its power is
171.35 mW with each tile at 17.12 mW, within the goal of 176 mW, and its IR
drop 0.108%; ``runs/thp_top_gating.rst`` gives its figures.

Release 1.2's release build
---------------------------

The runs of release-1.2 (``runs/release_1.2.rst``) sign off both levels of
the release build, on which the tile's layout equals tile-be-15's and the top
carries the APB slave that counts no access while held in reset.

The top's record rows were renewed in two runs of their own, since signoff
writes the record only in a run without ``--release``. top-record-1.2a is
``signoff run signoff/thp_top.toml --record --only
size,placement,routing,slack,clocks,exceptions,constrained -j 4`` on the
release build: all seven passed in 4 minutes (setup +0.940 ns, hold
+0.081 ns, 6,927 synthesized cells, wire 6.349e6 um, 3,302 excepted
endpoints), and its 12 figures are the ``thp_top`` rows of those checks.
The excepted endpoints rose from 2,640 (top-so-5 on top-be-14) with the
same constraints; the cause was not traced. Paths from ``presetn`` reach 3
endpoints (the APB reset synchronizer's two stages and its bypass
multiplexer), read with ``find_timing_paths`` on the release build, so the
reset port's bound does not account for the rise. top-record-1.2b is ``--record --only size,bench,power,goals``, run
once the tile's sign-off had written its report, so that each tile counts
with its own power.
