# Dauphin-THP

Dauphin-THP is the Tomlinson-Harashima precoder of a four-line G.fast vectoring
chip in IHP SG13G2. It accepts one downstream tone per 100 MHz cycle (four
complex points in QR line order), reads the tone's 256-bit coefficient word
from eight 1024x64 SRAMs in two banks, runs the four-line feedback recursion in
one of six identical hardened tiles (`thp_tile`) and returns the precoded
points in tone order 18 cycles later. Software loads coefficients over APB on
its own 50 MHz clock. The top level is `thp_top`.

![Routed top level: SRAMs in the west block, six tiles in the east block, the spine between the rows, TopMetal straps over all](runs/thp_top_route.png)

`thp_tile` is signed off: its full `signoff run` ended SIGNOFF PASS (run
tile-so-6). `thp_top` is not: its full run ended SIGNOFF OPEN with 28 checks
passed and two open, the equivalence and RTL comparisons of five tile scan
inputs that the command cannot be told about (run top-so-3, see Status).
Both levels are routed and streamed to GDS at the outlines fixed at RTL
freeze and meet setup and hold at every corner and mode.

## RTL freeze

The RTL is frozen from commit edff548, where the outlines were derived from
the measured placed cell areas: the tile core is 694.56 x 695.52 um (57.9%,
die 714.72 x 718.20 um) and the top core 3,870.72 x 2,732.94 um (51.9% at the
floorplan, die 3,951.36 x 2,816.10 um, aspect 1.40) with 29.76 um channels
between tiles. Later RTL changes need a reason from a report, a review or a
failing test; there have been none. The derivation is in the specification
(Floorplan) and the runs in `runs/thp_tile_freeze.rst` and
`runs/thp_top_cts.rst`.

## Targets and measured results

| Target (specification) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Symbol of 2048 tones | at most 2048 cycles | 2048 cycles | bench `test=workload`, 213b06b |
| Latency, tone accepted to output | at most 25 cycles | 18 cycles | bench `test=workload`, 213b06b |
| Results against the reference model | bit-exact | every bench run passes at both levels (top 14 of 14, tile 13 of 13 items), and 20 of 20 gate-level runs at each level | runs top-so-3 and tile-so-6 |
| Tile cells | 32,000 (16,000 planned) | 20,996 at synthesis (19,887 without buffers), 22,086 routed | `make synth`, 8401d4d; run tile-be-9, 72d3cfa |
| Top's own cells | 20,000 (10,000 planned) | 7,251 at synthesis (6,853 without buffers), 21,146 routed with 3,438 edge diodes | `make synth BLOCK=thp_top`, 76edf2a; run top-be-8, 4539aef |
| Tile utilization at RTL freeze | 58% | 58.1% placed | `scripts/check_floorplan.tcl` on tile-be-9, 72d3cfa, 15 of 15 items |
| Top utilization (cells plus SRAM and tile outlines over core) | 52% | 52.0% placed | `scripts/check_floorplan.tcl` on the placement of top-be-8 (built at 72d3cfa), 42 of 42 items |
| Tile setup, slow corner | slack at least 0 | +0.228 ns at sign-off, every corner and mode | run tile-so-6 on tile-be-9, 72d3cfa |
| Tile hold, fast corner | slack at least 0 | +0.058 ns at sign-off, every corner and mode | run tile-so-6 on tile-be-9, 72d3cfa |
| Top setup, slow corner | slack at least 0 | +0.540 ns at sign-off, every corner and mode | run top-so-3 on top-be-8, 4539aef |
| Top hold, fast corner | slack at least 0 | +0.020 ns at sign-off, every corner and mode (+0.029 ns in the flow's final report) | run top-so-3 on top-be-8, 4539aef |
| Flat setup and hold across both levels | slack at least 0 | setup +0.518 ns (func, slow), hold +0.020 ns (fast), dispatch hop +4.858 ns setup (slow) and +0.364 ns hold (fast) | `make flat-timing` on top-be-8 and tile-be-9, 4539aef |
| Clock insertion delay, pin to any flop | at most 4.6 ns | 3.229 ns flat (tile flops 2.749 to 2.970 ns, top flops 2.908 to 3.229 ns), skew 0.480 ns | `make flat-timing`, 4539aef |
| Tile clock insertion (share of the cap) | 2.0 ns | 1.453 ns, skew 0.192 ns | `make clock-report` on tile-be-9, 72d3cfa |
| Top trunk to the tile clock pins (share of the cap) | 2.3 ns | 1.801 ns on average (placement parasitics) | clock tree stage of top-be-4, 816006a, which top-be-8 reuses |
| Routing | no violation | 0 overflow, 0 router and 0 antenna violations at both levels; sign-off drc 0 markers at the tile | runs tile-be-9, top-be-8 and tile-so-6 |
| TopMetal2 spacing (TM2.bR) on the top's GDS | no violation | 0 of 95 polygons | `scripts/check_tm2_spacing.py` on top-be-8, 4539aef |
| Scan chains, shift simulation on the final netlists | every chain | tile 4 of 4, top 9 of 9 (11,406 flops) pass | `scripts/scan/scan_shift.sh` on tile-be-9 and top-be-8, 4539aef |
| Idle power | at most 15% of workload | idle 2.36 mW against 179.98 mW under the workload (1.31%), standard cells of both levels at the typical corner | `scripts/power/idle_power.sh` on top-be-8 and tile-be-9, 4539aef |
| Static IR drop | 3% in all (2.0% tile, 1.0% top) | tile 0.1145%, top 0.1152%, sum 0.230% (VDD; VSS 0.204%) | runs tile-so-6 and top-so-3, `scripts/power/ir_sum.py`, d5d930a |
| Mutants caught | 85% of 30, 70% of 20 in control | top 96.7% and 95.0%; tile 100% and 100% with both benches, 96.7% and 95.0% by the design's own bench alone, which binds at a release | runs top-so-3 and tile-so-6 |
| Coverage | 90% of lines and branches | top 100% and 99.3%, tile 100% and 100% | runs top-so-3 and tile-so-6 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (27 checks); top SIGNOFF OPEN (28 passed, equiv and rtl open on a limit of the command) | runs tile-so-6, 72d3cfa, and top-so-3, 4539aef |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, its unit tests and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `tests/xprop/` | four-state simulation in Icarus |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library (`flow/lib`) and per-level stage scripts |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration per level and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS signs a level off), Yosys with its built-in `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3
and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow
scripts' platform files in `$FLOW_HOME` (read at run time, never copied).

## Test command

    make ci

It runs the model's unit tests, checks that the generated cases are current,
runs `signoff run --only lock,design,bench,mutants,coverage` at both levels,
the four-state check, the tile through global placement with `signoff run
--early` and the floorplan target check, and the top's synthesis with `signoff
run --early` on its netlist. It ends with a line `N passed, N failed`.

## Building

    make final gds views BLOCK=thp_tile    # 4 threads, about 25 minutes here
    make final gds handoff BLOCK=thp_top   # 8 threads, about 1 hour here
    make flat-timing                        # both levels' final netlists and SPEFs
    make signoff                            # all of the above, signoff at both levels and the own checks

Each stage writes `build/BLOCK/N_stage.odb` and is redone only when the
content of its inputs changes. Each level runs at a pinned thread count,
since placement and routing repeat exactly only at the same count.
`make handoff` collects the GDS, LEF, Liberty at every corner, netlist,
per-corner SPEF and both modes' SDC of a level in `build/BLOCK/handoff/`.

## Status

Closed: specification, interface, design review, reference model, RTL of both
levels (frozen), testbenches, constraints of both levels, both levels through
scan, clock tree, routing, fill and GDS at the frozen outlines, the top's
scripted clock trunk, the project's own checks (floorplan and scan targets,
scan shift simulation, flat timing and insertion, idle power, IR-drop sum,
TopMetal2 spacing), the hand-off views, CI with coverage, and the full
sign-off runs of both levels on the final layouts (tile-so-6: SIGNOFF PASS;
top-so-3: SIGNOFF OPEN).

Open (each with its figure in `signoff/pending`):

- Sign-off equivalence and RTL comparison of the top (`thp_top:equiv:macros`,
  `thp_top:rtl:macros`, reasons starting 'tool:'): 5 of 4,718 tile inputs, the
  tile `scan_in` pins that the top's stitcher rewires, differ from the
  synthesized netlist, and `[[inserted]]` takes only ports. The project's own
  stand-in is the scan shift simulation (`scripts/scan/scan_shift.sh`), which
  traces and shifts all nine top chains through those pins (pass on
  top-be-8). Retried with signoff 1.6d in top-so-3, with the same result.

Left out or not run, with reasons:

- The kit's extra DRC rules at the top (`[decks] extra_rules = false` in
  `signoff/thp_top.toml`), as the command leaves them out at a release for a
  design of over 10,000 cells. In top-so-2 five of their six decks ended with
  0 markers on an earlier layout of the top (top-be-4) and the sixth ran for
  80 minutes without finishing. The tile runs them (0 markers, tile-so-6).
- The final stage's ECO (repair on the extracted route) is in the flow but not
  in the signed layout: on top-be-4 its incremental detailed route left 23
  clock trunk nets open (top-be-5). Its antenna gate sizing has not run on a
  layout. See `runs/thp_top_route.rst`.
