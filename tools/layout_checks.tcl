# End of a layout stage: every end of a path timed and every register clocked,
# which the run record then reports in its exit code
check_run -last {timed clocked}

# Where time goes on each register within a tenth of the period: logic, wire
# or skew
report_failing_paths -format tsv -slack_max 0.75 -max_count 200 -file $::stage_prefix.failing.tsv
