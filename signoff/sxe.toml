# Sign-off configuration of the sxe block
include = "signoff/sxe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/sxe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sxe/base/6_final.odb"
gds = "build/flow/results/asap7/sxe/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sxe_shift.sdc"]

# Project models of the macros, which overwrite on write
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains between scan_in and scan_out"

# Ports that the function leaves unread or constant
[[allow]]
what = "unread_input"
names = ["s_axis_left_tlast", "s_axis_hist_tlast", "s_axis_field_tlast", "s_axis_left_tdata[120]", "s_axis_left_tdata[121]", "s_axis_left_tdata[122]", "s_axis_left_tdata[123]", "s_axis_left_tdata[124]", "s_axis_left_tdata[125]", "s_axis_left_tdata[126]", "s_axis_left_tdata[127]", "s_axis_hist_tdata[120]", "s_axis_hist_tdata[121]", "s_axis_hist_tdata[122]", "s_axis_hist_tdata[123]", "s_axis_hist_tdata[124]", "s_axis_hist_tdata[125]", "s_axis_hist_tdata[126]", "s_axis_hist_tdata[127]", "s_axis_field_tdata[34]", "s_axis_field_tdata[35]", "s_axis_field_tdata[36]", "s_axis_field_tdata[37]", "s_axis_field_tdata[38]", "s_axis_field_tdata[39]", "s_axis_field_tdata[40]", "s_axis_field_tdata[41]", "s_axis_field_tdata[42]", "s_axis_field_tdata[43]", "s_axis_field_tdata[44]", "s_axis_field_tdata[45]", "s_axis_field_tdata[46]", "s_axis_field_tdata[47]", "s_axis_field_tdata[48]", "s_axis_field_tdata[49]", "s_axis_field_tdata[50]", "s_axis_field_tdata[51]", "s_axis_field_tdata[52]", "s_axis_field_tdata[53]", "s_axis_field_tdata[54]", "s_axis_field_tdata[55]", "s_axis_field_tdata[56]", "s_axis_field_tdata[57]", "s_axis_field_tdata[58]", "s_axis_field_tdata[59]", "s_axis_field_tdata[60]", "s_axis_field_tdata[61]", "s_axis_field_tdata[62]", "s_axis_field_tdata[63]"]
reason = "input tlast is not read because the beat counts define a band, and the unused bits of input beats are ignored by definition"

[[allow]]
what = "constant_output"
names = ["m_axis_left_tdata[120]", "m_axis_left_tdata[121]", "m_axis_left_tdata[122]", "m_axis_left_tdata[123]", "m_axis_left_tdata[124]", "m_axis_left_tdata[125]", "m_axis_left_tdata[126]", "m_axis_left_tdata[127]", "m_axis_right_tdata[120]", "m_axis_right_tdata[121]", "m_axis_right_tdata[122]", "m_axis_right_tdata[123]", "m_axis_right_tdata[124]", "m_axis_right_tdata[125]", "m_axis_right_tdata[126]", "m_axis_right_tdata[127]"]
reason = "bits 127:120 of an output beat are zero by definition"

[power]
mode = "func"

# Budgets that the specification leaves to the constraints
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctl_rst_n"
modes = ["func"]
input_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4705]
output_ns = [0.0, 0.4705]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
