include = "signoff/gpifo_part.limits.toml"
design = "designs/gpifo_part.json"
patience = 4

[files]
synth = "build/gpifo_part/synth.v"
def = "build/gpifo_part/final.def"
gds = "build/gpifo_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gpifo_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpifo_part.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets assert asynchronously and release through a synchronizer in their own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# Partition port budgets, derived in the specification: every port is
# registered on both sides, so each side gets half of the core period.
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
