# Five worst hold and setup endpoints of the whole block
source scripts/review_compact_status/load.tcl

foreach kind {min max} {
  foreach path [find_timing_paths -path_delay $kind -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    puts $out [format "%s slack %7.1f from %s to %s" $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
