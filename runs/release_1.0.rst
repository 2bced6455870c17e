Release 1.0
===========

Run release-1.0 is one ``make signoff RELEASE=1 THREADS=10`` on a fresh clone
of commit fd92666, with ``build/`` a link to an empty folder under
``/var/cache``. It built both levels from RTL to GDS and the top's hand-off
set, ran ``signoff run --release`` at both levels and then the project's own
checks. The tile and the top came out with the same figures as tile-be-9 and
top-be-9, and the top's views equal the models committed in ``models/``.

Both levels ended SIGNOFF PASS, ``thp_tile`` with 29 checks passed and
``thp_top`` with 32, and every own script passed. The whole run took 154
minutes on this machine.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Tile build, RTL to GDS and views, 4 threads
     - pass
     - 18 min (1,076 s)
   * - Top build, RTL to GDS, 8 threads, ECO in two rounds
     - pass
     - 36 min (2,147 s)
   * - Top hand-off set (views and stand-alone SDCs)
     - pass
     - 2 min (93 s)
   * - Tile sign-off, ``--release``, ``-j 5``, beside the top build
     - SIGNOFF PASS, 29 checks passed
     - 70 min
   * - Top sign-off, ``--release``, ``-j 10``
     - SIGNOFF PASS, 32 checks passed
     - 68 min
   * - Own checks, beside the top's sign-off: floorplan and grid targets (15
       of 15 tile, 42 of 42 top), TM2.bR (0 of 95 polygons), flat timing,
       scan shift (4 of 4 and 9 of 9 chains), power
     - pass, 7 steps in all
     - 27 min, power the longest (24 min)
   * - IR-drop sum
     - pass, VDD 0.223% (VSS 0.197%) against 3%
     - under a second

The top's sign-off waited for the tile's, which ran 33 minutes past the top's
build, because the script collects the tile's run before it starts the top's.
The two are independent and can overlap in a later release.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup, slow corner, every mode (sign-off)
     - +0.228 ns
     - +0.524 ns
   * - Hold, fast corner, every mode (sign-off)
     - +0.058 ns
     - +0.081 ns
   * - Flat setup, hold and insertion across both levels
     - \
     - +0.502 ns, +0.081 ns, 3.182 ns (cap 4.6 ns), skew 0.472 ns
   * - Core reset recovery and removal at the SRAM control registers
     - \
     - +5.887 ns (slow), +1.116 ns (fast)
   * - Power, full load, sign-off (typical)
     - 21.43 mW
     - 198.18 mW, each tile at 21.43 mW
   * - Standard cells of both levels, full load and idle (typical)
     - \
     - 180.31 mW and 2.31 mW (1.28%); SRAMs 36.31 mW and 0.01 mW (estimate)
   * - Static IR drop (VDD)
     - 0.1145%
     - 0.1086%, sum 0.223%
   * - Latency and symbol
     - 18 cycles, 2048 cycles
     - 18 cycles (RTL and final netlists), 2048 cycles
   * - Placed cells and utilization
     - 22,086, 58.1%
     - 21,177, 52.0% placed (52.8% routed)
   * - Die area
     - 513,312 um²
     - 11,127,425 um²
   * - Mutants (own bench), coverage
     - 96.7% and 95.0%, 100% and 100%
     - 96.7% and 95.0%, 100% and 99.3%
   * - Faults of this design caught
     - 4 of 4
     - 4 of 4
   * - Scan chains in shift simulation
     - 4 of 4 (1,470 flops)
     - 9 of 9 (11,406 flops)

Verdict lines
-------------

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    N/A   macros       the layout holds no macro
    PASS  structure    6 of 6 items passed, 11 s
    PASS  lvs          8 of 8 items passed, 1086 s
    PASS  equiv        5 of 5 items passed, 1633 s
    PASS  antenna      1 of 1 items passed, 2033 s
    PASS  placement    3 of 3 items passed, 2033 s
    PASS  crossings    2 of 2 items passed, 2037 s
    PASS  routing      6 of 6 items passed, 2064 s
    PASS  rtl          5 of 5 items passed, 2065 s
    PASS  drc          3 of 3 items passed, 2136 s
    PASS  parasitics   3 of 3 items passed, 2153 s
    PASS  corners      12 of 12 items passed, 2153 s
    PASS  slack        42 of 42 items passed, 2153 s
    PASS  electrical   19 of 19 items passed, 2153 s
    PASS  coverage     3 of 3 items passed, 2196 s
    PASS  grid         7 of 7 items passed, 2205 s
    PASS  power        3 of 3 items passed, 2215 s
    PASS  constrained  19 of 19 items passed, 2250 s
    PASS  exceptions   3 of 3 items passed, 2250 s
    PASS  clocks       10 of 10 items passed, 2250 s
    PASS  bench        13 of 13 items passed, 2250 s
    PASS  sdc          20 of 20 items passed, 2251 s
    PASS  ir           2 of 2 items passed, 2750 s
    PASS  mutants      2 of 2 items passed, 2882 s
    PASS  gatesim      20 of 20 items passed, 3204 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       4 of 4 items passed, 977 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS thp_tile: 29 passed; not applicable: lock, frozen, macros, rebuilt, levels

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  structure    7 of 7 items passed, 17 s
    PASS  crossings    7 of 7 items passed, 917 s
    PASS  rtl          6 of 6 items passed, 1561 s
    PASS  equiv        6 of 6 items passed, 1561 s
    PASS  antenna      1 of 1 items passed, 1572 s
    PASS  grid         7 of 7 items passed, 1688 s
    PASS  placement    3 of 3 items passed, 1716 s
    PASS  coverage     3 of 3 items passed, 1739 s
    PASS  bench        14 of 14 items passed, 1789 s
    PASS  macros       11 of 11 items passed, 1847 s
    PASS  parasitics   3 of 3 items passed, 1849 s
    PASS  electrical   19 of 19 items passed, 1858 s
    PASS  slack        39 of 39 items passed, 1869 s
    PASS  gatesim      20 of 20 items passed, 1869 s
    PASS  corners      12 of 12 items passed, 1877 s
    PASS  constrained  19 of 19 items passed, 1890 s
    PASS  clocks       16 of 16 items passed, 1890 s
    PASS  sdc          21 of 21 items passed, 1890 s
    PASS  exceptions   3 of 3 items passed, 1890 s
    PASS  routing      6 of 6 items passed, 1894 s
    PASS  power        4 of 4 items passed, 1904 s
    PASS  mutants      2 of 2 items passed, 1958 s
    PASS  ir           2 of 2 items passed, 1984 s
    PASS  lvs          11 of 11 items passed, 2184 s
    PASS  drc          3 of 3 items passed, 2201 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 1784 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS thp_top: 32 passed; not applicable: lock, frozen

Not run or not judged
---------------------

- The kit's extra DRC rules and density at both levels, which the command
  leaves out at a release of over 10,000 cells. The tile passed the extra
  rules in tile-so-6 on the same tile.
- The lock check read N/A at both levels, because the fresh clone has no
  locked files beside it. The working tree's runs and CI compare them.
- Sign-off's gate-level runs of the top take the tiles as RTL; the own power
  run simulates the final netlists of both levels together.
