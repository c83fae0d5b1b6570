# Stage timing summary: worst paths by group at the slow corner and hold at the fast one

estimate_parasitics -placement

puts "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts "setup tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] ps"

report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -corner slow
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_tns
