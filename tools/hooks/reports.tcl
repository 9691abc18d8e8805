# Failing and near-failing paths, with their share of logic, wire and skew
report_failing_paths -format tsv -slack_max 100 -max_count 100 -file $::env(FLOW_OUT)/failing_paths.tsv
