# Worst setup and hold through each new cell of the status ECO, into REVIEW_OUT
source scripts/review_compact_status/load.tcl

puts $out "cell setup_through hold_through"
foreach cell $new_cells {
  set name [get_name $cell]
  set pins [get_pins -of_objects $cell -filter "direction != ground && direction != power"]
  set pins [lsearch -all -inline -not -regexp [lmap p $pins {get_full_name $p}] {/(CLK|CLK_IN)$}]
  puts $out [format "%-52s %9s %9s" $name [worst_slack max -through $pins] [worst_slack min -through $pins]]
}

# full paths through the cells of case 1
foreach name {u_regring.u_core_link.u_tick_sync.q$_DFF_P_ u_regring.u_core_link.u_tick_sync.stage1$_DFF_P_ u_regring.u_core_link.ring_edges[1]$_SDFFE_PP0P_ eco_status_3 eco_status_4} {
  set cell [get_cells $name]
  set pins [lsearch -all -inline -not -regexp [lmap p [get_pins -of_objects $cell] {get_full_name $p}] {/(CLK|CLK_IN)$}]
  foreach kind {max min} {
    puts $out "\n== $name $kind"
    set paths [find_timing_paths -path_delay $kind -through $pins -group_path_count 3 -endpoint_path_count 1]
    foreach path $paths {
      puts $out [format "  slack %.1f from %s to %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $out
    report_checks -path_delay $kind -through $pins -fields {cap slew fanout} -digits 1 >> $::env(REVIEW_OUT)
    set out [open $::env(REVIEW_OUT) a]
  }
}
close $out
