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

# The start is the final database of the frozen build. The ECO adds cells
# and may resize the start cells whose nets take new loads; it moves no
# start cell.
[frozen]
start  = "$build/route/final.odb"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "PENDING"

# ==================================================================
# Goals
# ==================================================================

# Bounds from the size of the patch (specification 10.4)
[[goal]]
figure = "cells_added"
max    = 650

[[goal]]
figure = "cells_removed"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 0

# ==================================================================
# Constant outputs
# ==================================================================

[[allow]]
what   = "constant_output"
names  = ["ahb_hrdata[31]",
          "dma_tgt_data[0]", "dma_tgt_data[1]", "dma_tgt_data[2]",
          "dma_tgt_data[3]", "dma_tgt_data[28]", "dma_tgt_data[29]",
          "dma_tgt_data[30]", "dma_tgt_data[31]", "dma_tgt_data[32]",
          "dma_tgt_data[33]", "dma_tgt_data[34]", "dma_tgt_data[35]",
          "dma_tgt_data[36]", "dma_tgt_data[37]", "dma_tgt_data[38]",
          "dma_tgt_data[39]", "dma_tgt_data[40]", "dma_tgt_data[41]",
          "dma_tgt_data[42]", "dma_tgt_data[43]", "dma_tgt_data[68]",
          "dma_tgt_data[69]", "dma_tgt_data[70]", "dma_tgt_data[71]",
          "dma_tgt_data[72]", "dma_tgt_data[73]", "dma_tgt_data[74]",
          "dma_tgt_data[75]", "dma_tgt_data[76]", "dma_tgt_data[77]",
          "dma_tgt_data[78]", "dma_tgt_data[79]"]
reason = "no register field uses read-data bit 31, and a target record carries a zero error field and an estimate whose low four bits are zero (interface specification, sections 2.2 and 3.2)"
