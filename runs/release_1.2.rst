Release 1.2
===========

Run release-1.2 built both levels from RTL in a fresh clone, with ``build/``
an empty folder under ``/var/cache`` and the locked limits beside the clone,
and ran ``signoff run --release`` on the tile (``thp_tile``) and the top
(``thp_top``), the project's own checks and the IR-drop sum. It ran the steps
of ``make signoff RELEASE=1`` (``scripts/full_signoff.sh``) one at a time, in
the order below, because the top's record rows had to be written between the
tile's sign-off and the top's, and signoff refuses ``--record`` with
``--release``. Every step ran from committed files; where a commit landed
during the run, the table names it and what it changed.

Both levels ended SIGNOFF PASS: ``thp_tile`` with 30 checks passed and
``thp_top`` with 33, the lock compared and passed at each, with
``tb/pending`` empty, and the own checks passed 9 of 9. The release commit is
ab9da13, the tree at the end of the top's sign-off.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
     - Time
   * - Tile build, ``make final gds views BLOCK=thp_tile THREADS=4``, from RTL
     - 2335b69
     - pass; the same cells, area and wire as tile-be-15
     - 20 min (04:08 to 04:28)
   * - Tile sign-off, ``signoff run signoff/thp_tile.toml --release -j 7``
     - 8ada1d5 at its start; later commits changed only documents, records,
       models and ``flow/thp_top/route.tcl``
     - SIGNOFF PASS, 30 checks passed, record 19 of 19
     - 151 min (04:30 to 07:01)
   * - Top build, ``make final gds BLOCK=thp_top THREADS=8``, from RTL
     - 8ada1d5
     - stopped in the route stage: the router's own legalization inside the
       incremental route at global route left four of repair_design's wire
       buffers unplaced (DPL-0036)
     - 29 min (04:29 to 04:58)
   * - Top build again from the clock tree stage's database, whose inputs had
       not changed
     - f77fe3c (the first electrical repair at global route outside the
       incremental route)
     - pass; setup +0.435 ns and hold +0.033 ns after the first repair round
       at global route
     - 38 min (05:15 to 05:53)
   * - Top hand-off, ``make handoff BLOCK=thp_top THREADS=8``, and ``make
       models BLOCK=thp_top``
     - f77fe3c
     - pass; the three model files were committed as 04cd0d6
     - 4 min
   * - Own checks (``own_checks`` of ``scripts/full_signoff.sh``)
     - f77fe3c
     - pass, 9 of 9 steps
     - 50 min, idle power the longest (48 min)
   * - Top record, part 1: ``signoff run signoff/thp_top.toml --record --only
       size,placement,routing,slack,clocks,exceptions,constrained -j 4``
       (run top-record-1.2a)
     - f77fe3c
     - 7 checks passed, 12 figures written; committed as 2cf6b9c
     - 4 min
   * - Top sign-off, first attempt, ``--release -j 11``
     - 2cf6b9c
     - stopped: started before the tile's sign-off had ended, its LVS check
       ended 40 s before the tile's report was written and read no clean run
       of the tile (``ERROR lvs``, 11 of 12 items); every check that had
       ended before it passed
     - 46 min (06:15 to 07:01)
   * - Top record, part 2: ``signoff run signoff/thp_top.toml --record --only
       size,bench,power,goals -j 4`` (run top-record-1.2b), beside the top's
       sign-off
     - 2cf6b9c
     - power 171.36 mW with each tile at its own 17.12 mW; goals failed only on the die area, which this run does not measure; 7 figures written; committed as ab9da13
     - 85 min (07:06 to 08:31)
   * - Top sign-off, ``signoff run signoff/thp_top.toml --release -j 11``
     - 2cf6b9c at its start; ab9da13 committed the record rows of
       part 2 while it ran, and the record check read them at its end
     - SIGNOFF PASS, 33 checks passed
     - 154 min (07:06 to 09:40), faults 71 min
   * - IR-drop sum, ``scripts/power/ir_sum.py``
     - ab9da13
     - pass; VDD 0.2182% (tile 0.0989%, top 0.1192%), VSS 0.1857%, against 3%
     - under a second

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup, slow corner, every mode (sign-off)
     - +0.252 ns
     - +0.940 ns
   * - Hold, fast corner, every mode (sign-off)
     - +0.028 ns
     - +0.081 ns
   * - Flat setup and hold across both levels
     - \
     - +0.940 ns (func, slow), +0.081 ns (fast, both modes); dispatch hop
       +4.985 ns setup, +0.337 ns hold
   * - Flat hold with the kit's Liberty revision 0.1.4 (run flat-1.2-4, on
       this run's layouts)
     - \
     - +0.036 ns (fast, both modes); dispatch hop +0.296 ns
   * - Flat clock insertion and skew
     - \
     - ``clk`` 3.006 ns (cap 4.6 ns), skew 0.416 ns over 10,842 flops;
       ``pclk`` 1.750 ns, skew 0.094 ns over 586 flops
   * - Core reset recovery and removal at the SRAM control registers
     - \
     - +6.239 ns (slow), +1.010 ns (fast)
   * - Clock latency, port skew and clock-pin slew (sign-off)
     - 1.344 ns, 0.150 ns, 49 ps
     - 2.771 ns, 0.143 ns, 59 ps
   * - Power, full load, sign-off (typical)
     - 17.12 mW (goal 17.5 mW)
     - 171.36 mW, each tile at 17.12 mW (goal 176 mW)
   * - Standard cells of both levels, full load and idle (typical)
     - \
     - 153.43 mW (goal 158 mW; top 50.63, six tiles 102.80) and 3.67 mW
       (2.39%); 2.37% slow, 2.44% fast
   * - Static IR drop (VDD)
     - 0.0989%
     - 0.119%; VDD 0.2182% (tile 0.0989%, top 0.1192%), VSS 0.1857%, against 3%
   * - Latency and symbol
     - 18 cycles, 2048 cycles
     - 18 cycles (RTL and final netlists of both levels), 2048 cycles
   * - Cells: synthesized, placed and routed
     - 19,389, 20,608
     - 6,927, 20,781; whole block 6 x 20,608 + 20,781 = 144,429
   * - Die
     - 693.60 x 695.52 um = 482,413 um2
     - 3,888.00 x 2,763.18 um = 10,743,244 um2
   * - Utilization (floorplan targets)
     - 57.0% at global placement, 57.9% placed (15 of 15 items)
     - 51.3% and 52.0% (42 of 42 items)
   * - Mutants (own bench), coverage
     - 100% and 95.0% (survivor 107), 100% and 100%
     - 96.7% and 95.0% (survivors 7 and 102), 100.0% and 99.3%
   * - Faults of this design caught
     - 5 of 5
     - 6 of 6
   * - Scan chains in shift simulation
     - 4 of 4 (1,470 flops)
     - 9 of 9 (11,428 flops)
   * - TopMetal2 spacing (TM2.bR)
     - \
     - 0 of 94 polygons

The tile's figures equal those of tile-so-7 on tile-be-15, whose layout this
run rebuilt. The top's differ from top-be-14's, since the APB decode changed
and the route stage was changed to place its repair buffers.


Verdict lines of the top
------------------------

.. code-block:: text

    signoff 1.6d: thp_top (block, ihp-sg13g2); logs in build/signoff/thp_top
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  placement    3 of 3 items passed, 2318 s
    PASS  equiv        6 of 6 items passed, 2342 s
    PASS  antenna      1 of 1 items passed, 2357 s
    PASS  crossings    8 of 8 items passed, 2371 s
    PASS  lvs          11 of 11 items passed, 2707 s
    PASS  routing      6 of 6 items passed, 2746 s
    PASS  parasitics   3 of 3 items passed, 3673 s
    PASS  electrical   19 of 19 items passed, 3673 s
    PASS  slack        39 of 39 items passed, 3674 s
    PASS  corners      12 of 12 items passed, 3674 s
    PASS  rtl          6 of 6 items passed, 3677 s
    PASS  grid         7 of 7 items passed, 3739 s
    PASS  bench        16 of 16 items passed, 3741 s
    PASS  clocks       16 of 16 items passed, 3786 s
    PASS  constrained  19 of 19 items passed, 3786 s
    PASS  exceptions   3 of 3 items passed, 3786 s
    PASS  sdc          21 of 21 items passed, 3786 s
    PASS  coverage     3 of 3 items passed, 3795 s
    PASS  macros       11 of 11 items passed, 3800 s
    PASS  drc          3 of 3 items passed, 3900 s
    PASS  mutants      2 of 2 items passed, 4038 s
            note: survivor 7 (all): rtl/thp_clock_gate.sv:9: u_coef_store.bank[0].slice[0].u_sram.clk inverted at pin CLK of tile[2].u_tile.u_gate_y1.u_gate
            note: survivor 102 (control): rtl/thp_reset_sync.sv:21: u_ready_reset_sync.stage[0] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 2)
    PASS  power        4 of 4 items passed, 4636 s
            note: each thp_tile counts with the 17.12 mW of its own run
    PASS  ir           2 of 2 items passed, 4737 s
    PASS  gatesim      24 of 24 items passed, 4993 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 4244 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_workload_start_ns=9.8247e+05 bench_workload_end_ns=1.0241e+06 bench_idle_end_ns=1.0281e+06 bench_symbol_cycles=2048 bench_latency_cycles=18 synth_cells=6927 die_area_um2=1.0743e+07 core_area_um2=1.0204e+07 cell_area_um2=3.9167e+05 wire_length_um=6.3486e+06 power_mw=171.36 period_ns=10 setup_slack_ns=0.93953 hold_slack_ns=0.08061 timed_endpoints=17336 exceptions=20 excepted_endpoints=3302 max_delays_ns=70
    SIGNOFF PASS thp_top: 33 passed; not applicable: frozen
