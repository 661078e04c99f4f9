# ------------------------------------------------------------------------------
# tls_record_engine.shift.sdc    scan shift mode constraints, ps and fF
# ------------------------------------------------------------------------------

set core_period  10000
set apb_period   10000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup 30 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk apb_pclk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# In shift mode scan_en selects SI on every scan flop, holds the SRAMs off and
# opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The specification's shift mode also holds test mode on.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

set west_inputs   [get_ports {pay_tvalid pay_tdata* pay_tkeep* pay_tlast pay_tuser* desc_valid desc_data*}]
set west_outputs  [get_ports {pay_tready desc_ready}]
set east_inputs   [get_ports {seg_tready}]
set east_outputs  [get_ports {seg_tvalid seg_tdata* seg_tkeep* seg_tuser* seg_tlast}]
set apb_inputs    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs   [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set test_inputs   [get_ports {scan_en test_mode}]

# The RTL declares the scan ports, but they carry chains only after stitching.
# A netlist without them, such as one from before the test ports existed,
# still reads this file, so these lookups alone are quiet.
set core_scan_inputs   [get_ports -quiet {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs  [get_ports -quiet {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_scan_inputs    [get_ports -quiet {scan_in[8]}]
set apb_scan_outputs   [get_ports -quiet {scan_out[8]}]

# ------------------------------------------------------------------------------
# Loads and drivers
# ------------------------------------------------------------------------------

set_load 4  $west_outputs
set_load 12 $east_outputs
set_load 8  $apb_outputs
set_load 8  [concat $core_scan_outputs $apb_scan_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it is derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# clk ports: west, east, test inputs and core scan chains
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set_input_delay  {*}$core_outside -max [expr 0.40 * $core_period] $west_inputs
set_input_delay  {*}$core_outside -min 0                          $west_inputs
set_output_delay {*}$core_outside -max [expr 0.45 * $core_period] $west_outputs
set_output_delay {*}$core_outside -min 0                          $west_outputs

set_input_delay  {*}$core_outside -max [expr 0.40 * $core_period] $east_inputs
set_input_delay  {*}$core_outside -min 0                          $east_inputs
set_output_delay {*}$core_outside -max [expr 0.45 * $core_period] $east_outputs
set_output_delay {*}$core_outside -min 0                          $east_outputs

set_input_delay  {*}$core_outside -max [expr 0.40 * $core_period] $test_inputs
set_input_delay  {*}$core_outside -min 0                          $test_inputs

if {[llength $core_scan_inputs]} {
    set_input_delay  {*}$core_outside -max [expr 0.40 * $core_period] $core_scan_inputs
    set_input_delay  {*}$core_outside -min 0                          $core_scan_inputs
}
if {[llength $core_scan_outputs]} {
    set_output_delay {*}$core_outside -max [expr 0.45 * $core_period] $core_scan_outputs
    set_output_delay {*}$core_outside -min 0                          $core_scan_outputs
}

# ------------------------------------------------------------------------------
# apb_pclk ports: APB, interrupt and the APB scan chain
# ------------------------------------------------------------------------------

set apb_outside [at_mean_arrival apb_pclk]

set_input_delay  {*}$apb_outside -max 4500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

if {[llength $apb_scan_inputs]} {
    set_input_delay  {*}$apb_outside -max [expr 0.40 * $apb_period] $apb_scan_inputs
    set_input_delay  {*}$apb_outside -min 0                         $apb_scan_inputs
}
if {[llength $apb_scan_outputs]} {
    set_output_delay {*}$apb_outside -max [expr 0.45 * $apb_period] $apb_scan_outputs
    set_output_delay {*}$apb_outside -min 0                         $apb_scan_outputs
}

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# APB side: command request, command fields and counter acknowledge. Core side:
# the synchronizer first stages and the command capture behind them.
set apb_held      [get_cells {u_apb_registers.command_request$* u_apb_registers.cmd_opcode* u_apb_registers.cmd_session*
                              u_apb_registers.cmd_key_handle* u_apb_registers.data* u_apb_registers.seq_lo*
                              u_apb_registers.seq_hi* u_apb_registers.counter_ack$*}]
set core_capture  [get_cells {u_apb_registers.u_core_port.u_sync_request.stage1* u_apb_registers.u_core_port.u_sync_counter_ack.stage1*
                              u_apb_registers.u_core_port.command_opcode* u_apb_registers.u_core_port.command_session*
                              u_apb_registers.u_core_port.command_key_handle* u_apb_registers.u_core_port.command_data*
                              u_apb_registers.u_core_port.command_sequence*}]

# Core side: handshake levels, result, counter snapshot and the core reset
# state. APB side: the synchronizer first stages and the registers that take
# the result and the snapshot.
set core_held     [get_cells {u_apb_registers.u_core_port.port_busy$* u_apb_registers.u_core_port.port_ack$*
                              u_apb_registers.u_core_port.result_hold* u_apb_registers.u_core_port.result_error$*
                              u_apb_registers.u_core_port.counter_request$* u_apb_registers.u_core_port.counter_hold*
                              u_core_reset_sync.stage3_n*}]
set apb_capture   [get_cells {u_apb_registers.u_sync_core_ready.stage1* u_apb_registers.u_sync_port_busy.stage1*
                              u_apb_registers.u_sync_port_ack.stage1* u_apb_registers.u_sync_counter_request.stage1*
                              u_apb_registers.data* u_apb_registers.mirror* u_apb_registers.irq_status*
                              u_apb_registers.irq$* u_apb_registers.command_failed$*}]

# The APB side holds these stable while the core samples them behind its
# synchronized request, so the crossing is bounded, not timed against clk.
set_max_delay 1000 -ignore_clock_latency -from $apb_held -to $core_capture
# The same crossing has no hold relation between the two clocks.
set_false_path -hold -from $apb_held -to $core_capture

# The core side holds these stable while the APB side samples them behind its
# synchronized handshake, and the reset state enters a synchronizer.
set_max_delay 1000 -ignore_clock_latency -from $core_held -to $apb_capture
# The same crossing has no hold relation between the two clocks.
set_false_path -hold -from $core_held -to $apb_capture

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------

set core_reset_flops  [get_cells u_core_reset_sync.stage1_n*]
set apb_reset_flops   [get_cells u_apb_reset_sync.stage1_n*]

# rst_n is asynchronous and enters the first flop of its synchronizer, which
# synchronizes both assertion and release. The input delay of 0 only gives the
# port an arrival, so that the bound below applies to a plain D input.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_flops
# rst_n has no clock, so it has no hold relation.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_flops

# apb_presetn enters its own synchronizer in the same way.
set_input_delay 0 -clock apb_pclk [get_ports apb_presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports apb_presetn] -to $apb_reset_flops
# apb_presetn has no clock, so it has no hold relation.
set_false_path -hold -from [get_ports apb_presetn] -to $apb_reset_flops
