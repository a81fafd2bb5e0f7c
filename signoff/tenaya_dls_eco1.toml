# ------------------------------------------------------------------
# tenaya_dls_eco1.toml
# Sign-off configuration of the clipped-count ECO
# ------------------------------------------------------------------

include = ["signoff/tenaya_dls.limits.toml", "signoff/tenaya_dls.power.toml", "signoff/tenaya_dls.common.toml"]
design  = "$build/eco1/design.json"
patience = 4

# The patched sources, their synthesis and the ECO'd layout lie under
# the build folder's eco1, written by make eco1
[vars]
build = "build"

[files]
synth = "$build/eco1/synth/tenaya_dls.v"
odb   = "$build/eco1/route/final.odb"
gds   = "$build/eco1/route/final.gds"

# ==================================================================
# Frozen layout
# ==================================================================

[frozen]
start  = "$build/route/final.odb"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["ECO1_FILL_*"]
reason = "PENDING"
