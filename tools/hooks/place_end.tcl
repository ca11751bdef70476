# failing paths by register, split into logic, wire and skew
report_failing_paths -slack_max 0 > $::env(REPORTS_DIR)/place_failing.rpt
