# Setup slack of the endpoints that could not take a hold buffer
#
# Sourced by flow/eco.tcl, whose session has both corners loaded. The hold
# session that follows (flow/eco_hold.tcl) loads the fast corner alone, so it
# cannot read slow-corner setup itself: it reads this list instead. Every
# endpoint whose worst setup slack is under the limit is written with that
# slack, one "pin slack_ps" line each; an endpoint that is not listed has at
# least the limit.
proc write_setup_list { path limit } {
  set stream [open $path w]
  puts $stream "# setup slack under $limit ps, worst over both corners and every clock"
  set count 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $limit \
    -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    puts $stream [format "%s %.1f" $name [get_property $path_end slack]]
    incr count
  }
  puts $stream "# end: $count endpoints"
  close $stream
  utl::info FLW 989 "Setup list: $count endpoints under $limit ps in $path"
}
