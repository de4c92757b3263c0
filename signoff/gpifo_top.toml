include = "signoff/gpifo_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/gpifo_top/synth.v"
def = "build/gpifo_top/final.def"
gds = "build/gpifo_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gpifo_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpifo_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "gpifo_part"
lef = "build/gpifo_part/views/gpifo_part.lef"
gds = "build/gpifo_part/final.gds"
lib = { slow = "build/gpifo_part/views/gpifo_part_slow.lib", typical = "build/gpifo_part/views/gpifo_part_typical.lib", fast = "build/gpifo_part/views/gpifo_part_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets assert asynchronously and release through a synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.request", "u_ring_stop.acknowledge"]
reason = "the ring stop's request and acknowledge pass between ring_clk and clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.field_addr", "u_ring_stop.field_write", "u_ring_stop.field_wdata"]
reason = "the ring side holds the request fields from the request until the acknowledge returns, and the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.result_data", "u_ring_stop.result_error"]
reason = "the core holds the result while the acknowledge is up, and the ring side takes it only after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"
