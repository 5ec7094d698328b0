# Functional mode of the 1 GHz grade of yelm_vlsu (ps, fF)

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]

# clk_dma is clk_core divided by two at the tile clock root. It enters on its
# own port, so it is declared as a clock of twice the period whose rising edges
# fall on every second clk_core edge. The two are timed together on purpose:
# crossings are synchronous paths of one core period.
create_clock -name clk_dma -period 2000 -waveform {0 1000} [get_ports clk_dma]

set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 70 [get_clocks clk_dma]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_dma}]

# Scan enable is low in functional mode, which times the clock gates and
# scan flops through their functional inputs only.
set_case_analysis 0 [get_ports scan_en]

# Port groups
set core_inputs [get_ports {core_rst_n core_*_valid core_*_ptr* core_*_mode* core_*_imm* core_*_pred core_st_data*}]
set core_outputs [get_ports {core_*_rvalid core_*_rdata* core_fault* core_stall}]
set dma_inputs [get_ports {dma_rst_n dma_wr_valid dma_wr_addr* dma_wr_cfg dma_wr_data* dma_rd_valid dma_rd_addr* dma_rsp_ready}]
set dma_outputs [get_ports {dma_wr_ready dma_wr_done dma_rd_ready dma_rsp_valid dma_rsp_data*}]
# Chains 12 to 15 hold the clk_dma flops, so their scan ports go with that clock.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set dma_scan_inputs [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set dma_scan_outputs [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set clock_inputs [get_ports {clk_core clk_dma}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $core_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $dma_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_scan_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $dma_scan_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_inputs
set_load 4 $core_outputs
set_load 8 $dma_outputs
set_load 4 $core_scan_outputs
set_load 4 $dma_scan_outputs

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set dma_clock [at_mean_arrival clk_dma]

# West edge, abutting the core
set_input_delay {*}$core_clock -max 400 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 450 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# East edge, the tile router's DMA port
set_input_delay {*}$dma_clock -max 980 $dma_inputs
set_input_delay {*}$dma_clock -min 0 $dma_inputs
set_output_delay {*}$dma_clock -max 980 $dma_outputs
set_output_delay {*}$dma_clock -min 0 $dma_outputs

# Scan ports, with the clock of their chain
set_input_delay {*}$core_clock -max 400 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 450 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$dma_clock -max 400 $dma_scan_inputs
set_input_delay {*}$dma_clock -min 0 $dma_scan_inputs
set_output_delay {*}$dma_clock -max 450 $dma_scan_outputs
set_output_delay {*}$dma_clock -min 0 $dma_scan_outputs
