include = ["signoff/pdi_top.limits.toml", "signoff/pdi_top_bumps.toml"]
design = "designs/pdi_top.json"
patience = 4

# The flow variant: base, eco for the database after the full-route ECO,
# eco2 and eco3 for the databases after the next two ECOs, eco4 after the
# clock ECO and eco5 after the repair on its extraction
[vars]
variant = "eco5"

[files]
synth = "build/pdi_top/results/asap7/pdi_top/base/1_2_yosys.v"
odb = "build/pdi_top/results/asap7/pdi_top/$variant/6_final.odb"
gds = "build/pdi_top/results/asap7/pdi_top/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro_models/fakeram7_64x28.sv"]

[[macro]]
name = "pdi_slice"
lef = "build/pdi_slice/abstract/pdi_slice.lef"
gds = "build/pdi_slice/results/asap7/pdi_slice/eco/6_final.gds"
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
# scan pins keep 700 ps outside in both modes; the channel wire to slice 3
# takes up to 350 ps of them and the chip gets 200 ps. The top's own chains get 550 ps in function, and every other port in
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

# Constant outputs
# A decoded normal component is a multiple of 2^-11 no larger than 1, so its
# FP32 value has at most 12 significant bits and the low 12 fraction bits of
# every normal in a beat are 0 (interface, section Normals). The return
# crossbar carries only the live bits, so these port bits are tied.
[[allow]]
what = "constant_output"
names = [
  "vtxp_data[96]",
  "vtxp_data[97]",
  "vtxp_data[98]",
  "vtxp_data[99]",
  "vtxp_data[100]",
  "vtxp_data[101]",
  "vtxp_data[102]",
  "vtxp_data[103]",
  "vtxp_data[104]",
  "vtxp_data[105]",
  "vtxp_data[106]",
  "vtxp_data[107]",
  "vtxp_data[128]",
  "vtxp_data[129]",
  "vtxp_data[130]",
  "vtxp_data[131]",
  "vtxp_data[132]",
  "vtxp_data[133]",
  "vtxp_data[134]",
  "vtxp_data[135]",
  "vtxp_data[136]",
  "vtxp_data[137]",
  "vtxp_data[138]",
  "vtxp_data[139]",
  "vtxp_data[160]",
  "vtxp_data[161]",
  "vtxp_data[162]",
  "vtxp_data[163]",
  "vtxp_data[164]",
  "vtxp_data[165]",
  "vtxp_data[166]",
  "vtxp_data[167]",
  "vtxp_data[168]",
  "vtxp_data[169]",
  "vtxp_data[170]",
  "vtxp_data[171]",
  "vtxp_data[304]",
  "vtxp_data[305]",
  "vtxp_data[306]",
  "vtxp_data[307]",
  "vtxp_data[308]",
  "vtxp_data[309]",
  "vtxp_data[310]",
  "vtxp_data[311]",
  "vtxp_data[312]",
  "vtxp_data[313]",
  "vtxp_data[314]",
  "vtxp_data[315]",
  "vtxp_data[336]",
  "vtxp_data[337]",
  "vtxp_data[338]",
  "vtxp_data[339]",
  "vtxp_data[340]",
  "vtxp_data[341]",
  "vtxp_data[342]",
  "vtxp_data[343]",
  "vtxp_data[344]",
  "vtxp_data[345]",
  "vtxp_data[346]",
  "vtxp_data[347]",
  "vtxp_data[368]",
  "vtxp_data[369]",
  "vtxp_data[370]",
  "vtxp_data[371]",
  "vtxp_data[372]",
  "vtxp_data[373]",
  "vtxp_data[374]",
  "vtxp_data[375]",
  "vtxp_data[376]",
  "vtxp_data[377]",
  "vtxp_data[378]",
  "vtxp_data[379]",
  "vtxp_data[512]",
  "vtxp_data[513]",
  "vtxp_data[514]",
  "vtxp_data[515]",
  "vtxp_data[516]",
  "vtxp_data[517]",
  "vtxp_data[518]",
  "vtxp_data[519]",
  "vtxp_data[520]",
  "vtxp_data[521]",
  "vtxp_data[522]",
  "vtxp_data[523]",
  "vtxp_data[544]",
  "vtxp_data[545]",
  "vtxp_data[546]",
  "vtxp_data[547]",
  "vtxp_data[548]",
  "vtxp_data[549]",
  "vtxp_data[550]",
  "vtxp_data[551]",
  "vtxp_data[552]",
  "vtxp_data[553]",
  "vtxp_data[554]",
  "vtxp_data[555]",
  "vtxp_data[576]",
  "vtxp_data[577]",
  "vtxp_data[578]",
  "vtxp_data[579]",
  "vtxp_data[580]",
  "vtxp_data[581]",
  "vtxp_data[582]",
  "vtxp_data[583]",
  "vtxp_data[584]",
  "vtxp_data[585]",
  "vtxp_data[586]",
  "vtxp_data[587]",
  "vtxp_data[720]",
  "vtxp_data[721]",
  "vtxp_data[722]",
  "vtxp_data[723]",
  "vtxp_data[724]",
  "vtxp_data[725]",
  "vtxp_data[726]",
  "vtxp_data[727]",
  "vtxp_data[728]",
  "vtxp_data[729]",
  "vtxp_data[730]",
  "vtxp_data[731]",
  "vtxp_data[752]",
  "vtxp_data[753]",
  "vtxp_data[754]",
  "vtxp_data[755]",
  "vtxp_data[756]",
  "vtxp_data[757]",
  "vtxp_data[758]",
  "vtxp_data[759]",
  "vtxp_data[760]",
  "vtxp_data[761]",
  "vtxp_data[762]",
  "vtxp_data[763]",
  "vtxp_data[784]",
  "vtxp_data[785]",
  "vtxp_data[786]",
  "vtxp_data[787]",
  "vtxp_data[788]",
  "vtxp_data[789]",
  "vtxp_data[790]",
  "vtxp_data[791]",
  "vtxp_data[792]",
  "vtxp_data[793]",
  "vtxp_data[794]",
  "vtxp_data[795]"
]
reason = "the low 12 fraction bits of the three normal components in a beat are always 0"

# Unread inputs
# The slave tells IDLE and BUSY from NONSEQ and SEQ by htrans[1] alone, and
# treats NONSEQ and SEQ alike (interface, section AHB-Lite slave).
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells an active transfer; NONSEQ and SEQ are served alike"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req", "u_csr.ack"]
reason = "request and acknowledge of the AHB handshake, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_resets.u_core_sync.meta", "u_resets.u_fab_core_sync.meta"]
reason = "the core reset pin, released through the core domain's synchronizer and seen by the fabric side through a synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_csr.rdata_hold"]
to = ["u_ahb_slave.hrdata"]
reason = "read data held in the core domain from before the acknowledge rises until the handshake ends; the slave loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.wdata_hold", "u_ahb_slave.word_hold", "u_ahb_slave.write_hold"]
reason = "address, write flag and write data held in the fabric domain from before the request rises until the handshake ends; the core side acts on the synchronized request"
