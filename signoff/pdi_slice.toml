include = "signoff/pdi_slice.limits.toml"
design = "designs/pdi_slice.json"
patience = 2

# The flow variant: base, or eco for the database after the ECO stage
[vars]
variant = "eco"

[files]
synth = "build/pdi_slice/results/asap7/pdi_slice/base/1_2_yosys.v"
odb = "build/pdi_slice/results/asap7/pdi_slice/$variant/6_final.odb"
gds = "build/pdi_slice/results/asap7/pdi_slice/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro_models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["sdc/pdi_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/pdi_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enable are added by the flow after synthesis"

# Port budgets of the slice in all four contexts: every input comes from a
# register at the bend and every output goes into one. The bend keeps 700 ps
# of the 1000 ps hop for its register and the wire through the channels, and
# the slice 300 ps for its port register beside the pin.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Constant outputs
# A decoded normal component is a multiple of 2^-11 no larger than 1, so its
# FP32 value has at most 12 significant bits and the low 12 fraction bits of
# every normal in a beat are 0 (interface, section Normals).
[[allow]]
what = "constant_output"
names = [
  "ret_data[96]",
  "ret_data[97]",
  "ret_data[98]",
  "ret_data[99]",
  "ret_data[100]",
  "ret_data[101]",
  "ret_data[102]",
  "ret_data[103]",
  "ret_data[104]",
  "ret_data[105]",
  "ret_data[106]",
  "ret_data[107]",
  "ret_data[128]",
  "ret_data[129]",
  "ret_data[130]",
  "ret_data[131]",
  "ret_data[132]",
  "ret_data[133]",
  "ret_data[134]",
  "ret_data[135]",
  "ret_data[136]",
  "ret_data[137]",
  "ret_data[138]",
  "ret_data[139]",
  "ret_data[160]",
  "ret_data[161]",
  "ret_data[162]",
  "ret_data[163]",
  "ret_data[164]",
  "ret_data[165]",
  "ret_data[166]",
  "ret_data[167]",
  "ret_data[168]",
  "ret_data[169]",
  "ret_data[170]",
  "ret_data[171]"
]
reason = "the low 12 fraction bits of the three normal components in a beat are always 0"
