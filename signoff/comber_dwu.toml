# ------------------------------------------------------------------------------
# comber_dwu.toml : sign-off configuration of the flat block
# ------------------------------------------------------------------------------

include = ["signoff/comber_dwu.limits.toml", "signoff/comber_dwu.common.toml"]
design  = "design.json"

# About 165,000 placed cells: every tool gets four times its time-out
patience = 4

# The layout stage is a variable, so that a check can be tried early on an
# earlier database (-D layout=3_place).
[vars]
layout = "6_final"

[files]
synth = "build/flow/results/asap7/comber_dwu/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/comber_dwu/base/$layout.odb"
gds   = "build/flow/results/asap7/comber_dwu/base/6_final.gds"

