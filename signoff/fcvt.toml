# ============================================================================
# fcvt.toml : sign-off configuration of the flit converter
# ============================================================================

include = ["signoff/fcvt.limits.toml", "flow/power_sources.toml", "signoff/fcvt_block.toml"]

# release 1.0's RTL and bench with the patches of eco/ (make eco-src)
design  = "build/eco/src/design.json"

# The power run and its window: the full-rate DRS workload in convert mode.
# The always-on rail's second run takes the bypass workload with -D
# (runs/power_fcvt.rst).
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

# the patched RTL's netlist (make eco-synth) and its layout (make layout)
[files]
synth = "build/eco/synth/fcvt.v"
def   = "build/flow/results/asap7/fcvt/v14/6_final.def"
gds   = "build/flow/results/asap7/fcvt/v14/6_final.gds"
