# Slack of the placed top in every mode

report_worst_slack -max
report_tns
report_scenes [file join $reports 4_place]
