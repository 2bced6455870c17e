Release 1.3
===========

Run release-1.3 built both levels from RTL in the working checkout, with
``build/`` a link to a folder under ``/var/cache`` that was empty at the
start of the session and the locked limits copied beside the sources, and
ran ``signoff run --release`` on the tile (``thp_tile``) and the top
(``thp_top``), the project's own checks and the IR-drop sum. It ran the steps
of ``make signoff RELEASE=1`` (``scripts/full_signoff.sh``) one at a time, in
the order below, because each level's record rows had to be renewed beside
its release run (signoff refuses ``--record`` with ``--release``), and because
the top's LVS needs a tile run in which drc and lvs have passed on the same
GDS before the tile's release run ends. Every step ran from committed flow
files; where a commit landed during the run, the table names it and what it
changed. Stages whose inputs had the same content as in an earlier run of the
session were not redone (the tile's synthesis, the top's synthesis and
floorplan).

The tile ended SIGNOFF PASS with 30 checks passed, the lock compared and
passed, with ``tb/pending`` empty. The top's run passed every check but lvs,
which ended ERROR on one item:

.. code-block:: text

    ERROR lvs          11 of 12 items passed, 4478 s
            error inside/thp_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The top's run started at 01:16, while the tile's release run was still going
and before any tile run had passed drc and lvs; the tile runs that did
(tile-lvs-1.3 at 01:51, the release run at 02:06) came later. Both had ended
before the top's lvs did, at 02:31, so the check appears to settle at its
start which hardened blocks it may take as black boxes. The LVS run of the top alone,
started after the tile's release run, passed 11 of 11 items (top-lvs-1.3).

The top's ``--release`` run was then repeated (top-release-1.3b), in the
next session, on the same build folder, which that session kept, and in a
new checkout of 65e75cb with the locked limits copied beside it. Every
stage's recorded input hashes (the ``.sha256`` files of both levels'
synthesis, stages, views and GDS) were compared with the content of the
files in that checkout and all were equal, so nothing was rebuilt. The
run ended SIGNOFF PASS with 33 checks passed, lvs 11 of 11 with the tile
taken from its release run's report
(``runs/excerpts/release-1.3b-thp_top.txt``). Its figures in ``report.json``
equal those of the first run but for the bench's simulation time. Release
1.3 is commit 65e75cb.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
     - Time
   * - Tile build, ``make final gds views BLOCK=thp_tile THREADS=4``, from
       the floorplan (tile-be-22)
     - c509090
     - pass; setup +0.226 ns and hold +0.028 ns in the final stage's report,
       0 overflow, 0 router and antenna violations
     - 17 min (23:59 to 00:16)
   * - Tile sign-off, ``signoff run signoff/thp_tile.toml --release -j 12``
     - c509090 at its start; later commits changed the antenna check's report
       lines, records, models and documents
     - SIGNOFF PASS, 30 checks passed, record 19 of 19
     - 108 min (00:18 to 02:06)
   * - Tile record, ``signoff run signoff/thp_tile.toml --record --only
       size,placement,routing,slack,exceptions,constrained -j 2`` (run
       tile-record-1.3a), beside the tile's sign-off
     - 651d376
     - 6 checks passed, 11 figures written; committed as b669291, which the
       tile's record check read at its end
     - 5 min (01:17 to 01:22)
   * - Tile decks, ``--only drc,lvs -j 2`` into ``build/signoff/thp_tile_lvs``
       (run tile-lvs-1.3), for the top's LVS
     - 651d376
     - lvs 8 of 8, drc 3 of 3 with the kit's extra rules (862 rules, 0
       markers; density not checked)
     - 11 min (01:40 to 01:51)
   * - Tile decks and power, ``--only drc,lvs,bench,power -j 3`` (run
       tile-power-1.3)
     - c509090
     - bench 13 of 13, lvs 8 of 8, power 16.963 mW; its drc was left to
       tile-lvs-1.3
     - 81 min (00:27 to 01:48)
   * - Top build, ``make final gds BLOCK=thp_top THREADS=8`` (top-be-15)
     - c509090
     - pass; 0 overflow, final stage extracted setup +0.860 ns and hold
       +0.070 ns after two ECO rounds, 0 antenna violations
     - 49 min from global placement (00:18 to 01:07)
   * - Top hand-off, ``make handoff BLOCK=thp_top THREADS=8``, and ``make
       models BLOCK=thp_top``
     - 16d966a
     - pass; the three model files were committed as 651d376
     - 5 min
   * - Top record, ``signoff run signoff/thp_top.toml --record --only
       size,placement,routing,slack,clocks,exceptions,constrained -j 4`` (run
       top-record-1.3a)
     - 16d966a
     - 7 checks passed, 12 figures written; committed as 651d376
     - 3 min
   * - Own checks, the steps of ``own_checks`` in ``scripts/full_signoff.sh``
       in two groups side by side
     - 651d376
     - pass, 11 of 11 steps (``runs/excerpts/release-1.3-own-checks.txt``);
       the first group started at 16d966a
     - 20 min (floorplan, TopMetal2 and antenna group) and 49 min (flat
       timing, scan shift and idle power group)
   * - Top sign-off, ``signoff run signoff/thp_top.toml --release -j 10``
     - 651d376 at its start
     - SIGNOFF FAIL: 32 checks passed, among them record 20 of 20, faults 6
       of 6 and levels; lvs ERROR (see above); repeated as top-release-1.3b
     - 179 min (01:16 to 04:15), faults 78 min
   * - Top LVS, ``signoff run signoff/thp_top.toml --only lvs -j 2`` into
       ``build/signoff/thp_top_lvs`` (run top-lvs-1.3), after the tile's
       sign-off
     - 0162b2f
     - lvs 11 of 11, the tile taken as a black box from its release run's
       report, the SRAMs as the kit's
     - 11 min (02:38 to 02:49)
   * - Top sign-off repeated, ``signoff run signoff/thp_top.toml --release -j
       12`` (run top-release-1.3b), next session, same build folder
     - 65e75cb
     - SIGNOFF PASS, 33 checks passed, among them lvs 11 of 11, record 20
       of 20, faults 6 of 6 and levels
     - 167 min (05:38 to 08:25), faults 81 min
   * - Top record of power (``--record --only size,bench,power,goals``),
       beside the top's sign-off
     - 651d376
     - stopped after 45 minutes, before its power check, to leave the cores
       to the sign-off runs; repeated as top-record-1.3c
     - \
   * - Top record of power, repeated: ``signoff run signoff/thp_top.toml
       --record --only size,bench,power,goals -j 8`` (run top-record-1.3c),
       after top-release-1.3b
     - b3a6cee
     - power 171.05 mW with each tile at its own 16.96 mW; goals failed only
       on the die area, which this run does not measure; 7 figures written,
       the top's power row of ``runs/signoff.csv`` renewed (171.36 to
       171.051 mW)
     - 49 min (08:26 to 09:15)
   * - Tile record of power, ``signoff run signoff/thp_tile.toml --record
       --only size,bench,power,goals -j 4`` (run tile-record-1.3c), beside
       top-record-1.3c
     - b3a6cee
     - bench 13 of 13, power 16.963 mW; goals failed only on the die area,
       which this run does not measure; 7 figures written, the tile's power
       row of ``runs/signoff.csv`` renewed (17.1202 to 16.9633 mW)
     - 92 min (08:26 to 09:58)
   * - IR-drop sum, ``scripts/power/ir_sum.py``
     - 0162b2f
     - pass; VDD 0.1846% (tile 0.0801%, top 0.1045%), VSS 0.1788%, against 3%
     - under a second

From 01:40 to 02:01 the top's sign-off ran at the lowest priority, because it
shared a process group with the record run of its power, which was given that
priority. Its checks were then given the normal priority again.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup, slow corner, every mode (sign-off)
     - +0.235 ns
     - +0.866 ns
   * - Hold, fast corner, every mode (sign-off)
     - +0.027 ns
     - +0.061 ns
   * - Flat setup and hold across both levels
     - \
     - +0.866 ns (func, slow), +0.061 ns (fast, both modes); dispatch hop
       +5.072 ns setup, +0.315 ns hold
   * - Flat clock insertion and skew
     - \
     - ``clk`` 3.049 ns (cap 4.6 ns), skew 0.444 ns over 10,842 flops;
       ``pclk`` 1.769 ns, skew 0.102 ns over 586 flops
   * - Tile clock tree (``make clock-report``, slow corner)
     - mean 1.425 ns, latest 1.500 ns, worst register 0.159 ns off the mean
     - \
   * - Core reset recovery and removal at the SRAM control registers
     - \
     - +5.640 ns (slow), +1.171 ns (fast)
   * - Clock latency, port skew and clock-pin slew (sign-off)
     - 1.357 ns, 0.152 ns, 46 ps
     - 2.788 ns, 0.197 ns, 100 ps
   * - Power at sign-off, typical corner
     - 16.96 mW (goal 17.5)
     - 171.05 mW (goal 176), each tile at its own 16.96 mW
   * - Standard cells of both levels under the workload (power script)
     - \
     - 153.13 mW typical (top 51.27, six tiles 101.87), 184.08 mW fast (goal
       158 mW at the typical corner)
   * - Idle power
     - \
     - 3.68 mW, 2.40% of the workload (2.38% slow, 2.46% fast)
   * - Static IR drop
     - 0.080% (limit 2.0%)
     - 0.105% (limit 1.0%); sum on VDD 0.185%, on VSS 0.179%
   * - Cells, synthesized and placed
     - 19,389 and 21,047
     - 6,927 and 23,147; 149,429 placed in all
   * - Utilization at global placement and placed
     - 58.3% and 58.3% (15 of 15 items)
     - 51.3% and 52.0% (42 of 42 items)
   * - Strict antenna check (own)
     - 0 markers
     - 0 failing, one net at 200.1 on Metal3
   * - Mutants and coverage
     - 100% and 95.0%; lines and branches 100% and 100%
     - 96.7% and 95.0% (survivors 7 and 102); lines and branches 100.0% and
       99.3%
   * - Faults of this design
     - 5 of 5
     - 6 of 6
   * - Scan chains in shift simulation
     - 4 of 4 (1,470 flops)
     - 9 of 9 (11,428 flops)
   * - TopMetal2 spacing (TM2.bR)
     - \
     - 0 of 94 polygons

What was not run
----------------

- The kit's extra DRC rules and density on the top (``[decks] extra_rules =
  false`` and the release's rule for designs of over 10,000 cells). The
  tile's extra rules ran in tile-lvs-1.3 (862 rules, 0 markers); density was
  checked at neither level.
- Flat timing with the kit's Liberty revision 0.1.4 (run flat-1.2-4 on
  release 1.2's layouts) was not repeated on release 1.3's.
- The record checks of the release runs compared power with release 1.2's
  rows (tile 17.12 mW, top 171.36 mW); both rows were renewed afterwards
  (tile-record-1.3c, top-record-1.3c).
