include = "signoff/galeforce_pce.limits.toml"
design = "eco/design.json"

[vars]
synth_dir = "build/eco/synth"
views = "build/eco/flow/views"
base_views = "build/flow/views"

[files]
synth = "$synth_dir/galeforce_pce.v"
def = "$views/galeforce_pce.def"
gds = "$views/galeforce_pce.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/tb/models/fakeregfile_128x64.v"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "raw resets enter two-flop reset synchronizers on D, one in each domain for the core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level"]
reason = "request level from reg_clk into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.ack_level"]
reason = "acknowledge level from core_clk into the register port's two-flop synchronizer, which the synchronized core reset also clears"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_we", "u_register_port.request_addr", "u_register_port.request_wdata"]
reason = "held while the request level is high, and captured by the core only after the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_dropped"]
reason = "the mark that the host dropped its request since the core reset changes only while reg_req is low or the core reset is seen on reg_clk, and the core takes it only into access_stale, with the held fields, after the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_control.read_data"]
reason = "held until the request falls, and captured by the register port only on the rise of the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches stand where a scan chain passes from reg_clk to core_clk flip-flops"

# Release 1.4.1 is the routed database of release 1.4 with a metal-only change
[frozen]
start = "$base_views/galeforce_pce.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["_000223_", "_022087_", "_022090_", "_031867_", "_032004_", "_055423_", "_073890_", "eco_read_data_0_hold_n", "eco_read_data_0_next", "eco_revision_lower_n", "eco_revision_upper_n"]
reason = "the nets of the edit list eco/edit_list.txt, routed again by the change: the four new nets from the spare gates' outputs, the tie nets _031867_ and _032004_ of u_spare_31 that lose spare inputs, and _000223_, _022087_, _022090_, _055423_ and _073890_, which gain a spare input; each new connection to a spare gate's M1 pin needs a new V1 via, which the comparison counts on M1 and V1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
