# ----------------------------------------------------------------------
# stp_engine.toml    Sign-off configuration of the cascade engine
# ----------------------------------------------------------------------

# The feed points of the IR run are generated from the top's grid
# (make sources), since the partition is fed only where the top's M8
# straps cross it.
include = ["signoff/stp_engine.limits.toml", "signoff/stp_engine_power.toml"]
design  = "designs/stp_engine.json"

[files]
synth = "build/flow/stp_engine/synth.v"
odb   = "build/flow/stp_engine/final.odb"
gds   = "build/flow/stp_engine/final.gds"

# Run-time kit without the withdrawn 256x128 SRAM (scripts/kit_setup.sh)
[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef", "build/kit/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["build/kit/asap7/gds/asap7sc7p5t_28_*_220121a.gds"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/stp_engine_func.sdc", "constraints/stp_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stp_engine_shift.sdc", "constraints/stp_engine.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Dispatcher, load, reset and scan ports split the cycle with the top.
[[timing.port]]
name       = "*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5

# Bank returns leave a top register and cross the top on a wire.
[[timing.port]]
name       = "bank_rsp_*"
input_pct  = [0, 60]

[[timing.port]]
name       = "bank_credit"
input_pct  = [0, 60]

# Bank requests leave from flops, and the top decodes them in the same cycle.
[[timing.port]]
name       = "bank_req_*"
output_pct = [0, 65]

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

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after synthesis and stitched into four chains by location after global placement"

# ----------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------

# The feature format uses bits 88:0 of the 128-bit load word, and the
# feature store keeps only those, so bits 127:89 are reserved and unread.
[[allow]]
what   = "unread_input"
names  = ["feat_wr_data[89]", "feat_wr_data[90]", "feat_wr_data[91]", "feat_wr_data[92]", "feat_wr_data[93]", "feat_wr_data[94]", "feat_wr_data[95]", "feat_wr_data[96]", "feat_wr_data[97]", "feat_wr_data[98]", "feat_wr_data[99]", "feat_wr_data[100]", "feat_wr_data[101]", "feat_wr_data[102]", "feat_wr_data[103]", "feat_wr_data[104]", "feat_wr_data[105]", "feat_wr_data[106]", "feat_wr_data[107]", "feat_wr_data[108]", "feat_wr_data[109]", "feat_wr_data[110]", "feat_wr_data[111]", "feat_wr_data[112]", "feat_wr_data[113]", "feat_wr_data[114]", "feat_wr_data[115]", "feat_wr_data[116]", "feat_wr_data[117]", "feat_wr_data[118]", "feat_wr_data[119]", "feat_wr_data[120]", "feat_wr_data[121]", "feat_wr_data[122]", "feat_wr_data[123]", "feat_wr_data[124]", "feat_wr_data[125]", "feat_wr_data[126]", "feat_wr_data[127]"]
reason = "bits 127:89 of the feature load word are reserved in the feature format; the feature store keeps bits 88:0"
