# laypnr's own list of the worst path of each failing register, with where
# its time goes, for the notes to the RTL owners.
report_failing_paths -format tsv -slack_max 0 -max_count 200 -file $::reports/place.failing.tsv
