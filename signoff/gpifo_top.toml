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

# Each partition synchronizes both resets itself, and its own sign-off
# checks that scheme, so at the top the raw resets end on block pins.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_part*"]
reason = "each partition releases both resets through its own synchronizers, which the partition's sign-off checks"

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan chains across clock domains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

[power]
# The activity comes from the refill run, which keeps every port enqueuing,
# splitting and refilling, with its join part. The sustained workload is above
# its loss bound on most seeds, and a failing run gives no activity.
workload = "test=refill,then=refill_bound,seed=1"
# Each bump feeds the M9 straps of its net under its 16 um pad: a 13 x 12
# array at 34.56 um pitch, VDD and VSS in a checkerboard. The list is written
# by scripts/power_sources.tcl from the power stage's bump table.
sources.VDD = [
  ["M9", 32.400, 21.600], ["M9", 23.760, 21.600], ["M9", 32.400, 90.720], ["M9", 23.760, 90.720],
  ["M9", 32.400, 159.840], ["M9", 23.760, 159.840], ["M9", 32.400, 228.960], ["M9", 23.760, 228.960],
  ["M9", 32.400, 298.080], ["M9", 23.760, 298.080], ["M9", 32.400, 367.200], ["M9", 23.760, 367.200],
  ["M9", 66.960, 56.160], ["M9", 58.320, 56.160], ["M9", 66.960, 125.280], ["M9", 58.320, 125.280],
  ["M9", 66.960, 194.400], ["M9", 58.320, 194.400], ["M9", 66.960, 263.520], ["M9", 58.320, 263.520],
  ["M9", 66.960, 332.640], ["M9", 58.320, 332.640], ["M9", 66.960, 401.760], ["M9", 58.320, 401.760],
  ["M9", 101.520, 21.600], ["M9", 92.880, 21.600], ["M9", 101.520, 90.720], ["M9", 92.880, 90.720],
  ["M9", 101.520, 159.840], ["M9", 92.880, 159.840], ["M9", 101.520, 228.960], ["M9", 92.880, 228.960],
  ["M9", 101.520, 298.080], ["M9", 92.880, 298.080], ["M9", 101.520, 367.200], ["M9", 92.880, 367.200],
  ["M9", 136.080, 56.160], ["M9", 127.440, 56.160], ["M9", 136.080, 125.280], ["M9", 127.440, 125.280],
  ["M9", 136.080, 194.400], ["M9", 127.440, 194.400], ["M9", 136.080, 263.520], ["M9", 127.440, 263.520],
  ["M9", 136.080, 332.640], ["M9", 127.440, 332.640], ["M9", 136.080, 401.760], ["M9", 127.440, 401.760],
  ["M9", 170.640, 21.600], ["M9", 162.000, 21.600], ["M9", 170.640, 90.720], ["M9", 162.000, 90.720],
  ["M9", 170.640, 159.840], ["M9", 162.000, 159.840], ["M9", 170.640, 228.960], ["M9", 162.000, 228.960],
  ["M9", 170.640, 298.080], ["M9", 162.000, 298.080], ["M9", 170.640, 367.200], ["M9", 162.000, 367.200],
  ["M9", 205.200, 56.160], ["M9", 196.560, 56.160], ["M9", 205.200, 125.280], ["M9", 196.560, 125.280],
  ["M9", 205.200, 194.400], ["M9", 196.560, 194.400], ["M9", 205.200, 263.520], ["M9", 196.560, 263.520],
  ["M9", 205.200, 332.640], ["M9", 196.560, 332.640], ["M9", 205.200, 401.760], ["M9", 196.560, 401.760],
  ["M9", 239.760, 21.600], ["M9", 231.120, 21.600], ["M9", 239.760, 90.720], ["M9", 231.120, 90.720],
  ["M9", 239.760, 159.840], ["M9", 231.120, 159.840], ["M9", 239.760, 228.960], ["M9", 231.120, 228.960],
  ["M9", 239.760, 298.080], ["M9", 231.120, 298.080], ["M9", 239.760, 367.200], ["M9", 231.120, 367.200],
  ["M9", 274.320, 56.160], ["M9", 265.680, 56.160], ["M9", 274.320, 125.280], ["M9", 265.680, 125.280],
  ["M9", 274.320, 194.400], ["M9", 265.680, 194.400], ["M9", 274.320, 263.520], ["M9", 265.680, 263.520],
  ["M9", 274.320, 332.640], ["M9", 265.680, 332.640], ["M9", 274.320, 401.760], ["M9", 265.680, 401.760],
  ["M9", 308.880, 21.600], ["M9", 300.240, 21.600], ["M9", 308.880, 90.720], ["M9", 300.240, 90.720],
  ["M9", 308.880, 159.840], ["M9", 300.240, 159.840], ["M9", 308.880, 228.960], ["M9", 300.240, 228.960],
  ["M9", 308.880, 298.080], ["M9", 300.240, 298.080], ["M9", 308.880, 367.200], ["M9", 300.240, 367.200],
  ["M9", 343.440, 56.160], ["M9", 334.800, 56.160], ["M9", 343.440, 125.280], ["M9", 334.800, 125.280],
  ["M9", 343.440, 194.400], ["M9", 334.800, 194.400], ["M9", 343.440, 263.520], ["M9", 334.800, 263.520],
  ["M9", 343.440, 332.640], ["M9", 334.800, 332.640], ["M9", 343.440, 401.760], ["M9", 334.800, 401.760],
  ["M9", 378.000, 21.600], ["M9", 369.360, 21.600], ["M9", 378.000, 90.720], ["M9", 369.360, 90.720],
  ["M9", 378.000, 159.840], ["M9", 369.360, 159.840], ["M9", 378.000, 228.960], ["M9", 369.360, 228.960],
  ["M9", 378.000, 298.080], ["M9", 369.360, 298.080], ["M9", 378.000, 367.200], ["M9", 369.360, 367.200],
  ["M9", 412.560, 56.160], ["M9", 403.920, 56.160], ["M9", 412.560, 125.280], ["M9", 403.920, 125.280],
  ["M9", 412.560, 194.400], ["M9", 403.920, 194.400], ["M9", 412.560, 263.520], ["M9", 403.920, 263.520],
  ["M9", 412.560, 332.640], ["M9", 403.920, 332.640], ["M9", 412.560, 401.760], ["M9", 403.920, 401.760],
  ["M9", 447.120, 21.600], ["M9", 438.480, 21.600], ["M9", 447.120, 90.720], ["M9", 438.480, 90.720],
  ["M9", 447.120, 159.840], ["M9", 438.480, 159.840], ["M9", 447.120, 228.960], ["M9", 438.480, 228.960],
  ["M9", 447.120, 298.080], ["M9", 438.480, 298.080], ["M9", 447.120, 367.200], ["M9", 438.480, 367.200],
]
sources.VSS = [
  ["M9", 28.080, 56.160], ["M9", 19.440, 56.160], ["M9", 28.080, 125.280], ["M9", 19.440, 125.280],
  ["M9", 28.080, 194.400], ["M9", 19.440, 194.400], ["M9", 28.080, 263.520], ["M9", 19.440, 263.520],
  ["M9", 28.080, 332.640], ["M9", 19.440, 332.640], ["M9", 28.080, 401.760], ["M9", 19.440, 401.760],
  ["M9", 62.640, 21.600], ["M9", 54.000, 21.600], ["M9", 62.640, 90.720], ["M9", 54.000, 90.720],
  ["M9", 62.640, 159.840], ["M9", 54.000, 159.840], ["M9", 62.640, 228.960], ["M9", 54.000, 228.960],
  ["M9", 62.640, 298.080], ["M9", 54.000, 298.080], ["M9", 62.640, 367.200], ["M9", 54.000, 367.200],
  ["M9", 97.200, 56.160], ["M9", 88.560, 56.160], ["M9", 97.200, 125.280], ["M9", 88.560, 125.280],
  ["M9", 97.200, 194.400], ["M9", 88.560, 194.400], ["M9", 97.200, 263.520], ["M9", 88.560, 263.520],
  ["M9", 97.200, 332.640], ["M9", 88.560, 332.640], ["M9", 97.200, 401.760], ["M9", 88.560, 401.760],
  ["M9", 131.760, 21.600], ["M9", 123.120, 21.600], ["M9", 131.760, 90.720], ["M9", 123.120, 90.720],
  ["M9", 131.760, 159.840], ["M9", 123.120, 159.840], ["M9", 131.760, 228.960], ["M9", 123.120, 228.960],
  ["M9", 131.760, 298.080], ["M9", 123.120, 298.080], ["M9", 131.760, 367.200], ["M9", 123.120, 367.200],
  ["M9", 166.320, 56.160], ["M9", 157.680, 56.160], ["M9", 166.320, 125.280], ["M9", 157.680, 125.280],
  ["M9", 166.320, 194.400], ["M9", 157.680, 194.400], ["M9", 166.320, 263.520], ["M9", 157.680, 263.520],
  ["M9", 166.320, 332.640], ["M9", 157.680, 332.640], ["M9", 166.320, 401.760], ["M9", 157.680, 401.760],
  ["M9", 200.880, 21.600], ["M9", 192.240, 21.600], ["M9", 200.880, 90.720], ["M9", 192.240, 90.720],
  ["M9", 200.880, 159.840], ["M9", 192.240, 159.840], ["M9", 200.880, 228.960], ["M9", 192.240, 228.960],
  ["M9", 200.880, 298.080], ["M9", 192.240, 298.080], ["M9", 200.880, 367.200], ["M9", 192.240, 367.200],
  ["M9", 235.440, 56.160], ["M9", 226.800, 56.160], ["M9", 235.440, 125.280], ["M9", 226.800, 125.280],
  ["M9", 235.440, 194.400], ["M9", 226.800, 194.400], ["M9", 235.440, 263.520], ["M9", 226.800, 263.520],
  ["M9", 235.440, 332.640], ["M9", 226.800, 332.640], ["M9", 235.440, 401.760], ["M9", 226.800, 401.760],
  ["M9", 270.000, 21.600], ["M9", 261.360, 21.600], ["M9", 270.000, 90.720], ["M9", 261.360, 90.720],
  ["M9", 270.000, 159.840], ["M9", 261.360, 159.840], ["M9", 270.000, 228.960], ["M9", 261.360, 228.960],
  ["M9", 270.000, 298.080], ["M9", 261.360, 298.080], ["M9", 270.000, 367.200], ["M9", 261.360, 367.200],
  ["M9", 304.560, 56.160], ["M9", 295.920, 56.160], ["M9", 304.560, 125.280], ["M9", 295.920, 125.280],
  ["M9", 304.560, 194.400], ["M9", 295.920, 194.400], ["M9", 304.560, 263.520], ["M9", 295.920, 263.520],
  ["M9", 304.560, 332.640], ["M9", 295.920, 332.640], ["M9", 304.560, 401.760], ["M9", 295.920, 401.760],
  ["M9", 339.120, 21.600], ["M9", 330.480, 21.600], ["M9", 339.120, 90.720], ["M9", 330.480, 90.720],
  ["M9", 339.120, 159.840], ["M9", 330.480, 159.840], ["M9", 339.120, 228.960], ["M9", 330.480, 228.960],
  ["M9", 339.120, 298.080], ["M9", 330.480, 298.080], ["M9", 339.120, 367.200], ["M9", 330.480, 367.200],
  ["M9", 373.680, 56.160], ["M9", 365.040, 56.160], ["M9", 373.680, 125.280], ["M9", 365.040, 125.280],
  ["M9", 373.680, 194.400], ["M9", 365.040, 194.400], ["M9", 373.680, 263.520], ["M9", 365.040, 263.520],
  ["M9", 373.680, 332.640], ["M9", 365.040, 332.640], ["M9", 373.680, 401.760], ["M9", 365.040, 401.760],
  ["M9", 408.240, 21.600], ["M9", 399.600, 21.600], ["M9", 408.240, 90.720], ["M9", 399.600, 90.720],
  ["M9", 408.240, 159.840], ["M9", 399.600, 159.840], ["M9", 408.240, 228.960], ["M9", 399.600, 228.960],
  ["M9", 408.240, 298.080], ["M9", 399.600, 298.080], ["M9", 408.240, 367.200], ["M9", 399.600, 367.200],
  ["M9", 442.800, 56.160], ["M9", 434.160, 56.160], ["M9", 442.800, 125.280], ["M9", 434.160, 125.280],
  ["M9", 442.800, 194.400], ["M9", 434.160, 194.400], ["M9", 442.800, 263.520], ["M9", 434.160, 263.520],
  ["M9", 442.800, 332.640], ["M9", 434.160, 332.640], ["M9", 442.800, 401.760], ["M9", 434.160, 401.760],
]
