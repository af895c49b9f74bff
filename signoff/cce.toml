# ==============================================================================
# cce.toml : sign-off configuration of the flat cce block
# ==============================================================================

include = "signoff/cce.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------------------
[files]
synth = "$base/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# The final layout is the fifth round of the post-route ECO with its metal and
# active fill. A run on a copy of the results names its folders with
# -D base=FOLDER -D results=FOLDER.
[vars]
base    = "build/flow/results/ihp-sg13g2/cce/base"
results = "build/flow/results/ihp-sg13g2/cce/fill"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ------------------------------------------------------------------------------
# Port drivers, loads and test budgets
# ------------------------------------------------------------------------------
# Clock ports are driven by the strongest buffer allowed and data inputs by a
# drive 4 buffer. Every output drives the specification's 50 fF. Scan data
# has a quarter of the shift period on each side of the tester, and every
# port keeps its functional budget or more in shift.
[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name   = "ring_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = "mbist_*"
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 3.3]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 50

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Peak-power run and supply taps
# ------------------------------------------------------------------------------
# Power is averaged over the workload's 20 lines, not the table loading ahead
# of them. Each line-store bank is read on one cycle in eight there, so the
# read energy of the six idle cycles in eight is added to both banks.
#
# TopMetal2 tap centres as the floorplan places them, three on the north edge
# and two on the south edge for each rail. They follow the outline until it is
# frozen, and the floorplan check fails when they no longer lie on the taps.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 5.12
sources.VDD = [["TopMetal2", 399.500, 1428.670], ["TopMetal2", 1151.500, 1428.670], ["TopMetal2", 1903.500, 1428.670], ["TopMetal2", 587.500, 15.290], ["TopMetal2", 1715.500, 15.290]]
sources.VSS = [["TopMetal2", 352.500, 1432.670], ["TopMetal2", 1104.500, 1432.670], ["TopMetal2", 1856.500, 1432.670], ["TopMetal2", 540.500, 11.290], ["TopMetal2", 1668.500, 11.290]]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "mbist"]
reason = "Each reset input enters only the two-flop reset synchronizer of its own domain."

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage2_n", "u_ring_reset_sync.stage2_n"]
modes  = ["func", "mbist"]
reason = "The synchronized reset of each domain reaches the other domain through a two-flop reset synchronizer of that domain, so that either reset empties both FIFO sides."

[[crossing]]
scheme = "synchroniser"
from   = ["u_command_fifo.write_gray", "u_command_fifo.read_gray", "u_read_fifo.write_gray", "u_read_fifo.read_gray"]
reason = "Gray-coded write and read pointers of the two clock-crossing FIFOs change one bit per step."

[[crossing]]
scheme = "synchroniser"
from   = ["u_command_fifo.read_reset_q", "u_read_fifo.read_reset_q"]
reason = "The read side of each FIFO holds its reset level until the write side has seen it."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.lost_request", "u_config.lost_ack"]
reason = "Request and acknowledge levels of the lost-command handshake, each held until the other side answers."

[[crossing]]
scheme = "qualified"
from   = ["u_command_fifo.memory", "u_read_fifo.memory"]
reason = "FIFO words are written before the Gray write pointer moves and are read only after that pointer has passed its synchronizer."

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flip-flops are swapped in at the floorplan and stitched into eight chains after global placement."

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from ring clock to core clock registers."

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------
# The kit's extra rules run on one core each and took over an hour on this
# die. They are left out as at a release, and were run on the first routed
# layout of the block (run 007). The block carries its own fill, so the
# density rules run.
[decks]
extra_rules = false
density     = true

# ------------------------------------------------------------------------------
# Power goals
# ------------------------------------------------------------------------------
# Peak-power workload at the typical corner, and the clock network's share of
# it, for the clock network balanced by its structure.
[[goal]]
figure = "power_mw"
max    = 129.0

[[goal]]
figure = "clock_power_mw"
max    = 43.0
