# ============================================================================
# fcvt_eco.toml : sign-off configuration of ECO 1.1 on release 1.0
# ============================================================================

name    = "fcvt-eco"
include = ["signoff/fcvt.limits.toml", "flow/power_sources.toml", "signoff/fcvt_block.toml"]
design  = "build/eco/src/design.json"

# The same power run as release 1.0 (fcvt.toml)
[vars]
workload   = "test=workload"
power_mode = "convert"
power_from = "power_from_ns"
power_to   = "power_to_ns"

[power]
workload = "$workload"
mode     = "$power_mode"
from_ns  = "$power_from"
to_ns    = "$power_to"

# The patched RTL (make eco-src), its netlist from the same synthesis
# script, and the layout of the ECO stage (make eco)
[files]
synth = "build/eco/synth/fcvt.v"
def   = "build/flow/results/asap7/fcvt/eco/6_final.def"
gds   = "build/flow/results/asap7/fcvt/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------

# The start is the routed database of release 1.0. The logic of pk_idle
# changes by design, so netlist and logic are not kept.
[frozen]
start  = "build/flow/results/asap7/fcvt/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_pack._11566_", "u_pack._11625_", "u_pack._11626_", "u_pack._11648_", "u_pack._11974_",
          "u_pack._12382_", "u_pack._12385_", "u_pack._12499_", "u_pack._12500_", "u_pack._12501_",
          "u_pack._13689_", "u_pack._13859_", "u_pack._13862_", "u_pack._13900_", "u_pack._14837_",
          "u_pack._14838_", "u_pack._14839_"]
reason = """the 17 u_pack gates formed release 1.0's pk_idle and drive nothing once the clamp takes the new \
cone, so the ECO removes them; the 5 u_power gates that it resizes behind the clamp keep their places, \
so placement needs no entry for them"""

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_moved"
max    = 0

# recorded, with no bound
[[goal]]
figure = "nets_rerouted"
