include = "signoff/thp_top.limits.toml"
name = "thp_top-eco1"
# The line disable is an ECO on the routed top of release 1.0. Its sources are
# release 1.0's with eco/line_disable.patch applied, in a copy that make
# writes under build/thp_top_eco/src.
design = "eco/thp_top.json"
patience = 3

[files]
synth = "build/thp_top_eco/synth/thp_top.v"
odb = "build/thp_top_eco/final/thp_top.odb"
gds = "build/thp_top_eco/final/thp_top.gds"

# RELEASE 1.0 LAYOUT
# Outline, pins, every start cell's place and the clock tree stay as released.
# The ECO adds cells and routes the nets that it touches, and the 125 clock
# nets under the trunk's non-default rule again, since a new session's router
# misreads their tapered vias.
[frozen]
start = "build/thp_top/final/thp_top.odb"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
# The clock tree gains the 22 flops of the line enable (7 on clk, 15 on pclk)
# as sinks, and two pclk leaf buffers beside the tap of the ungated APB
# leaves, which had room for only 2 of the 15 pclk flops under the fanout
# limit of 8.
except = ["line_acknowledge*", "line_mask*", "line_payload*", "line_request*", "run_enable*",
          "u_apb_slave.u_line_enable.*", "u_line_mask.*", "eco_pclk_leaf_*"]
reason = "flops added by the line enable and the two pclk leaf buffers that clock them"

# ECO TARGETS
# Cells: 240 masking gates, 112 cells of the synthesized copy's new logic
# (22 flops, 86 gates, 4 ties) and 2 pclk leaf buffers, plus an allowance of
# 96 cells (0.4 a masking gate) for the inverters and buffer trees of the four
# mask bits, which fan out to 96, 72, 48 and 24 gates, and for repair.
[[goal]]
figure = "cells_added"
max = 450

# Nets: the ECO touches about 710 nets (240 old D nets, 240 gate outputs, the
# new logic's nets and the 23 nets it reads, the mask trees, clock leaves and
# scan links), and the 125 clock nets under the non-default rule are routed
# again. The detailed router also moves neighbours of the touched nets, for
# which 415 more are allowed.
[[goal]]
figure = "nets_rerouted"
max = 1250

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
reason = "scan chains are stitched after placement, and the ECO threads its new flops into them"

[decks]
extra_rules = false

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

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
# Release 1.0's faults, planted in the patched copy through the copies of
# tests/faults that make eco-source writes with its paths.
# DR2 dispatch gate closes with a disp_load bit set
[[fault]]
patch = "build/thp_top_eco/faults/dispatch_gate_strands_load.patch"
fails = "bench:run/test=gaps,seed=2"

# DR12 copied command kept over presetn completes the next command
[[fault]]
patch = "build/thp_top_eco/faults/stale_command_after_apb_reset.patch"
fails = "bench:run/test=reset_apb,seed=7"

# DR11 core-in-reset flag read without its two extra pclk flops
[[fault]]
patch = "build/thp_top_eco/faults/core_flag_unstaged.patch"
fails = "bench:run/test=reset_core,seed=5"

# DR14 run enable from CTRL.ENABLE alone, without the in-step flag
[[fault]]
patch = "build/thp_top_eco/faults/line_enable_without_in_step.patch"
fails = "bench:run/test=line_reset,seed=12"

# DR15 a LINE_ENABLE write completes on a resend's acknowledge
[[fault]]
patch = "build/thp_top_eco/faults/line_enable_completes_on_resend.patch"
fails = "bench:run/test=line_reset,seed=12"

# TM2.bR TopMetal2 piece 4 um beside a wide strap, on the ECO's GDS
[[fault]]
name = "tm2_close_strap"
build = "python3 tests/faults/tm2_close_strap.py build/thp_top_eco/final/thp_top.gds"
command = "python3 scripts/check_tm2_spacing.py build/thp_top_eco/final/thp_top.gds"
says = "space 4.000"
needs = ["build/thp_top_eco/final/thp_top.gds"]

# HAND-OFF MODELS
# Release 1.1's abstract and timing views, kept beside release 1.0's
[[rebuilt]]
committed = "models/release_1.1/thp_top.lef"
built = "build/thp_top_eco/views/thp_top.lef"

[[rebuilt]]
committed = "models/release_1.1/thp_top_slow.lib"
built = "build/thp_top_eco/views/thp_top_slow.lib"

[[rebuilt]]
committed = "models/release_1.1/thp_top_fast.lib"
built = "build/thp_top_eco/views/thp_top_fast.lib"
