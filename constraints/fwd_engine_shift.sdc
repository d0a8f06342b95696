set period 10000

# clock
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the sram models have a typical view only, so their delays carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# scan enable
# shift mode holds the scan muxes on the chain input; the layout flow leaves scan_en free
# so that the enable is timed and buffered like any other input
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 1 [get_ports scan_en]
}

# port electrical
# block timing views are written without drivers, so that the top's own cells drive the pins
if {![info exists ::env(BLOCK_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk rst_n scan_en scan_in* in_* rep_credit*}]
}
set_load 4 [get_ports {scan_out* ctx_free cfg_done rep_valid* rep_data*}]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {rst_n scan_en scan_in* in_valid in_cfg in_data* rep_credit*}]
set outputs [get_ports {scan_out* ctx_free cfg_done rep_valid* rep_data*}]

# partition ports are registered on both sides of the top wiring
set_input_delay {*}$outside -max [expr {0.30 * $period}] $inputs
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]

# a data input comes from a register of the top or of another partition through that side's port
# buffer, so it arrives no sooner than the 19 ps derived in the specification, section Timing budgets
set_input_delay {*}$outside -min 19 [get_ports {in_valid in_cfg in_data* rep_credit*}]
set_output_delay {*}$outside -max [expr {0.30 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
