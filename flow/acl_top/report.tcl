# Slack of the placed top and a trial route of it

report_worst_slack -max
report_tns
report_scenes [file join $reports 4_place]

# A copy is routed, and the crowded places are listed, the worst first
check_routability -report_file [file join $reports 4_place.crowded.rpt]
