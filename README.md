# Dauphin-THP

Dauphin-THP is the Tomlinson-Harashima precoder of a four-line G.fast vectoring
chip in IHP SG13G2. It accepts one downstream tone per 100 MHz cycle (four
complex points in QR line order), reads the tone's 256-bit coefficient word
from eight 1024x64 SRAMs in two banks, runs the four-line feedback recursion in
one of six identical hardened tiles (`thp_tile`) and returns the precoded
points in tone order 18 cycles later. Software loads coefficients over APB on
its own 50 MHz clock. The top level is `thp_top`.

![Release 1.3's routed top: SRAMs in the west block, six tiles in the east block, the spine between the rows, TopMetal straps over all](runs/thp_top_release_1.3.png)

## Release 1.3 (antenna diodes)

Release 1.3 puts an antenna diode beside every gate whose net crosses a tile
or SRAM edge, joined to it on the lowest metal, so that no gate behind an
edge is unprotected while the metal layers are built. Each tile has a diode abutting
each gate that an input drives, and the top has one beside each SRAM input
and, as before, beside each tile input pin and each gate that a tile output
drives. Sign-off's antenna check reads the tiles and SRAMs only through their
LEFs, so the project's own check runs the kit's antenna deck on both levels'
GDS, changed so that a driver or diode counts only from the layer at which it
joins the gate (`scripts/check_antenna_strict.py`). On release 1.2's top that
check fails three nets into tile inputs, as the kit's deck as shipped does not
(`runs/antenna_diodes.rst`). The function, clocks, pins, pin order and
outlines are release 1.2's, and the locked bench and limits are unchanged.

Release 1.3 is commit 65e75cb, at which its last sign-off run was made;
later commits change documents and renew the power rows of
`runs/signoff.csv` (tile-record-1.3c, top-record-1.3c). Run release-1.3 built both levels from RTL in
a build folder that started empty, and ran `signoff run --release` at both
levels, the own checks and the IR-drop sum, each step from committed files
(`runs/release_1.3.rst`). The tile ended SIGNOFF PASS with 30 checks passed.
The top's first `--release` run passed every other check, but its lvs ended
ERROR, because that run started before any run had signed off the tile's
GDS, and the check appears to settle at its start which hardened blocks it
may take as black boxes. The top's run was then repeated after the tile's release run
(top-release-1.3b), on the same build folder in a new checkout of 65e75cb, in
which every stage's recorded input hashes equal the content of the files:
`thp_top` ended SIGNOFF PASS with 33 checks passed, the lock compared and
passed, with `tb/pending` empty. Both levels of release 1.3 are signed off.
Every figure in the table comes from these runs unless the row names
another; the top's figures in top-release-1.3b equal those of its first run.

| Target (specification, and the goals) | Limit | Measured, release 1.3 | Release 1.2 | Run |
| --- | --- | --- | --- | --- |
| Antenna ratio with the gates and wires inside tiles and SRAMs (own check, kit's deck made strict) | 200, up to 220 may stand | tile 0 markers; top 0 failing, one net at 200.1 on Metal3 (`stage_point[58]`, a top net into a repair buffer) | 3 nets failing in the top, 263.6 to 821.0 (rebuild-1.2) | release-1.3 (own checks) |
| Antenna, sign-off (check_antennas by the LEFs) | no violation | 0 at both levels | 0 | release-1.3 |
| Results against the reference model, with masks | bit-exact | top bench 16 of 16 and tile 13 of 13 (the locked bench), gate level 24 of 24 and 20 of 20 | top 16 of 16, tile 13 of 13; 24 of 24 and 20 of 20 | release-1.3 |
| Symbol of 2048 tones, latency | at most 2048 and 25 cycles | 2048 and 18 cycles at both levels; 18 cycles on the final netlists of both levels together | 2048 and 18 | release-1.3 (sign-off and idle power) |
| Tile power at sign-off (goal) | at most 17.5 mW | 16.96 mW typical (clock 3.34, sequential 5.79, combinational 7.83); goals check passes | 17.12 mW | release-1.3 (tile) |
| Top power at sign-off (goal) | at most 176 mW | 171.05 mW typical, each tile counted at its own 16.96 mW; goals check passes | 171.36 mW | release-1.3 (top) |
| Standard cells of both levels under the workload (goal, power script) | at most 158 mW | 153.13 mW typical (top 51.27, six tiles 101.87); fast 184.08 mW; zero-delay activity, glitch power left out | 153.43 mW | release-1.3 (idle power) |
| SRAMs under the workload (estimate) | none | 36.31 mW edge-counted, 18.03 mW as the timer gives them (fast 49.19 and 25.62) | 36.31 and 18.03 | release-1.3 (idle power) |
| Idle power | at most 15% of workload | 3.68 mW, 2.40% (2.38% slow, 2.46% fast) | 3.67 mW, 2.39% | release-1.3 (idle power) |
| Tile cells | 32,000 (16,000 planned) | 19,389 at synthesis, 21,047 placed and routed (403 input diodes, 7 from antenna repair) | 19,389 and 20,608 | release-1.3 (tile) |
| Top's own cells | 20,000 in the limits, whose size check bounds the synthesized count by 1.5 times that (10,000 planned) | 6,927 at synthesis, 23,147 placed and routed (6,211 diodes: 2,288 at the SRAM inputs, 3,485 at the tile edges, 438 from antenna repair) | 6,927 and 20,781 | release-1.3 (top) |
| Whole block, placed cells | about 106,000 (plan) | 6 x 21,047 + 23,147 = 149,429 | 144,429 | release-1.3 |
| Die areas | tile 513,400 um2, top 11,128,000 um2 | tile 482,413 um2 (693.60 x 695.52 um), top 10,743,244 um2 (3,888.00 x 2,763.18 um, aspect 1.41) | the same | release-1.3 |
| Utilization at RTL freeze | tile 58%, top 52% | tile 58.3% at global placement and 58.3% placed (15 of 15 items), top 51.3% and 52.0% (42 of 42 items) | tile 57.0% and 57.9%, top 51.3% and 52.0% | release-1.3 (floorplan targets) |
| Tile setup and hold | slack at least 0 | +0.235 ns (slow) and +0.027 ns (fast), every corner and mode | +0.252 and +0.028 ns | release-1.3 (tile) |
| Top setup and hold | slack at least 0 | +0.866 ns (slow) and +0.061 ns (fast), every corner and mode | +0.940 and +0.081 ns | release-1.3 (top) |
| Flat setup and hold across both levels | slack at least 0 | setup +0.866 ns (slow), hold +0.061 ns (fast, both modes), dispatch hop +5.072 ns setup and +0.315 ns hold | +0.940 and +0.081 ns | release-1.3 (flat timing) |
| Clock insertion, pin to any flop | at most 4.6 ns | 3.049 ns flat, skew 0.444 ns over 10,842 flops; `pclk` 1.769 ns | 3.006 ns | release-1.3 (flat timing) |
| Tile insertion and registers off the mean (DR18) | 2.0 ns share, 300 ps | mean 1.425 ns, latest 1.500 ns, worst register 0.159 ns off the mean (slow corner, `make clock-report`); sign-off latency 1.357 ns, port skew 0.152 ns | mean 1.411 ns, 0.157 ns | release-1.3 (tile clock report, tile) |
| Reset recovery and removal (DR10) | slack at least 0 | +5.640 ns (slow) and +1.171 ns (fast) | +6.239 and +1.010 ns | release-1.3 (flat timing) |
| Clock slew and port registers | 150 ps typical, 300 ps off the mean | tile clock-pin slew 46 ps, port skew 0.152 ns; top clock-pin slew 100 ps, latency 2.788 ns, port skew 0.197 ns, clocks 16 of 16 items | 49 and 59 ps | release-1.3 |
| Slew, capacitance, fanout | no violation | 0 at both levels (electrical 19 of 19 each) | 0 | release-1.3 |
| Routing, DRC (main rules), LVS | no violation | 0 router violations at both levels; main rules 0 markers at both; LVS tile 8 of 8, top 11 of 11 | the same | release-1.3 (top-release-1.3b) |
| Kit's extra DRC rules | no violation | tile 0 markers over 862 rules (tile-lvs-1.3); not run on the top | not run | release-1.3 |
| TopMetal2 spacing (TM2.bR) | no violation | 0 of 94 polygons | 0 of 94 | release-1.3 (own check) |
| Scan chains, shift simulation on the final netlists | every chain | tile 4 of 4 (1,470 flops), top 9 of 9 (11,428 flops) | the same | release-1.3 (scan shift) |
| Static IR drop | 3% in all (2.0% tile, 1.0% top) | tile 0.080%, top 0.105%, sum 0.185% on VDD (VSS 0.179%) | 0.218% on VDD | release-1.3 |
| Mutants and coverage, the design's own bench | 85% of 30, 70% of 20; 90% lines and branches | tile 100% and 95.0%, coverage 100% and 100%; top 96.7% and 95.0% (survivors 7 and 102), coverage 100.0% and 99.3% | the same | release-1.3 |
| Faults of this design | each caught | tile 5 of 5; top 6 of 6 | 5 of 5 and 6 of 6 | release-1.3 |
| Sign-off | SIGNOFF PASS at both levels with --release | `thp_tile` SIGNOFF PASS (30 checks passed); `thp_top` SIGNOFF PASS (33 checks passed) | PASS at both | release-1.3 (top: top-release-1.3b) |

## Release 1.2 (power recovery)

Release 1.2 lowers full-load power with the function, the clock and the pin
order unchanged. Release 1.1's line disable is folded into the sources, so the
main line builds it from RTL at both levels and the mask is synthesized at the
dispatch stage. Each tile register group that loads once or twice per tone has
its own clock gate and no hold multiplexer, and the gates form one balanced
tree (DR18, `doc/tile_schedule.rst`). Both outlines were derived again from
the measured areas at the new RTL freeze (DR21). The APB slave counts no
access while it is held in reset, so `COEF_TONE` and the `COEF_WDATA`
registers no longer take a write that a second `presetn` cuts in the first two
`pclk` cycles after a release (`runs/apb_reset_write.rst`). The top and tile
benches and their cases are the locked ones, release 1.1's with the directed
case of that write (`runs/power_recovery.rst`, `runs/thp_tile_gating.rst`,
`runs/thp_top_gating.rst`).

Release 1.2 is commit ab9da13. Run release-1.2 built both levels from RTL in a
fresh clone, with `build/` an empty folder and the locked limits beside the
clone, and ran `signoff run --release` at both levels, the project's own
checks and the IR-drop sum (`runs/release_1.2.rst`). Both levels ended
SIGNOFF PASS: `thp_tile` with 30 checks passed and `thp_top` with 33, the
lock compared and passed at each, with `tb/pending` empty, and the own checks
passed 9 of 9. The steps ran one at a time rather than as one `make signoff
RELEASE=1`, because signoff writes the record only in a run without
`--release`: the top's record rows were renewed in two runs of their own on
the release build, and the top's sign-off read them at its end. Every figure
in the table comes from that run unless the row names another.

![Release 1.2's routed top: SRAMs in the west block, six tiles in the east block, the spine between the rows, TopMetal straps over all](runs/thp_top_release_1.2.png)

| Target (specification, and release 1.2's goals) | Limit | Measured, release 1.2 | Release 1.1 | Run |
| --- | --- | --- | --- | --- |
| Results against the reference model, with masks | bit-exact | top bench 16 of 16 items and tile 13 of 13 (the locked bench, with the reset-window case), gate level 24 of 24 and 20 of 20 | top 16 of 16, tile 13 of 13; gate level 24 of 24 and 20 of 20 | release-1.2 |
| Symbol of 2048 tones, latency | at most 2048 and 25 cycles | 2048 and 18 cycles at both levels; 18 cycles on the final netlists of both levels together | 2048 and 18 | release-1.2 (sign-off and idle power) |
| Tile power at sign-off (goal) | at most 17.5 mW | 17.12 mW typical (clock 3.38, sequential 5.78, combinational 7.96); goals check passes | 21.43 mW | release-1.2 (tile) |
| Top power at sign-off (goal) | at most 176 mW | 171.36 mW typical, each tile counted at its own 17.12 mW; goals check passes | 198.87 mW | release-1.2 (top) |
| Standard cells of both levels under the workload (goal, power script) | at most 158 mW | 153.43 mW typical (top 50.63, six tiles 102.80); fast 184.44 mW; zero-delay activity, glitch power left out | 181.00 mW | release-1.2 (idle power) |
| SRAMs under the workload (estimate) | none | 36.31 mW edge-counted, 18.03 mW as the timer gives them (fast 49.19 and 25.62) | 36.31 and 18.03 | release-1.2 (idle power) |
| Idle power | at most 15% of workload | 3.67 mW, 2.39% (2.37% slow, 2.44% fast); the tiles' upper trees run at idle | 1.33% | release-1.2 (idle power) |
| Tile cells | 32,000 (16,000 planned) | 19,389 at synthesis, 20,608 placed and routed | 20,996 and 22,086 | release-1.2 (tile) |
| Top's own cells | 20,000 (10,000 planned) | 6,927 at synthesis, 20,781 placed and routed | 6,937 and 21,625 | release-1.2 (top) |
| Whole block, placed cells | about 106,000 (plan) | 6 x 20,608 + 20,781 = 144,429 | 154,141 | release-1.2 |
| Die areas | tile 513,400 um2, top 11,128,000 um2 | tile 482,413 um2 (693.60 x 695.52 um), top 10,743,244 um2 (3,888.00 x 2,763.18 um, aspect 1.41) | 513,312 and 11,127,425 um2 | release-1.2 |
| Utilization at RTL freeze | tile 58%, top 52% | tile 57.0% at global placement and 57.9% placed (15 of 15 items), top 51.3% and 52.0% (42 of 42 items) | 58.1% and 52.0% placed | release-1.2 (floorplan targets) |
| Tile setup and hold | slack at least 0 | +0.252 ns (slow) and +0.028 ns (fast), every corner and mode | +0.228 and +0.058 ns | release-1.2 (tile) |
| Top setup and hold | slack at least 0 | +0.940 ns (slow) and +0.081 ns (fast), every corner and mode | +0.514 and +0.081 ns | release-1.2 (top) |
| Flat setup and hold across both levels | slack at least 0 | setup +0.940 ns (slow), hold +0.081 ns (fast, both modes), dispatch hop +4.985 ns setup and +0.337 ns hold | +0.492 and +0.081 ns | release-1.2 (flat timing) |
| Flat hold with the kit's Liberty revision 0.1.4 | slack at least 0 | +0.036 ns (fast, both modes), dispatch hop +0.296 ns | not timed | flat-1.2-4 on release-1.2's layouts |
| Clock insertion, pin to any flop | at most 4.6 ns | 3.006 ns flat, skew 0.416 ns over 10,842 flops; `pclk` 1.750 ns | 3.184 ns | release-1.2 (flat timing) |
| Tile insertion and registers off the mean (DR18) | 2.0 ns share, 300 ps | mean 1.344 ns at sign-off (slow), port skew 0.150 ns; the tree report of tile-be-15, whose layout the release rebuilt, gave mean 1.411 ns, latest 1.498 ns, worst register 0.157 ns off the mean | 1.453 ns, 0.152 ns | release-1.2 (tile), tile-be-15 |
| Reset recovery and removal (DR10) | slack at least 0 | +6.239 ns (slow) and +1.010 ns (fast) | +5.846 and +1.127 ns | release-1.2 (flat timing) |
| Clock slew and port registers | 150 ps typical, 300 ps off the mean | tile clock-pin slew 49 ps, port skew 0.150 ns; top clock-pin slew 59 ps, latency 2.771 ns, port skew 0.143 ns, clocks 16 of 16 items | 57 and 71 ps | release-1.2 |
| Slew, capacitance, fanout | no violation | 0 at both levels (electrical 19 of 19 each) | 0 | release-1.2 |
| Routing, DRC (main rules), LVS | no violation | 0 router and antenna violations at both levels; main rules 0 markers at both; LVS tile 8 of 8, top 11 of 11 | 0, 0, 11 of 11 | release-1.2 |
| TopMetal2 spacing (TM2.bR) | no violation | 0 of 94 polygons | 0 of 95 | release-1.2 (own check) |
| Scan chains, shift simulation on the final netlists | every chain | tile 4 of 4 (1,470 flops), top 9 of 9 (11,428 flops) | the same | release-1.2 (scan shift) |
| Static IR drop | 3% in all (2.0% tile, 1.0% top) | tile 0.099%, top 0.119%, sum 0.218% on VDD (VSS 0.186%) | 0.1145% and 0.1087% | release-1.2 |
| Mutants and coverage, the design's own bench | 85% of 30, 70% of 20; 90% lines and branches | tile 100% and 95.0%, coverage 100% and 100%; top 96.7% and 95.0% (survivors 7 and 102), coverage 100.0% and 99.3% | 96.7% and 95.0% | release-1.2 |
| Faults of this design | each caught | tile 5 of 5; top 6 of 6 | tile 4 of 4, top 6 of 6 | release-1.2 |
| Sign-off | SIGNOFF PASS at both levels with --release | `thp_tile` SIGNOFF PASS (30 checks passed); `thp_top` SIGNOFF PASS (33 checks passed) | PASS at both | release-1.2 |

## Rebuilding an earlier release

Each release builds from its own commit in a fresh clone, with `build/` a
link to an empty folder:

    git clone REPO thp && cd thp && git checkout fd92666   # release 1.0
    make signoff RELEASE=1

    git clone REPO thp && cd thp && git checkout c1607e8   # release 1.1
    make signoff RELEASE=1

    git clone REPO thp && cd thp && git checkout ab9da13   # release 1.2
    make signoff RELEASE=1

    git clone REPO thp && cd thp && git checkout 65e75cb   # release 1.3
    make signoff RELEASE=1

The line disable ECO's patch, flow, cell script, sign-off configuration and
Makefile rules, which the main line no longer builds, are kept in
`eco/release_1.1/`, outside the build and CI. They run only at commit
c1607e8, where they lie at their own paths (`eco/release_1.1/README.md`).
Beside today's locked bench, whose copy now holds release
1.1's bench and cases, the lock check of such a rebuild reads as failed (for
release 1.0, whose bench differs) or compares release 1.1's files, because the
lock follows the main line and not the release.

## Release 1.1 (line disable)

Release 1.1 is commit c1607e8. It adds `LINE_ENABLE` (APB offset 0x010), a
per-line disable with its own handshake to the core, made as an ECO on release
1.0's routed top. Tiles, SRAMs, pins, pin order and outline are release 1.0's,
and every cell of release 1.0 keeps its place. The RTL, model, bench,
specification and interface changes were `eco/line_disable.patch`, which
`make eco-source` applied to a copy; `make eco` then edited, routed, repaired
and finished the released database (`runs/thp_top_eco.rst`). Its sign-off
configuration was `signoff/thp_top_eco.toml` (`thp_top-eco1`), with the locked
limits of `thp_top`, a `[frozen]` table against the released top and bounds
on cells added and nets routed again. These files stand at commit c1607e8
and left the main line when the patch was folded in; they are kept in
`eco/release_1.1/`.

Release 1.1, like release 1.0, lets `COEF_TONE` and the `COEF_WDATA`
registers take a write whose setup phase ends at the first or second `pclk`
edge after `presetn` rises and which a second `presetn` cuts before the
third edge, so that such a register reads the cut write's value where the
interface keeps the old one (`runs/apb_reset_write.rst`). Release 1.2
refuses that write.

One `make signoff RELEASE=1` from a fresh clone, with `build/` a link to an
empty folder and the locked limits beside the clone, built the tile, release
1.0's top and the ECO, ran `signoff run --release` on the tile and on the
ECO's configuration and then the project's own checks (run release-1.1,
`runs/release_1.1.rst`). Both ended SIGNOFF PASS: `thp_tile` with 30 checks
passed and `thp_top-eco1` with 34, the lock compared and passed at each, with
`signoff/pending` empty, and all nine steps of the run passed, the own scripts
among them. The run took 224 minutes. Every figure in the table below comes
from that run unless the row names another.

![Line disable ECO: the cells it added in red, the APB side at the west end of the spine and the masking gates in the dispatch array](runs/thp_top_eco.png)

| Target (specification) | Limit | Measured, release 1.1 | Run, commit |
| --- | --- | --- | --- |
| Results against the reference model, with masks | bit-exact | every bench run passes (top 16 of 16 items, including every one of the 16 masks, a mask change in mid-traffic and each reset in every cycle of the handshake and of a resend; tile 13 of 13) and every gate-level run (top 24 of 24, tile 20 of 20) | release-1.1, c1607e8 |
| Symbol of 2048 tones, latency | at most 2048 and 25 cycles | 2048 and 18 cycles at both levels; 18 cycles on the final netlists of both levels together | release-1.1, c1607e8 |
| Tile cells | 32,000 (16,000 planned) | 20,996 at synthesis, 22,086 placed and routed (release 1.0's tile) | release-1.1, c1607e8 |
| Top's own cells | 20,000 (10,000 planned) | 6,937 at synthesis of the patched copy (7,237 for release 1.0's RTL, which ABC maps with fewer muxes), 21,625 placed and routed (release 1.0's 21,177, 415 added, 33 antenna diodes) | release-1.1, c1607e8 |
| Whole block, placed cells | about 106,000 (plan) | 6 x 22,086 + 21,625 = 154,141 | release-1.1, c1607e8 |
| Tile setup and hold | slack at least 0 | +0.228 ns (slow) and +0.058 ns (fast), every corner and mode | release-1.1, c1607e8 |
| Top setup, slow corner | slack at least 0 | +0.514 ns, every corner and mode | release-1.1, c1607e8 |
| Top hold, fast corner | slack at least 0 | +0.081 ns, every corner and mode | release-1.1, c1607e8 |
| Flat setup and hold across both levels | slack at least 0 | setup +0.492 ns (func, slow), hold +0.081 ns (fast), dispatch hop +4.794 ns setup (slow) and +0.397 ns hold (fast) | own flat timing in release-1.1, c1607e8 |
| Core reset recovery and removal at the SRAM control registers (DR10) | slack at least 0 | recovery +5.846 ns (slow), removal +1.127 ns (fast) | own flat timing in release-1.1, c1607e8 |
| Clock insertion, pin to any flop | at most 4.6 ns | 3.184 ns flat, skew 0.480 ns over 10,842 flops; `pclk` 1.728 ns | own flat timing in release-1.1, c1607e8 |
| Clock slew | 150 ps at the typical corner | 71 ps worst (tile 57 ps) | release-1.1, c1607e8 |
| Slew, capacitance, fanout | no violation | 0 at both levels | release-1.1, c1607e8 |
| Start cells moved, removed, resized | 0 | 0, 0, 0; outline, pins, pin order and clock tree kept (24 listed additions: the 22 new flops and 2 `pclk` leaf buffers) | release-1.1 (`frozen`), c1607e8 |
| Cells added (ECO target) | at most 450 | 415 (240 masking gates, 112 copied cells, 2 leaf buffers, mask trees and repair) | release-1.1, c1607e8 |
| Nets routed again (ECO target) | at most 1,250 | 985, the 125 ruled clock nets among them | release-1.1, c1607e8 |
| Equivalence with the changed RTL | proved | equiv 6 of 6, rtl 6 of 6 | release-1.1, c1607e8 |
| Routing, DRC (main rules), LVS | no violation | 0 router and antenna violations, main rules 0 markers at both levels, LVS 11 of 11 (tile 8 of 8) | release-1.1, c1607e8 |
| Kit's extra DRC rules (left out at a release above 10,000 cells) | no violation | 0 markers over 862 rules on the ECO's GDS; density not checked | working `--only drc` run on eco-2, 43843aa |
| Utilization | tile 58%, top 52% | tile 58.1% placed (15 of 15 targets), top 52.8% final (42 of 42 targets) | own check in release-1.1, c1607e8 |
| TopMetal2 spacing (TM2.bR) | no violation | 0 of 95 polygons | own check in release-1.1, c1607e8 |
| Scan chains, shift simulation on the final netlists | every chain | tile 4 of 4 (1,470 flops), top 9 of 9 (11,428 flops) | own scan shift in release-1.1, c1607e8 |
| Static IR drop | 3% in all (2.0% tile, 1.0% top) | tile 0.1145%, top 0.1087%, sum 0.2232% on VDD (VSS 0.1978%) | release-1.1, c1607e8 |
| Idle power | at most 15% of workload | idle 2.40 mW against 181.00 mW under the workload (1.33%), standard cells of both levels at the typical corner (1.37% slow, 1.36% fast) | own idle power in release-1.1, c1607e8 |
| Power at full load (no limit) | none | sign-off 198.87 mW at the typical corner (each tile at 21.43 mW, SRAMs estimated); standard cells of both levels 181.00 mW (top 52.25 mW, six tiles 128.76 mW) and SRAMs 36.31 mW (estimate); slow 150.36 and 27.13 mW, fast 218.40 and 49.19 mW | release-1.1, c1607e8 |
| Mutants caught, the design's own bench | 85% of 30, 70% of 20 in control | tile 96.7% and 95.0%, top 96.7% and 95.0% (on the patched copy) | release-1.1, c1607e8 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.4% | release-1.1, c1607e8 |
| Faults of this design | each caught | tile 4 of 4, top 6 of 6 (release 1.0's four and DR14, DR15) | release-1.1, c1607e8 |
| Sign-off | SIGNOFF PASS at both levels | `thp_tile` SIGNOFF PASS (30 checks passed), `thp_top-eco1` SIGNOFF PASS (34 checks passed) | release-1.1, c1607e8 |

## Release 1.0

Release 1.0 is commit fd92666. One `make signoff RELEASE=1` from a fresh
clone, with `build/` a link to an empty folder, built both levels from RTL to
GDS and the hand-off set, ran `signoff run --release` at both levels and then
the project's own checks (run release-1.0, `runs/release_1.0.rst`).
Both levels ended SIGNOFF PASS: `thp_tile` with 29 checks passed and
`thp_top` with 32, with `signoff/pending` empty, and all seven steps of the
run passed, the own scripts among them.

Release 1.0 has the fault of a write cut by a second `presetn` in the reset
window that the Release 1.1 section describes; release 1.2 refuses that write.

Closed in this release: both levels through layout at the outlines fixed at
RTL freeze, the top's scan threaded behind the tiles so that every macro input
keeps its RTL net, the final stage's ECO on the extracted route (proved on
top-be-9, see `runs/thp_top_route.rst`), the faults of this design in
sign-off's fault check, the stand-alone hand-off set with the top's models in
`models/`, and the measured power and latency. What is open or left out is
listed under Status.

## RTL freeze

Release 1.2 is a new RTL freeze, from commit 901401e. Its outlines were
derived from the measured placed cell areas as at release 1.0's freeze: the
tile core is 673.44 x 672.84 um (58.0% from tile-be-10's 262,640 um2, die
693.60 x 695.52 um) and the top core 3,807.36 x 2,680.02 um (52.0% from
top-be-10's 298,585 um2 with the new tile outlines, die 3,888.00 x
2,763.18 um, aspect 1.41), with 29.76 um channels between tiles
(`runs/thp_tile_gating.rst`, `runs/thp_top_gating.rst`).

Release 1.0's RTL was frozen from commit edff548, where the outlines were derived from
the measured placed cell areas: the tile core is 694.56 x 695.52 um (57.9%,
die 714.72 x 718.20 um) and the top core 3,870.72 x 2,732.94 um (51.9% at the
floorplan, die 3,951.36 x 2,816.10 um, aspect 1.40) with 29.76 um channels
between tiles. Later RTL changes need a reason from a report, a review or a
failing test. The line disable of release 1.1 and the tile clock gating of
release 1.2 are such changes, each from a reviewed plan (design review, DR14
to DR21). The derivation is in the specification
(Floorplan) and the runs in `runs/thp_tile_freeze.rst` and
`runs/thp_top_cts.rst`.

## Release 1.0: targets and measured results

| Target (specification) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Symbol of 2048 tones | at most 2048 cycles | 2048 cycles at both levels | release-1.0 (bench), fd92666 |
| Latency, tone accepted to output | at most 25 cycles | 18 cycles in the RTL bench at both levels; 18 cycles on the final netlists of both levels together | release-1.0, fd92666 |
| Results against the reference model | bit-exact | every bench run passes (top 14 of 14 items, tile 13 of 13 items) and every gate-level run (top 20 of 20, tile 20 of 20) | release-1.0, fd92666 |
| Tile cells | 32,000 (16,000 planned) | 20,996 at synthesis, 22,086 placed and routed | release-1.0, fd92666 |
| Top's own cells | 20,000 (10,000 planned) | 7,237 at synthesis, 21,177 placed and routed | release-1.0, fd92666 |
| Whole block, placed cells | about 106,000 (plan) | 6 x 22,086 + 21,177 = 153,693 | release-1.0, fd92666 |
| Die areas (outlines fixed at RTL freeze) | tile 513,400 um2, top 11,128,000 um2 | tile 513,312 um2 (714.72 x 718.20 um), top 11,127,425 um2 (3,951.36 x 2,816.10 um) | release-1.0, fd92666 |
| Tile utilization at RTL freeze | 58% | 58.1% placed | `scripts/check_floorplan.tcl` in release-1.0, 15 of 15 items, fd92666 |
| Top utilization (cells plus SRAM and tile outlines over core) | 52% | 52.0% placed | `scripts/check_floorplan.tcl` in release-1.0, 42 of 42 items, fd92666 |
| Tile setup, slow corner | slack at least 0 | +0.228 ns, every corner and mode | release-1.0, fd92666 |
| Tile hold, fast corner | slack at least 0 | +0.058 ns, every corner and mode | release-1.0, fd92666 |
| Top setup, slow corner | slack at least 0 | +0.524 ns, every corner and mode | release-1.0, fd92666 |
| Top hold, fast corner | slack at least 0 | +0.081 ns, every corner and mode | release-1.0, fd92666 |
| Flat setup and hold across both levels | slack at least 0 | setup +0.502 ns (func, slow), hold +0.081 ns (fast), dispatch hop +4.855 ns setup (slow) and +0.393 ns hold (fast) | `make flat-timing` in release-1.0, fd92666 |
| Core reset recovery and removal at the SRAM control registers (DR10) | slack at least 0 | recovery +5.887 ns (slow), removal +1.116 ns (fast), on the 3 reset pins released from the core reset synchronizer | `make flat-timing` in release-1.0, fd92666 |
| Clock insertion delay, pin to any flop | at most 4.6 ns | 3.182 ns flat to the worst `clk` flop, skew 0.472 ns over 10,835 flops; `pclk` 1.715 ns | `make flat-timing` in release-1.0, fd92666 |
| Tile clock insertion (share of the cap) | 2.0 ns | 1.453 ns, skew 0.192 ns | `make clock-report` on tile-be-9, 72d3cfa (the release rebuilt the same tile) |
| Top trunk to the tile clock pins (share of the cap) | 2.3 ns | 1.801 ns on average, placement parasitics; not measured again since | clock tree stage of top-be-4, 816006a |
| Routing | no violation | 0 overflow, 0 router and 0 antenna violations at both levels; sign-off routing and antenna pass at both levels | release-1.0, fd92666 |
| Design rules | no violation | main rules 0 markers at both levels; the command leaves out the extra rules and density at a release over 10,000 cells (tile extra rules 0 markers in tile-so-6, 72d3cfa, on the same tile) | release-1.0, fd92666 |
| TopMetal2 spacing (TM2.bR) on the top's GDS | no violation | 0 of 95 polygons | `scripts/check_tm2_spacing.py` in release-1.0, fd92666 |
| Scan chains, shift simulation on the final netlists | every chain | tile 4 of 4 chains (1,470 flops), top 9 of 9 (11,406 flops) pass | `scripts/scan/scan_shift.sh` in release-1.0, fd92666 |
| Idle power | at most 15% of workload | idle 2.31 mW against 180.31 mW under the workload (1.28%), standard cells of both levels at the typical corner (1.32% slow, 1.31% fast) | `scripts/power/idle_power.sh` in release-1.0, fd92666 |
| Power at full load (no limit) | none | standard cells 180.31 mW (top 51.56 mW, six tiles 128.75 mW) and SRAMs 36.31 mW (estimate) at the typical corner; slow 149.75 and 27.13 mW, fast 217.62 and 49.19 mW | `scripts/power/idle_power.sh` and sign-off power in release-1.0, fd92666 |
| Static IR drop | 3% in all (2.0% tile, 1.0% top) | tile 0.1145%, top 0.1086%, sum 0.223% on VDD (VSS 0.197%) | release-1.0, fd92666 |
| Mutants caught, the design's own bench | 85% of 30, 70% of 20 in control | tile 96.7% and 95.0%, top 96.7% and 95.0% | release-1.0, fd92666 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.3% | release-1.0, fd92666 |
| Faults of this design | each caught | tile 4 of 4, top 4 of 4 | release-1.0, fd92666 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (29 checks passed), top SIGNOFF PASS (32 checks passed) | release-1.0, fd92666 |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, its unit tests and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `tests/xprop/` | four-state simulation in Icarus |
| `tests/faults/` | faults of this design that sign-off plants (patches and damaged inputs) |
| `tests/antenna/` | the probe layouts on which the strict antenna check must fail or pass |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library (`flow/lib`) and per-level stage scripts |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration per level and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `models/` | the top's LEF and slow and fast Liberty, generated by `make handoff` and `make models` |
| `runs/` | run records and layout pictures |
| `eco/` | ECOs of earlier releases, kept outside the build and CI with the commit at which they run |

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
--early` and the floorplan target check, the top's synthesis with `signoff
run --early` on its netlist. It ends with a line `N passed, N failed`.

## Building

    make final gds views BLOCK=thp_tile    # 4 threads, 20 minutes here from RTL (release-1.2)
    make final gds handoff BLOCK=thp_top   # 8 threads, about 70 minutes here from RTL (release-1.2)
    make flat-timing                        # both levels' final netlists and SPEFs
    make signoff RELEASE=1                  # both levels from RTL, signoff --release at both, own checks
    make models BLOCK=thp_top               # copies the top's built LEF and Liberty into models/release_1.3/

Each stage writes `build/BLOCK/N_stage.odb` and is redone only when the
content of its inputs changes. Each level runs at a pinned thread count,
since placement and routing repeat exactly only at the same count (release
1.0 rebuilt the tile and the top with the same figures as tile-be-9 and
top-be-9, and release 1.2 the tile with tile-be-15's). The top's route stage
read different global-route slack before repair in two runs on the same
clock-tree database (-3.458 and -3.098 ns), so its global route is not
exactly repeatable; the routed results of two such runs were not compared. `make handoff` collects the GDS, LEF, Liberty at every corner,
netlist, per-corner SPEF and stand-alone SDC of each mode of a level in
`build/BLOCK/handoff/`; the integration notes describe the set.

## Status

Closed: specification, interface, design review, reference model, RTL of both
levels, testbenches, constraints, both levels through scan, clock tree,
routing, the final stage's ECO, fill and GDS, the project's own checks
(floorplan and grid targets, scan shift simulation, flat timing with
insertion and reset recovery, power at every corner with idle ratio,
gate-level latency and the workload goal, the power breakdown by unit and
group, IR-drop sum, TopMetal2 spacing), the faults of this design, the
hand-off set with stand-alone SDCs and the committed models, CI with
coverage, release 1.0, release 1.1 with the line disable ECO, the fold of
release 1.1 into the main line, release 1.2's tile clock gating, outlines
and layouts of both levels, the APB slave that takes no access while held in
reset, release 1.2 with its release run, and release 1.3's antenna diodes at
every tile and SRAM edge with the strict antenna check at both levels, and
its release run.

Open items stand in `tb/pending`, not in
`signoff/pending`, while the bench is locked, because the locked copy holds
its own pending list and the command reads only one; it is empty.

Left out or not run, and weaknesses, with reasons:

- The top's power was not changed in release 1.2. The breakdown shows about
  7 mW that holding the dispatch bus to the row without a tone could save
  (estimate, `runs/power_recovery.rst`); it was not tried, since it puts
  gates on the dispatch hop, and the goals are met without it.
- The CI run's function checks build the locked release 1.1 bench four times
  (bench and mutants at each level). A build takes 30 to 48 minutes on this
  machine under load, so CI takes about 85 minutes, far over its aim of 20.
- Two top mutants survive the locked bench (release-1.2 and release-1.3): the clock
  inverted at the CLK pin of one tile's `u_gate_y1` gate (survivor 7, new
  with the group gates), and `u_ready_reset_sync.stage[0]` stuck at 1
  (survivor 102); one tile control mutant survives it, `res_valid` never
  reset (survivor 107). The bench is held equal to its locked copy, so no
  test can be added for them in this change. Both levels' mutant checks
  still pass their bars.
- The top's excepted endpoints rose from 2,640 (top-so-5) to 3,302 on release
  1.2's build and are 3,292 on release 1.3's, with the same constraints; the
  cause was not traced (`runs/signoff_runs.rst`).
- The tile's hold margin at sign-off is +0.027 ns (fast corner), on the input
  register's D pins, which take the port buffers directly with no hold
  multiplexer in front (tile-so-7).
- The kit's extra DRC rules and the density rules at the release, which the
  command leaves out for a design of over 10,000 cells. The top also sets
  `[decks] extra_rules = false` for its working runs, and they have not run on
  its 1.2 or 1.3 layouts. On the tile of release 1.3 the extra rules ran in a
  working run (tile-lvs-1.3, 862 rules, 0 markers). Density has not been
  checked at either level.
- Sign-off's antenna check reads tiles and SRAMs through their LEFs only, so
  the project's strict check of the kit's deck (`scripts/check_antenna_strict.py`)
  stands in for the metal and gates inside them. It lets a cumulative metal
  ratio of up to 220 stand, as the command's notes allow for this deck; in
  release 1.3 one top net, `stage_point[58]` into the repair buffer
  `wire20848`, reads 200.1 on Metal3, which check_antennas passes. The check
  takes about 20 minutes on the top and runs only in `make signoff`, not in
  CI.
- The top's clock-pin slew at sign-off rose from 59 ps (release 1.2) to
  100 ps in release 1.3, against the 150 ps limit. The worst pin, the clock
  of `command_data[144]$_DFF_P_`, hangs on a branch net of the
  `u_coef_access.payload_clock` tree (`clknet_3_6_0_…`) beside four leaf
  buffers, 224 um from the `sg13g2_buf_16` that drives it, as the tree
  builder placed it (read from the final database); the tree was left as
  built.
- One SRAM input, `A_DIN[31]` of `bank[1].slice[0]`, has no diode on its own
  net: the final stage put a buffer beside the pin for its slew, and the
  diode stayed on the net ahead of that buffer.
- The strict check read 821.0 on Metal3 for the `tile[4]` net of release
  1.2's top rebuilt from its release commit, where the report of that layout
  gave 575. The top's route is not exactly repeatable (see Building), so the
  two layouts need not be equal; the same three tiles' nets failed in both.
- The lock check read N/A in release 1.0's run, whose clone had no locked
  files beside it; release 1.1's run had them and the lock passed at both
  configurations.
- `scripts/power/idle_power.sh` makes the bench's `dut` port signals public
  for Verilator 5.046, whose tracing pass otherwise stops on the release 1.1
  gate-level bench; the workaround depends on the bench's structure.
- DR11: the planted fault is caught only because the flag's timing moves by
  two edges. The hazard itself, an asynchronous flag sampled differently by
  two flops, is seen by no check (design review, DR11).
- Sign-off's gate-level runs of the top take the tiles as RTL. The final
  netlists of both levels are simulated together only by
  `scripts/power/idle_power.sh` (workload and idle, latency 18 cycles).
- The flow and sign-off time the standard cells with the Liberty of the
  OpenROAD flow scripts' platform (revision 0.1.3). With the kit's own
  revision 0.1.4, top-be-8 read −0.003 ns of hold at the fast corner, and
  release 1.2's layouts read +0.036 ns flat at the fast corner (flat-1.2-4);
  releases 1.0, 1.1 and 1.3 have not been timed with it.
- SRAM power and timing rest on the kit's SRAM models and are estimates; the
  kit's fast SRAM model is characterized at −55 C.
- Reset recovery and removal are timed in functional mode only; in shift
  mode `test_mode` bypasses the synchronizer.
- Each tile's `res_valid` output fans out to the collector's select. In the
  released top its net has 2 to 53 pins (buffers and antenna diodes
  included) and the electrical check passes at the loads, but the tile's
  timing view sets no capacitance limit on the output, so the pin's own load
  is not judged.
- The scan stitching code is repeated between the two levels.

