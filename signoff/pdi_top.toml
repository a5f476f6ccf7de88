include = ["signoff/pdi_top.limits.toml", "signoff/pdi_top_bumps.toml"]
design = "designs/pdi_top.json"
patience = 4

[files]
synth = "build/pdi_top/results/asap7/pdi_top/base/1_2_yosys.v"
odb = "build/pdi_top/results/asap7/pdi_top/base/6_final.odb"
gds = "build/pdi_top/results/asap7/pdi_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro_models/fakeram7_64x28.sv"]

[[macro]]
name = "pdi_slice"
lef = "build/pdi_slice/abstract/pdi_slice.lef"
gds = "build/pdi_slice/results/asap7/pdi_slice/base/6_final.gds"
lib = { slow = "build/pdi_slice/abstract/pdi_slice_slow.lib", typical = "build/pdi_slice/abstract/pdi_slice_typical.lib", fast = "build/pdi_slice/abstract/pdi_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["sdc/pdi_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/pdi_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enable are added by the flow after synthesis"

# Drivers and loads of every port, and the budgets of the ports that the
# specification gives none. Chains 0 to 7 run straight into the slices, whose
# scan pins keep 550 ps outside in both modes, so the chip gets 200 ps of
# them. The top's own chains get 550 ps in function, and every other port in
# shift 2 ns of the 10 ns period.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Coverage exclusions
[[coverage.exclude]]
module = "pdi_ahb_slave"
text = ["default: begin"]
reason = "The state register of the AHB slave has six named codes of eight. The fabric reset loads IDLE and every arm loads a named code, so codes 6 and 7 can only be a power-up value before the first fabric reset edge."
