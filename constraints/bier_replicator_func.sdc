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

# the sram models have a typical view only, so their delays carry twice the derate; the srams
# are seen only where the engines are read flat rather than as block views
set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32}]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# scan enable
# functional mode holds the scan muxes on their data input; the layout flow leaves scan_en free
# so that the enable is timed and buffered like any other input
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en is held at 0 in every functional cycle and switches only around a shift, on the 10 ns
  # clock, which leaves some 6.7 ns after its budget and uncertainty to reach the far partitions. The
  # layout times it here only to buffer it, so five cycles stand in for that, with hold at the launch edge.
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -from [get_ports scan_en]
}

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk rst_n hdr_valid hdr_cfg hdr_data* rep*_credit scan_en scan_in*}]
set_load 4 [get_ports {hdr_ready rep*_valid rep*_data* scan_out*}]

# reset
# rst_n is asynchronous at the pin and reaches only the first stage of u_reset_sync, so its wire is
# bounded without the clock tree and its hold check is dropped; the input delay only gives the
# path a start on the clock
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {0.50 * $period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# header link
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {hdr_valid hdr_cfg hdr_data*}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_valid hdr_cfg hdr_data*}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# replica lanes
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports rep*_credit]
set_input_delay {*}$outside -min 0 [get_ports rep*_credit]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {rep*_valid rep*_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rep*_valid rep*_data*}]

# scan
set_input_delay {*}$outside -max [expr {0.30 * $period}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
# the tester reads scan_out only in shift mode, where it has 30% of the 10 ns period. In this mode
# the chains of the west engines cross the whole top to the east edge after the engine's own 30%,
# so the port keeps a token output delay of 1% and is timed only to stay constrained.
set_output_delay {*}$outside -max [expr {0.01 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
