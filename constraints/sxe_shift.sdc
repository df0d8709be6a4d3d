# SXE scan shift mode

set shift_period 10000

# Tester clock on both ports, in phase
create_clock -name clk -period $shift_period [get_ports clk]

# ctl_clk carries the same tester clock, so it is generated from clk and
# both clocks stay one timing domain, as in functional mode.
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 1 [get_ports ctl_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock ports may arrive up to 20 ps apart, so chains and paths that
# cross between the clocks carry that skew on top of the ordinary uncertainty.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -setup 50 -from [get_clocks ctl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -hold 28 -from [get_clocks ctl_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# scan_en is 1 for the whole test on the tester, but it is not held by case
# analysis here: OpenSTA passes no clock edge through a clock gate whose SE is
# held at 1, which would leave every gated flop untimed. With scan_en free,
# each flop behind a gate has its clock, and both its D and its SI paths are
# timed at the shift period.

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival ctl_clk]

proc set_port_budget {clock budget ports} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $budget $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# Scan chain ends
set_port_budget $core_clock 2000 {scan_en scan_in[*] scan_out[*]}

# Functional ports are held by the tester during shift. They keep a loose
# budget so that every input and output has a reference clock.
set_port_budget $core_clock 2000 {s_axis_left_* s_axis_hist_* s_axis_field_* m_axis_left_* m_axis_right_* rst_n}
set_port_budget $control_clock 2000 {s_axil_* ctl_rst_n}
