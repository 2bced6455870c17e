Release 1.1
===========

Run release-1.1 is one ``make signoff RELEASE=1 THREADS=10`` on a fresh clone
of commit c1607e8, with ``build/`` a link to an empty folder under
``/var/cache`` and the locked limits beside the clone. It built the tile from
RTL to GDS and views, release 1.0's top from RTL to GDS, the patched copy of
the sources and its synthesis, and the line disable ECO on release 1.0's routed
top with its hand-off set. It then ran ``signoff run --release`` on the tile
(``thp_tile``) and on the ECO's configuration (``thp_top-eco1``), the project's
own checks on the tile and the ECO's layout, and the IR-drop sum.

Both configurations ended SIGNOFF PASS: ``thp_tile`` with 30 checks passed
and ``thp_top-eco1`` with 34, the lock compared and passed at each, with
``signoff/pending`` empty, and all nine steps of the run passed, the own
scripts among them. The whole run took 224 minutes on this machine.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Tile build, RTL to GDS and views, 4 threads
     - pass
     - 16 min (945 s)
   * - Release 1.0 top build, RTL to GDS, 8 threads
     - pass
     - 33 min (1,994 s)
   * - Patched copy (``make eco-source``) and its synthesis (``make eco-synth``)
     - pass, 6,951 cells with buffers
     - 4 s
   * - ECO on the routed 1.0 top (``make eco``): edit, route, repair, final,
       GDS, views, hand-off, 8 threads
     - pass
     - 11 min (638 s)
   * - Tile sign-off, ``--release``, ``-j 5``, beside the top build and the ECO
     - SIGNOFF PASS, 30 checks passed
     - 78 min
   * - ECO sign-off, ``--release``, ``-j 10``
     - SIGNOFF PASS, 34 checks passed
     - 131 min (7,832 s), faults 63 min
   * - Own checks, beside the sign-off runs: floorplan and grid targets (15 of
       15 tile, 42 of 42 ECO), TM2.bR (0 of 95 polygons), flat timing, scan
       shift (4 of 4 and 9 of 9 chains), idle power
     - pass, 7 steps in all
     - 40 min, idle power the longest (38 min)
   * - IR-drop sum
     - pass, VDD 0.2232% (VSS 0.1978%) against 3%
     - under a second

The ECO's sign-off started when the tile's ended, 35 minutes after the ECO's
build. It reads the tile's report part way (each tile's power from the tile's
own run, and the levels check at the end), and the tile's run empties that
report when it starts, so the script collects the tile's run first.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top with the ECO
   * - Setup, slow corner, every mode (sign-off)
     - +0.228 ns
     - +0.514 ns
   * - Hold, fast corner, every mode (sign-off)
     - +0.058 ns
     - +0.081 ns
   * - Flat setup and hold across both levels
     - \
     - +0.492 ns (func, slow), +0.081 ns (fast)
   * - Flat clock insertion and skew
     - \
     - ``clk`` 3.184 ns (cap 4.6 ns), skew 0.480 ns over 10,842 flops;
       ``pclk`` 1.728 ns, skew 0.066 ns over 586 flops
   * - Core reset recovery and removal at the SRAM control registers
     - \
     - +5.846 ns (slow), +1.127 ns (fast)
   * - Cells added, nets routed again (ECO targets)
     - \
     - 415 (at most 450), 985 (at most 1,250)
   * - Start cells moved, removed, resized
     - \
     - 0, 0, 0; outline, pins, pin order and clock tree kept, 24 listed additions
   * - Power, full load, sign-off (typical)
     - 21.43 mW
     - 198.87 mW, each tile at 21.43 mW
   * - Standard cells of both levels, full load and idle (typical)
     - \
     - 181.00 mW and 2.40 mW (1.33%); 1.37% slow, 1.36% fast
   * - Static IR drop (VDD)
     - 0.1145%
     - 0.1087%, sum 0.2232%
   * - Latency and symbol
     - 18 cycles, 2048 cycles
     - 18 cycles (RTL and final netlists of both levels), 2048 cycles
   * - Utilization
     - 58.1% placed
     - 52.8% final (floorplan targets 42 of 42)
   * - Mutants (own bench), coverage
     - 96.7% and 95.0%, 100% and 100%
     - 96.7% and 95.0%, 100% and 99.4%
   * - Faults of this design caught
     - 4 of 4
     - 6 of 6 (DR2, DR11, DR12, DR14, DR15, TopMetal2 spacing)
   * - Scan chains in shift simulation
     - 4 of 4 (1,470 flops)
     - 9 of 9 (11,428 flops)
   * - TopMetal2 spacing (TM2.bR)
     - \
     - 0 of 95 polygons

The tile's figures equal release 1.0's, and the ECO's equal those of the
working run eco-2 (``runs/thp_top_eco.rst``).

Verdict lines
-------------

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    N/A   macros       the layout holds no macro
    PASS  structure    6 of 6 items passed, 10 s
    PASS  antenna      1 of 1 items passed, 18 s
    PASS  lvs          8 of 8 items passed, 1656 s
    PASS  crossings    2 of 2 items passed, 1775 s
    PASS  routing      6 of 6 items passed, 1952 s
    PASS  equiv        5 of 5 items passed, 1952 s
    PASS  placement    3 of 3 items passed, 2641 s
    PASS  drc          3 of 3 items passed, 2714 s
    PASS  rtl          5 of 5 items passed, 2718 s
    PASS  grid         7 of 7 items passed, 2724 s
    PASS  bench        13 of 13 items passed, 2735 s
    PASS  parasitics   3 of 3 items passed, 2753 s
    PASS  corners      12 of 12 items passed, 2753 s
    PASS  electrical   19 of 19 items passed, 2753 s
    PASS  slack        42 of 42 items passed, 2753 s
    PASS  exceptions   3 of 3 items passed, 2815 s
    PASS  clocks       10 of 10 items passed, 2815 s
    PASS  constrained  19 of 19 items passed, 2815 s
    PASS  sdc          20 of 20 items passed, 2815 s
    PASS  coverage     3 of 3 items passed, 2819 s
    PASS  power        3 of 3 items passed, 2828 s
    PASS  gatesim      20 of 20 items passed, 2846 s
    PASS  ir           2 of 2 items passed, 2847 s
    PASS  mutants      2 of 2 items passed, 2866 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       4 of 4 items passed, 1843 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS thp_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  crossings    8 of 8 items passed, 37 s
    PASS  frozen       6 of 6 items passed, 167 s
    PASS  antenna      1 of 1 items passed, 1136 s
    PASS  rtl          6 of 6 items passed, 1897 s
    PASS  parasitics   3 of 3 items passed, 1920 s
    PASS  electrical   19 of 19 items passed, 1920 s
    PASS  slack        39 of 39 items passed, 1920 s
    PASS  corners      12 of 12 items passed, 1921 s
    PASS  equiv        6 of 6 items passed, 1926 s
    PASS  placement    3 of 3 items passed, 1955 s
    PASS  grid         7 of 7 items passed, 1973 s
    PASS  routing      6 of 6 items passed, 1989 s
    PASS  clocks       16 of 16 items passed, 2021 s
    PASS  constrained  19 of 19 items passed, 2021 s
    PASS  exceptions   3 of 3 items passed, 2022 s
    PASS  sdc          21 of 21 items passed, 2022 s
    PASS  bench        16 of 16 items passed, 2148 s
    PASS  lvs          11 of 11 items passed, 2158 s
    PASS  drc          3 of 3 items passed, 2259 s
    PASS  macros       11 of 11 items passed, 3566 s
    PASS  coverage     3 of 3 items passed, 3568 s
    PASS  mutants      2 of 2 items passed, 3771 s
    PASS  power        4 of 4 items passed, 3890 s
    PASS  ir           2 of 2 items passed, 3968 s
    PASS  gatesim      24 of 24 items passed, 4080 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 3750 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS thp_top-eco1: 34 passed

Not run or not judged
---------------------

- The kit's extra DRC rules and density at both levels, which the command
  leaves out at a release of over 10,000 cells. They ran once on the ECO's
  GDS in a working run (862 rules, 0 markers; density not checked), and the
  tile passed them in tile-so-6.
- Sign-off's gate-level runs of the top take the tiles as RTL; the own idle
  power run simulates the final netlists of both levels together.
