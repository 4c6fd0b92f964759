# USB endpoint engine sign-off
include = ["signoff/usb_ep_engine.limits.toml", "signoff/crossings.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# The final database; an earlier stage's can stand in for the logic checks
# (signoff run ... -D odb=build/flow/9_cts.odb --only crossings)
[vars]
odb = "build/final/usb_ep_engine.odb"

[files]
synth = "build/flow/1_synth.v"
odb = "$odb"
gds = "build/final/usb_ep_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# In the test modes the register port's flops run on clk_scan through the test
# clock mux, so the port keeps the register bus's 4 ns budget against that clock.
[[timing.port]]
name = "cfg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# In shift every flop runs on clk_scan, so the packer and link ports keep the
# test controller's 4 ns budget against that clock.
[[timing.port]]
name = "pk_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lnk_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# In functional mode the scan pins keep the test controller's budget on clk_scan.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The clock and reset ports are driven like every other input. Resets carry no
# budget of their own, because set_max_delay bounds them into each synchronizer.
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

# Chains 1 to 15 are stitched through the scan flops' SI pins after global
# placement, and the RTL ties their outputs low, so the netlists are compared
# with scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains 1 to 15 are stitched by the flow after global placement, and the RTL ties their outputs low"
