# ============================================================================
# tbu.toml: sign-off configuration of the tbu block
# ============================================================================

include = ["signoff/tbu.limits.toml", "signoff/tbu_sources.toml"]
design  = "design.json"

[files]
synth = "build/synth/tbu.v"
def   = "build/flow/final/tbu.def"
gds   = "build/flow/final/tbu.gds"

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tbu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tbu.sdc"]

# ---- Macros -------------------------------------------------------------------

# The kit's register-file models have other ports, so every macro uses the
# project's own behavioural model
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# ---- Scan ---------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"
