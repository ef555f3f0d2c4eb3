# ----------------------------------------------------------------------
# stp_top.toml    Sign-off configuration of the top level
# ----------------------------------------------------------------------

# The feed points of the IR run are generated from the grid and the
# bump array of the integration notes (make sources).
include = ["signoff/stp_top.limits.toml", "signoff/stp_top_power.toml"]
design  = "designs/stp_top.json"

[vars]
views = "views"

[files]
synth = "build/flow/stp_top/synth.v"
odb   = "build/flow/stp_top/final.odb"
gds   = "build/flow/stp_top/final.gds"

# Run-time kit without the withdrawn 256x128 SRAM (scripts/kit_setup.sh)
[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef", "build/kit/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["build/kit/asap7/gds/asap7sc7p5t_28_*_220121a.gds"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/stp_top_func.sdc", "constraints/stp_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stp_top_shift.sdc", "constraints/stp_top.sdc"]

# ----------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------

# Scan ports split the functional cycle with the tester's side.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5

# Clock and reset pins have a driver only. The resets are bounded by
# set_max_delay as asynchronous inputs.
[[timing.port]]
name       = "clk_*"
modes      = ["func"]
driver     = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name       = "rst_*"
modes      = ["func"]
driver     = "BUFx2_ASAP7_75t_L"

# In shift mode every port keeps its functional delay against the 10 ns
# clocks, so the shortest of them bounds all.
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_ns   = [0, 0.430]
output_ns  = [0, 0.430]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The kit's model ORs writes into the old word, so the project's own
# model is used, which replaces the word and keeps the X behaviour.
[[macro]]
name  = "fakeram_256x64"
lef   = "build/kit/asap7/lef/fakeram_256x64.lef"
lib   = "build/kit/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["model/fakeram_256x64.v"]

# The partition, hardened once and placed four times, by the views of its
# routed database (one corner a session). CI routes no partition, so its
# early run of the top passes -D views=abstract, the placed partition's.
[[macro]]
name = "stp_engine"
lef  = "build/flow/stp_engine/$views/stp_engine.lef"
gds  = "build/flow/stp_engine/final.gds"
lib  = { slow = "build/flow/stp_engine/$views/stp_engine_SS.lib", typical = "build/flow/stp_engine/$views/stp_engine_TT.lib", fast = "build/flow/stp_engine/$views/stp_engine_FF.lib" }

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from     = ["u_register_cdc*request_level", "u_register_cdc*flush_level"]
gated_by = ["u_core_reset.rst_sync_n"]
reason   = "register handshake levels from clk_reg, each into a two-flop synchronizer of clk_core; the clk_core domain's synchronized reset clears the flush synchronizer, which the check sees in shift mode, where the clock gates' SE pins held at 0 leave the scan multiplexers on their enable nets free"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_cdc*ack_level", "u_register_cdc*flush_ack_level"]
reason = "acknowledge levels from clk_core, each into a two-flop synchronizer of clk_reg"

[[crossing]]
scheme = "qualified"
from   = ["u_register_cdc*held_write", "u_register_cdc*held_address", "u_register_cdc*held_wdata"]
reason = "held access fields, loaded in clk_reg when an access starts and taken into clk_core only after the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_register_cdc*response_data"]
reason = "read data, held in clk_core from completion and taken into clk_reg only after the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous reset pins, each retimed for assertion and release by two flops of its own domain; rst_core_n also clears the AXI read port's two-flop synchronizer at once, whose flops retime its release and have no scan multiplexer, so the crossing is there in shift mode too"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# The chains reach the partitions' scan_in pins only after synthesis. A
# partition reads those pins only in shift, which its own sign-off proves
# with scan_en low, so they are held low in both netlists here.
[[inserted]]
hold   = { scan_en = 0, "u_engine*/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after synthesis and stitched into sixteen chains by location, each through one partition chain, after global placement"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "tile reads start on a 16-byte beat and take at most three beats, so the low four address bits and the top six length bits are always 0"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the scan lockup latch (DLLx1, transparent while its clk_reg clock is low) between the clk_reg flops that open one chain and the chain's clk_core flops, added by the flow's scan stitching so that shift hold does not depend on the skew between the two trees; the chain that holds the clk_reg flops follows from placement"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port addresses 32-bit words, so the two byte-offset bits of its byte address are ignored"

# ----------------------------------------------------------------------
# Goals beyond the locked ones
# ----------------------------------------------------------------------

# Corner read from the engine's request flop to its return flop, without
# contention, as the top bench derives it from two passes
[[goal]]
figure = "bench_round_trip_cycles"
max    = 6
