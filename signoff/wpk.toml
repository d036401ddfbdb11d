# Laon-WPK sign-off configuration
include = "signoff/wpk.limits.toml"
design = "design.json"
patience = 3

# Where the flow leaves its results; -D points a run at a saved copy
[vars]
synth_dir = "build/wpk/synth"
layout_dir = "build/wpk/layout"

[files]
synth = "$synth_dir/wpk.v"
def = "$layout_dir/6_final.def"
gds = "$layout_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wpk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wpk_shift.sdc"]

# Own models: the kit ships none for the fakeram7 macros
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.v"]

# Block share of the static drop: half of the specification's 3%
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# The project's own bounds on the clock tree and hold repair, against route-10 (runs record signoff-10)
[[goal]]
figure = "cell_area_um2"
max = 21220

[[goal]]
figure = "power_mw"
max = 175.7

[[goal]]
figure = "setup_slack_ns"
min = 0.0252

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"

# Clocks, resets and test controls, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Functional ports during scan shift keep their functional budgets or more
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.gate_meta", "u_core_reset.gate_sync"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.gate_meta", "u_apb_reset.gate_sync"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.core_request", "u_core_regs.apb_acknowledge", "u_core_reset.reset_sync"]
reason = "request and acknowledge levels of the APB handshake, and the core's reset state seen by the APB slave"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.core_address", "u_apb_slave.core_write", "u_apb_slave.core_wdata"]
reason = "held by the APB slave while its request is up; the core reads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.apb_rdata", "u_core_regs.apb_error"]
reason = "held by the core while its acknowledge is up, except that a core reset raises the one error bit; the APB slave reads them only on the synchronized acknowledge"

# Inputs that the specification gives no use
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "addresses are of 32-bit words, so the byte offset is ignored; the slave starts on apb_psel and answers only after the handshake into clk, which always falls in the access phase"
