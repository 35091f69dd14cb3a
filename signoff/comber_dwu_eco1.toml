# ------------------------------------------------------------------------------
# comber_dwu_eco1.toml : sign-off configuration of ECO 1 on release 1.0
# ------------------------------------------------------------------------------

include = ["signoff/comber_dwu.limits.toml", "signoff/comber_dwu.common.toml"]
name    = "comber_dwu_eco1"
design  = "eco/design.json"

# About 165,000 placed cells: every tool gets four times its time-out
patience = 4

[files]
synth = "build/flow/results/asap7/comber_dwu/eco1/1_2_yosys.v"
odb   = "build/flow/results/asap7/comber_dwu/eco1/6_final.odb"
gds   = "build/flow/results/asap7/comber_dwu/eco1/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen against release 1.0
# ------------------------------------------------------------------------------

# The excepted cells are the old drivers of the four nets that take new
# functions, and the gates that fed only them. eco/eco1_patch.py names them
# in build/flow/results/asap7/comber_dwu/eco1/eco1_patch.json.
[frozen]
start  = "build/flow/results/asap7/comber_dwu/base/6_final.odb"
keep   = ["ports", "pin_order", "pins", "outline", "clock_tree", "placement"]
except = ["_192286_", "_192288_", "_192290_", "_192291_", "_195215_", "_195216_", "_195221_", "_273234_"]
reason = "release 1.0's final database; the ECO removes the gates that drove the START term, its inverse, the request's data input and the bus state's ERROR decision, and adds the size check's gates"

# Plan: about 20 new gates, and their nets routed again. The plan's first
# bound on nets routed again, 120, counted only the nets that the edit
# touches (88 in run R17). The detailed router also moves the neighbours that
# it rips up to clear the faults of its first pass: 113 on the third patch in
# a trial route this session (Comber-DWU ECO 1: Camera Size Check at START, section 3.1), about 205 nets in all, so
# the plan now bounds the figure at 250.
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250
