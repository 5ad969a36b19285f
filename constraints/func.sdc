# ============================================================================
# func.sdc  Functional mode constraints for dholak_od
# ============================================================================

# Units: ps and fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# core_clk grade in ps: 800.0 for 1.25 GHz unless CORE_PERIOD_PS gives
# 888.8 for 1.125 GHz. The same layout serves both grades.
set core_period 800.0
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}

create_clock -name core_clk    -period $core_period [get_ports core_clk]
create_clock -name pix_in_clk  -period 1683.5 [get_ports pix_in_clk]
create_clock -name pix_out_clk -period 1675.0 [get_ports pix_out_clk]
create_clock -name mem_clk     -period 1250.0 [get_ports mem_clk]

set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -setup 50.5 [get_clocks pix_in_clk]
set_clock_uncertainty -setup 50.3 [get_clocks pix_out_clk]
set_clock_uncertainty -setup 37.5 [get_clocks mem_clk]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: clock gates follow their enables and scan flops take D
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan ports carry no data here, but their paths stay timed with half a
# period of their chain's clock, so that placement also repairs their hold.

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have typical views only, so they take a wider margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile*]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# pix_in_clk: video input (west)
# ----------------------------------------------------------------------------

set outside [at_mean_arrival pix_in_clk]
set_input_delay {*}$outside -max 760.0 [get_ports vin_*]
set_input_delay {*}$outside -min 0.0   [get_ports vin_*]

set_input_delay {*}$outside -max 840.0 [get_ports {scan_in[13]}]
set_input_delay {*}$outside -min 0.0   [get_ports {scan_in[13]}]
set_output_delay {*}$outside -max 840.0 [get_ports {scan_out[13]}]
set_output_delay {*}$outside -min 0.0   [get_ports {scan_out[13]}]

# ----------------------------------------------------------------------------
# pix_out_clk: panel output (east)
# ----------------------------------------------------------------------------

set outside [at_mean_arrival pix_out_clk]
set_output_delay {*}$outside -max 840.0 [get_ports vout_*]
set_output_delay {*}$outside -min 0.0   [get_ports vout_*]

set_input_delay {*}$outside -max 835.0 [get_ports {scan_in[14]}]
set_input_delay {*}$outside -min 0.0   [get_ports {scan_in[14]}]
set_output_delay {*}$outside -max 835.0 [get_ports {scan_out[14]}]
set_output_delay {*}$outside -min 0.0   [get_ports {scan_out[14]}]

# ----------------------------------------------------------------------------
# mem_clk: AXI4 manager (south)
# ----------------------------------------------------------------------------

set outside [at_mean_arrival mem_clk]
set axi_inputs  [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$outside -max 500.0 $axi_inputs
set_input_delay {*}$outside -min 0.0   $axi_inputs
set_output_delay {*}$outside -max 500.0 $axi_outputs
set_output_delay {*}$outside -min 0.0   $axi_outputs

set_input_delay {*}$outside -max 625.0 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0.0   [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 625.0 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0.0   [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# core_clk: status and scan (north)
# ----------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 440.0 [get_ports stat_*]
set_output_delay {*}$outside -min 0.0   [get_ports stat_*]

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set core_scan_delay [expr {$core_period / 2.0}]
set_input_delay {*}$outside -max $core_scan_delay $core_scan_in
set_input_delay {*}$outside -min 0.0              $core_scan_in
set_output_delay {*}$outside -max $core_scan_delay $core_scan_out
set_output_delay {*}$outside -min 0.0              $core_scan_out

# ----------------------------------------------------------------------------
# Crossings and reset inputs
# ----------------------------------------------------------------------------

source constraints/crossings.sdc
