# Sign-off configuration of the sxe block
include = "signoff/sxe.limits.toml"
design = "design.json"
patience = 4

# The flow's work area and the variant of its final stages; make signoff
# passes its own with -D flow=... -D variant=eco, the timing ECO's variant
[vars]
flow = "build/flow"
variant = "base"
views = "build/views"

[files]
synth = "$flow/results/asap7/sxe/base/1_2_yosys.v"
odb = "$flow/results/asap7/sxe/$variant/6_final.odb"
gds = "$flow/results/asap7/sxe/$variant/6_final.gds"

# The timing ECO starts from the routed base and may only add buffers, clone
# gates, swap like pins and swap threshold flavours of one footprint; every
# cell of the base keeps its place. The clock tree is not kept: the ECO lifts
# the leaf buffers of late port and clk registers up their own branch, and a
# buffer that a lift leaves without a load stays in place outside the tree
# (29 such changes on run r19's ECO layout).
[frozen]
start = "$flow/results/asap7/sxe/base/5_2_route.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]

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

# Register bits that no register has
[[allow]]
what = "unread_input"
names = ["s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "no writable register has a field in bits 15:10 or 31:24, reserved bits ignore writes, so the strobe of byte 3 selects nothing"

# Responses are OKAY (00) or SLVERR (10)
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, so bit 0 of both responses is always 0"

[power]
mode = "func"

# Bump sites on the M9 straps
# Each rail has a bump every 54 um in both directions (five strap pitches), and
# the VSS array sits 30.4 um east and 27 um south of the VDD array, so that
# every 16 um pad spans two straps of its own rail. The block is fed at three
# points on each strap under a pad, one pad to a line. Strap centres are
# 6.86 + 10.8k um (VDD) and 4.86 + 10.8k um (VSS) from the die's west edge.
sources.VDD = [
  ["M9", 28.46, 34.00], ["M9", 28.46, 40.00], ["M9", 28.46, 46.00], ["M9", 39.26, 34.00], ["M9", 39.26, 40.00], ["M9", 39.26, 46.00],
  ["M9", 82.46, 34.00], ["M9", 82.46, 40.00], ["M9", 82.46, 46.00], ["M9", 93.26, 34.00], ["M9", 93.26, 40.00], ["M9", 93.26, 46.00],
  ["M9", 136.46, 34.00], ["M9", 136.46, 40.00], ["M9", 136.46, 46.00], ["M9", 147.26, 34.00], ["M9", 147.26, 40.00], ["M9", 147.26, 46.00],
  ["M9", 190.46, 34.00], ["M9", 190.46, 40.00], ["M9", 190.46, 46.00], ["M9", 201.26, 34.00], ["M9", 201.26, 40.00], ["M9", 201.26, 46.00],
  ["M9", 28.46, 88.00], ["M9", 28.46, 94.00], ["M9", 28.46, 100.00], ["M9", 39.26, 88.00], ["M9", 39.26, 94.00], ["M9", 39.26, 100.00],
  ["M9", 82.46, 88.00], ["M9", 82.46, 94.00], ["M9", 82.46, 100.00], ["M9", 93.26, 88.00], ["M9", 93.26, 94.00], ["M9", 93.26, 100.00],
  ["M9", 136.46, 88.00], ["M9", 136.46, 94.00], ["M9", 136.46, 100.00], ["M9", 147.26, 88.00], ["M9", 147.26, 94.00], ["M9", 147.26, 100.00],
  ["M9", 190.46, 88.00], ["M9", 190.46, 94.00], ["M9", 190.46, 100.00], ["M9", 201.26, 88.00], ["M9", 201.26, 94.00], ["M9", 201.26, 100.00],
  ["M9", 28.46, 142.00], ["M9", 28.46, 148.00], ["M9", 28.46, 154.00], ["M9", 39.26, 142.00], ["M9", 39.26, 148.00], ["M9", 39.26, 154.00],
  ["M9", 82.46, 142.00], ["M9", 82.46, 148.00], ["M9", 82.46, 154.00], ["M9", 93.26, 142.00], ["M9", 93.26, 148.00], ["M9", 93.26, 154.00],
  ["M9", 136.46, 142.00], ["M9", 136.46, 148.00], ["M9", 136.46, 154.00], ["M9", 147.26, 142.00], ["M9", 147.26, 148.00], ["M9", 147.26, 154.00],
  ["M9", 190.46, 142.00], ["M9", 190.46, 148.00], ["M9", 190.46, 154.00], ["M9", 201.26, 142.00], ["M9", 201.26, 148.00], ["M9", 201.26, 154.00],
]
sources.VSS = [
  ["M9", 58.86, 7.00], ["M9", 58.86, 13.00], ["M9", 58.86, 19.00], ["M9", 69.66, 7.00], ["M9", 69.66, 13.00], ["M9", 69.66, 19.00],
  ["M9", 112.86, 7.00], ["M9", 112.86, 13.00], ["M9", 112.86, 19.00], ["M9", 123.66, 7.00], ["M9", 123.66, 13.00], ["M9", 123.66, 19.00],
  ["M9", 166.86, 7.00], ["M9", 166.86, 13.00], ["M9", 166.86, 19.00], ["M9", 177.66, 7.00], ["M9", 177.66, 13.00], ["M9", 177.66, 19.00],
  ["M9", 220.86, 7.00], ["M9", 220.86, 13.00], ["M9", 220.86, 19.00], ["M9", 231.66, 7.00], ["M9", 231.66, 13.00], ["M9", 231.66, 19.00],
  ["M9", 58.86, 61.00], ["M9", 58.86, 67.00], ["M9", 58.86, 73.00], ["M9", 69.66, 61.00], ["M9", 69.66, 67.00], ["M9", 69.66, 73.00],
  ["M9", 112.86, 61.00], ["M9", 112.86, 67.00], ["M9", 112.86, 73.00], ["M9", 123.66, 61.00], ["M9", 123.66, 67.00], ["M9", 123.66, 73.00],
  ["M9", 166.86, 61.00], ["M9", 166.86, 67.00], ["M9", 166.86, 73.00], ["M9", 177.66, 61.00], ["M9", 177.66, 67.00], ["M9", 177.66, 73.00],
  ["M9", 220.86, 61.00], ["M9", 220.86, 67.00], ["M9", 220.86, 73.00], ["M9", 231.66, 61.00], ["M9", 231.66, 67.00], ["M9", 231.66, 73.00],
  ["M9", 58.86, 115.00], ["M9", 58.86, 121.00], ["M9", 58.86, 127.00], ["M9", 69.66, 115.00], ["M9", 69.66, 121.00], ["M9", 69.66, 127.00],
  ["M9", 112.86, 115.00], ["M9", 112.86, 121.00], ["M9", 112.86, 127.00], ["M9", 123.66, 115.00], ["M9", 123.66, 121.00], ["M9", 123.66, 127.00],
  ["M9", 166.86, 115.00], ["M9", 166.86, 121.00], ["M9", 166.86, 127.00], ["M9", 177.66, 115.00], ["M9", 177.66, 121.00], ["M9", 177.66, 127.00],
  ["M9", 220.86, 115.00], ["M9", 220.86, 121.00], ["M9", 220.86, 127.00], ["M9", 231.66, 115.00], ["M9", 231.66, 121.00], ["M9", 231.66, 127.00],
]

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

# Committed hand-off views, copied from make views by make views-commit.
# Rebuilt views stand in $views, the Makefile's VIEWS.
[[rebuilt]]
committed = "views/sxe.lef"
built = "$views/sxe.lef"

[[rebuilt]]
committed = "views/sxe_slow.lib"
built = "$views/sxe_slow.lib"

[[rebuilt]]
committed = "views/sxe_typical.lib"
built = "$views/sxe_typical.lib"

[[rebuilt]]
committed = "views/sxe_fast.lib"
built = "$views/sxe_fast.lib"
