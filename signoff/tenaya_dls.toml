# ------------------------------------------------------------------
# tenaya_dls.toml
# Sign-off configuration of the tenaya_dls block
# ------------------------------------------------------------------

include = ["signoff/tenaya_dls.limits.toml", "signoff/tenaya_dls.power.toml", "signoff/tenaya_dls.common.toml"]
design  = "design.json"
patience = 4

# The power grid stage writes the bump feed points (power.sources), and
# the floorplan check compares them with the committed copy. A snapshot
# of a run is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/synth/tenaya_dls.v"
odb   = "$build/route/final.odb"
gds   = "$build/route/final.gds"

# ==================================================================
# Power
# ==================================================================

# Power, and the static drop from it, are taken over the span of the
# workload run in which the engine runs its passes while both pixel
# streams flow. The run prints the span's ends as figures.
[power]
from_ns = "peak_from_ns"
to_ns   = "peak_to_ns"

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
