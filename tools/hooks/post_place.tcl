# failing registers, with what their time goes to: logic, wire or skew
report_failing_paths -format tsv -file $::build/reports/3_3_place_failing.tsv
