include = "signoff/thp_top.limits.toml"
design = "designs/thp_top.json"
# The top is about five times the tile in cells and eleven times in area, so
# every tool gets three times its time-out.
patience = 3

[files]
synth = "build/thp_top/synth/thp_top.v"
odb = "build/thp_top/final/thp_top.odb"
gds = "build/thp_top/final/thp_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "thp_tile"
lef = "build/thp_tile/views/thp_tile.lef"
gds = "build/thp_tile/final/thp_tile.gds"
lib = { slow = "build/thp_tile/views/thp_tile_slow.lib", typical = "build/thp_tile/views/thp_tile_typ.lib", fast = "build/thp_tile/views/thp_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/thp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thp_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# HAND-OFF MODELS
# The top's abstract and timing views of the current release, kept in models/
# for chip integration beside those of earlier releases
[[rebuilt]]
committed = "models/release_1.3/thp_top.lef"
built = "build/thp_top/views/thp_top.lef"

[[rebuilt]]
committed = "models/release_1.3/thp_top_slow.lib"
built = "build/thp_top/views/thp_top_slow.lib"

[[rebuilt]]
committed = "models/release_1.3/thp_top_fast.lib"
built = "build/thp_top/views/thp_top_fast.lib"

# The kit's extra DRC rules are left out at the top, as the command does at a
# release for a design of over 10,000 cells. On the 11.1 mm2 top they ran for
# over 80 minutes on one core in run top-so-2 (five of their six decks clean
# on top-be-4's GDS, the sixth unfinished when the run was stopped). The main
# rules run in full, and the tile runs the extra rules too.
[decks]
extra_rules = false

# POWER GOAL
# Six tiles at their goal save about 23.6 mW of release 1.1's 198.87 mW, the
# top's own figure (typical corner, zero-delay activity, glitch power left
# out). The timer carries about half the SRAM power, so this figure is
# compared only with its own earlier values.
[[goal]]
figure = "power_mw"
max = 176

# Sustained window of the workload run, after the coefficient load over APB
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Budgets for the ports and modes that the specification's limits leave out:
# APB in shift as in func, and every other port (scan, test, resets) at the
# tone interface's budget.
[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are whole 32-bit words, so the byte offset within a word is ignored"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge", "run_enable", "request", "line_acknowledge", "line_request"]
reason = "two-flop synchronizers of the command and line enable handshakes and of the run enable"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage", "u_core_flag_sync.stage", "u_ready_reset_sync.stage"]
reason = "the core reset is synchronized into clk for the core and into pclk for the core-in-reset flag"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage"]
reason = "the APB reset is synchronized into pclk"

[[crossing]]
scheme = "qualified"
from = ["read_data"]
to = ["u_apb_slave.coef_rdata"]
reason = "read data held by the core while its acknowledge is high, copied on pclk once the synchronized acknowledge reads 1"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_tone", "request_data"]
to = ["command_write", "command_tone", "command_data"]
reason = "command payload held on pclk while the request is high, copied on clk once the synchronized request reads 1"

[[crossing]]
scheme = "qualified"
from = ["line_payload"]
to = ["line_mask"]
reason = "line enable value held on pclk while its request is high, copied into the core mask once the synchronized request reads 1"

# FAULTS OF THIS DESIGN
# DR2 dispatch gate closes with a disp_load bit set
[[fault]]
patch = "tests/faults/dispatch_gate_strands_load.patch"
fails = "bench:run/test=gaps,seed=2"

# DR12 copied command kept over presetn completes the next command
[[fault]]
patch = "tests/faults/stale_command_after_apb_reset.patch"
fails = "bench:run/test=reset_apb,seed=7"

# DR11 core-in-reset flag read without its two extra pclk flops
[[fault]]
patch = "tests/faults/core_flag_unstaged.patch"
fails = "bench:run/test=reset_core,seed=5"

# DR14 run enable from CTRL.ENABLE alone, without the in-step flag
[[fault]]
patch = "tests/faults/line_enable_without_in_step.patch"
fails = "bench:run/test=line_reset,seed=12"

# DR15 a LINE_ENABLE write completes on a resend's acknowledge
[[fault]]
patch = "tests/faults/line_enable_completes_on_resend.patch"
fails = "bench:run/test=line_reset,seed=12"

# TM2.bR TopMetal2 piece 4 um beside a wide strap
[[fault]]
name = "tm2_close_strap"
build = "python3 tests/faults/tm2_close_strap.py"
command = "python3 scripts/check_tm2_spacing.py build/thp_top/final/thp_top.gds"
says = "space 4.000"
needs = ["build/thp_top/final/thp_top.gds"]
