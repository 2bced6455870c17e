include = "signoff/thp_tile.limits.toml"
design = "designs/thp_tile.json"

[files]
synth = "build/thp_tile/synth/thp_tile.v"
odb = "build/thp_tile/final/thp_tile.odb"
gds = "build/thp_tile/final/thp_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/thp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thp_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Tile contract alone, where the outputs are seen while res_valid is low
[[extra_bench]]
top = "thp_tile_tb"
files = ["tb/thp_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=sustained +seed=1",
  "+test=gaps +seed=2",
  "+test=extreme +seed=3",
  "+test=reset +seed=4",
  "+test=reset +seed=5",
]

# PORT BUDGETS
# The first entry that matches a port and mode binds, so the scan ports' shift
# entry comes first. In shift they get 16.0 ns of the 40 ns period on each
# side, because the top threads tile chains into each other across the spine.
# Every other port, and the scan ports in func, take the dispatch hop's and
# the collector's 6.0 ns (specification, Timing budgets).
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained window of the workload run, after the coefficient load over APB
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# FAULTS OF THIS DESIGN
# DR1 g0 read from the input register after the 6-cycle reload
[[fault]]
patch = "tests/faults/tile_value_lifetime.patch"
fails = "bench:run/test=workload,seed=1"

# DR2 tile gate closes at T13 with res_valid set
[[fault]]
patch = "tests/faults/tile_gate_strands_valid.patch"
fails = "bench:run/test=gaps,seed=2"

# Group gate of y0 enabled one edge late (release 1.2 review, lesser points)
[[fault]]
patch = "tests/faults/tile_group_gate_late.patch"
fails = "bench:run/test=workload,seed=1"

# Scan chain of the final netlist skips one flop
[[fault]]
name = "scan_skip_flop"
build = "python3 tests/faults/scan_skip_flop.py"
command = "scripts/scan/scan_shift.sh thp_tile --threads 2"
says = "flops on no chain"
needs = ["build/thp_tile/final/thp_tile.v"]

# Tile pin res_valid moved to the north edge
[[fault]]
name = "pin_north_edge"
build = "openroad -exit -no_init tests/faults/pin_north_edge.tcl"
command = "openroad -exit -no_init -db build/thp_tile/2_place.odb scripts/check_floorplan.tcl"
says = "FAIL every signal pin on the south edge"
needs = ["build/thp_tile/2_place.odb"]

# POWER GOAL
# Release 1.2 gates each register group that loads once or twice per tone.
# Each tile is to save about 4 mW of release 1.1's 21.43 mW (typical corner,
# zero-delay activity of the workload, glitch power left out).
[[goal]]
figure = "power_mw"
max = 17.5
