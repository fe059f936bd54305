include = ["signoff/mdx_top.limits.toml", "signoff/mdx_top.bumps.toml"]
design = "design.json"
patience = 3

[vars]
base = "build/flow_top/results/asap7/mdx_top/base"
flow = "build/flow_top/results/asap7/mdx_top/fix"
part_views = "build/flow_part/views"

[files]
synth = "$base/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mdx_top.sdc"]
vars = { CLK_PERIOD_PS = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/mdx_top.sdc"]
vars = { CLK_PERIOD_PS = "10000" }

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "mdx_part"
lef = "$part_views/mdx_part.lef"
gds = "$part_views/mdx_part.gds"
lib = { slow = "$part_views/mdx_part_slow.lib", typical = "$part_views/mdx_part_typical.lib", fast = "$part_views/mdx_part_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous port resets, each taken into its clock by a two-stage synchroniser before any register uses it"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["reg_req", "u_reg_port.acknowledge"]
reason = "four-phase handshake between reg_clk and clk, request into clk and acknowledge into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata", "u_reg_port.read_data"]
reason = "request fields and read data are held stable by the handshake and taken only on an edge of the synchronised request or acknowledge"

# Static inputs
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held at 1 in scan test and at 0 in operation, never changed while a clock runs"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains after synthesis, so scan_in and scan_out are only tied in the RTL"
