# laypnr: the worst path of each register or port within 100 ps of failing, with where
# its time goes (logic, wire or skew)
report_failing_paths -slack_max 100 -scene slow -format tsv -file $report.paths.tsv
