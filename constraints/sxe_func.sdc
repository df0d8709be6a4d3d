# SXE functional mode

set clk_period 941

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# ctl_clk is clk divided by two outside the block, its rising edges aligned with
# those of clk, so both clocks form one timing domain and need no synchronizer.
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 2 [get_ports ctl_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The clk and ctl_clk ports may arrive up to 20 ps apart, so paths between the
# two clocks carry that skew on top of the ordinary uncertainty.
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

# Scan is off in this mode. scan_en reaches only the SE pins of scan flops and clock gates.
set_case_analysis 0 [get_ports scan_en]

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

# Compositor streams
set_port_budget $core_clock 380 {s_axis_left_*}
set_port_budget $core_clock 380 {s_axis_hist_*}

# Render engine field tiles
set_port_budget $core_clock 515 {s_axis_field_*}

# Display pipe streams, tready included
set_port_budget $core_clock 425 {m_axis_left_*}
set_port_budget $core_clock 425 {m_axis_right_*}

# Register interface
set_port_budget $control_clock 940 {s_axil_*}

# rst_n also forces every s_axis_*_tready low through one gate. The field port
# leaves 515 ps outside and the west ports 380 ps, so rst_n gets 200 ps. That
# leaves 196 ps for the short path to the north pins and 331 ps to the west edge.
set_port_budget $core_clock 200 {rst_n}
set_port_budget $control_clock 700 {ctl_rst_n}

# Scan ports carry no functional data. They are timed against clk at half the
# period so that no exception is needed, since the chain ends lie beside their pins.
set_port_budget $core_clock [expr {$clk_period / 2}] {scan_in[*] scan_out[*]}
