# failing registers, with what their time goes to: logic, wire or skew
report_failing_paths -format tsv -file $::build/reports/5_1_global_route_failing.tsv
