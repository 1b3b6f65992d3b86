# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

# ---------------------------------------------------------------- clocks

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 0.37 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

# ---------------------------------------------------------------- mode

# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Clock gates open, reset synchronizer bypassed
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- derates

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they take twice the standard derate.
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ---------------------------------------------------------------- electrical

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM inputs are held to this design-wide limit, the standard-cell
# default, because the run-time SRAM Liberty drops the kit's 0.04 ns pin limit.
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl

# ================================================================ clk

set outside [at_mean_arrival clk]

# ---------------------------------------------------------------- scan chains 0 to 6

set scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$outside -max 10.0 $scan_inputs
set_input_delay  {*}$outside -min 0.0  $scan_inputs
set_output_delay {*}$outside -max 10.0 $scan_outputs
set_output_delay {*}$outside -min 0.0  $scan_outputs

# ---------------------------------------------------------------- functional ports on clk

# Functional ports keep their functional budgets so that no port path is left
# untimed while the chains shift.
set clk_inputs  [get_ports {dump_valid dump_data[*] sym_ready dec_valid dec_bit dec_channel[*] dec_last}]
set clk_outputs [get_ports {dump_ready sym_valid sym_data[*] sym_channel[*] sym_first sym_last dec_ready}]
set_input_delay  {*}$outside -max 6.1 $clk_inputs
set_input_delay  {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max 5.5 $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# ---------------------------------------------------------------- core reset

# rst_n is asynchronous, and test_mode routes it past the synchronizer to the
# core registers. It is also sampled by the AHB side's synchronizer on hclk,
# whose data pin needs an arrival. Those paths are bounded by one functional
# clk period.
set_input_delay 0.0 -clock hclk [get_ports rst_n]
set_max_delay 12.219 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the unclocked reset
set_false_path -hold -from [get_ports rst_n]

# ================================================================ hclk

set outside [at_mean_arrival hclk]

# ---------------------------------------------------------------- scan chain 7

set_input_delay  {*}$outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[7]}]

# ---------------------------------------------------------------- functional ports on hclk

set hclk_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set hclk_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay  {*}$outside -max 10.0 $hclk_inputs
set_input_delay  {*}$outside -min 0.0  $hclk_inputs
set_output_delay {*}$outside -max 9.0  $hclk_outputs
set_output_delay {*}$outside -min 0.0  $hclk_outputs

# ================================================================ clk and hclk

# The shift clocks are not phase-aligned, and the functional crossings stay
# in place while the chains shift. Each is bounded by one functional clk
# period, without clock latency, and has no hold check, in place of the
# unrelated clock pair.
# Crossings from clk to hclk, bounded by one clk period
set_max_delay 12.219 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check between the unrelated clocks, clk to hclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Crossings from hclk to clk, bounded by one clk period
set_max_delay 12.219 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check between the unrelated clocks, hclk to clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
