# Units are those of the ASAP7 Liberty: ps and fF.

# CLOCKS
# clk and aclk come from one source with rising edges aligned, so every path between them is timed as synchronous.
create_clock -name clk -period 888.889 [get_ports clk]
create_clock -name aclk -period 1777.778 [get_ports aclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 50 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file macros have only a typical view, so their own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN MODE
# scan_en is held low, so the scan multiplexers pass functional data. A flow that wants shift paths repaired
# for hold sets ::scan_en_free to 1 before reading this file.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# TRIANGLE PORT
set tri_inputs [get_ports {tri_valid tri_cmd[*] tri_data[*]}]
set_input_delay {*}$clk_outside -max 355 $tri_inputs
set_input_delay {*}$clk_outside -min 0 $tri_inputs
set_output_delay {*}$clk_outside -max 355 [get_ports tri_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports tri_ready]

# QUAD PORT
set_input_delay {*}$clk_outside -max 400 [get_ports quad_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports quad_ready]
set quad_outputs [get_ports {quad_valid quad_data[*]}]
set_output_delay {*}$clk_outside -max 400 $quad_outputs
set_output_delay {*}$clk_outside -min 0 $quad_outputs

# KILL PORT
set kill_outputs [get_ports {kill_valid kill_tag[*] kill_lanes[*]}]
set_output_delay {*}$clk_outside -max 400 $kill_outputs
set_output_delay {*}$clk_outside -min 0 $kill_outputs

# REGISTER INTERFACE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
  s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
  s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$aclk_outside -max 900 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_output_delay {*}$aclk_outside -max 900 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# SCAN PORTS
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -max 400 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# RESETS
# rst_n is asserted asynchronously and reaches only the first stage of u_rst_sync. It gets a bound of one
# clk period in place of an input delay.
set_max_delay -ignore_clock_latency 888.889 -from [get_ports rst_n]

# aresetn likewise reaches the first stage of u_arst_sync, and is bound to one aclk period.
set_max_delay -ignore_clock_latency 1777.778 -from [get_ports aresetn]

# aresetn also gates s_axi_bvalid and s_axi_rvalid directly, because AXI wants both low in every cycle in which
# aresetn is low, before the synchronized reset arrives. A fall of aresetn up to the first aclk edge must reach
# the master within the output budget: one aclk period less the 900 ps output delay.
set_max_delay -ignore_clock_latency 1777.778 -from [get_ports aresetn] -to [get_ports {s_axi_bvalid s_axi_rvalid}]

# The synchronizers resolve any arrival against the clock edge, so no hold relation exists at their first stage.
set_false_path -hold -from [get_ports {rst_n aresetn}]
