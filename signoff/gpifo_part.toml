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
