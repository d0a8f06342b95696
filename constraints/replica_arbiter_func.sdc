# the 1.25 ns revision sets CORE_PERIOD
set period 1300
if {[info exists ::env(CORE_PERIOD)]} {
  set period $::env(CORE_PERIOD)
}

# clock
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# scan enable
# functional mode holds the scan muxes on their data input; the layout flow leaves scan_en free
# so that the enable is timed and buffered like any other input
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# port electrical
# block timing views are written without drivers, so that the top's own cells drive the pins
if {![info exists ::env(BLOCK_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk rst_n scan_en scan_in* eng*_rep_valid* eng*_rep_data* lane*_credit}]
}
set_load 4 [get_ports {scan_out* eng*_rep_credit* lane*_valid lane*_data*}]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports {rst_n scan_en scan_in* eng*_rep_valid* eng*_rep_data* lane*_credit}]
set outputs [get_ports {scan_out* eng*_rep_credit* lane*_valid lane*_data*}]

# partition ports are registered on both sides of the top wiring
set_input_delay {*}$outside -max [expr {0.30 * $period}] $inputs
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in* lane*_credit}]

# a data input comes from a register of the top or of another partition through that side's port
# buffer, so it arrives no sooner than the 19 ps derived in the specification, section Timing budgets
set_input_delay {*}$outside -min 19 [get_ports {eng*_rep_valid* eng*_rep_data*}]
set_output_delay {*}$outside -max [expr {0.30 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
