# repair on extracted wires
# the routed engine came out slower than its global routes: two nets over the slew limit at SS,
# and fast-corner hold some 8 ps under its margin
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -design_args [list -slew_margin $::slew_margin -cap_margin $::slew_margin]

# opens and loops by metal alone
puts "5_2_route: [check_wiring] wiring faults"
