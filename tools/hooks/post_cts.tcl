# failing registers, with what their time goes to: logic, wire or skew
report_failing_paths -format tsv -file $::build/reports/4_cts_failing.tsv
