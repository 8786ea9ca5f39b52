# times in ps, capacitances in fF

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reg_clk
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
set_case_analysis 0 [get_ports test_mode] ;# reset synchronizers in use
# The flow sets SCAN_ENABLE_FREE and leaves scan_en free, so that hold is also repaired on the shift paths.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en] ;# shift off
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they take twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# port budgets, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_outside -max 2500 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 2500 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# activation, weight and result streams
set stream_inputs [get_ports {s_act_axis_tdata* s_act_axis_tuser* s_act_axis_tvalid s_act_axis_tlast
  s_wgt_axis_tdata* s_wgt_axis_tvalid s_wgt_axis_tlast m_res_axis_tready}]
set stream_outputs [get_ports {s_act_axis_tready s_wgt_axis_tready m_res_axis_tdata* m_res_axis_tvalid
  m_res_axis_tlast}]
set_input_delay {*}$core_outside -max 450 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 400 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# test ports
set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set bit 0} {$bit < 39} {incr bit} {
  set core_scan_inputs [concat $core_scan_inputs [get_ports "scan_in\[$bit\]"]]
  set core_scan_outputs [concat $core_scan_outputs [get_ports "scan_out\[$bit\]"]]
}
# The scan ports carry nothing while scan_en and test_mode are 0. They keep a tenth of the period
# here so that the paths stay bounded; shift mode times the chains at 100 MHz.
set_input_delay {*}$core_outside -max 100 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
# scan_en is left free in the flow but switches only in shift, at a tenth of this clock, so there it
# is given the whole period.
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
  set_multicycle_path 10 -setup -from [get_ports scan_en] ;# flow only: scan_en moves at the shift clock, 100 MHz
  set_multicycle_path 9 -hold -from [get_ports scan_en] ;# flow only: hold stays on the launch edge
  # Each scan output is gated with scan_en, which every sign-off mode holds by case analysis, so the
  # gate's side input reaches the register port's chain output across clocks only in the flow.
  set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[39]}] ;# flow only: scan_en static at sign-off
}
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$register_outside -max 500 [get_ports {scan_in[39]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$register_outside -max 500 [get_ports {scan_out[39]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[39]}]

# asynchronous resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] ;# asserted asynchronously into the reset synchronizers
set_false_path -hold -from [get_ports {rst_n reg_rst_n}] ;# no hold relation to either clock

# clock domain crossings, register to register
# The clocks are named rather than their registers, because the scan swap replaces every flop after
# synthesis and a list of registers would be lost in the flow's copy of the constraints.
set core_clock [get_clocks clk]
set register_clock [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from $core_clock -to $register_clock ;# synchronized, or held by the handshake
set_max_delay 1000 -ignore_clock_latency -from $register_clock -to $core_clock ;# synchronized, or held by the handshake
set_false_path -hold -from $core_clock -to $register_clock ;# asynchronous clocks
set_false_path -hold -from $register_clock -to $core_clock ;# asynchronous clocks
