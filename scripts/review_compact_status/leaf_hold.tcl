# Hold at the old sinks of clknet_leaf_23_core_clk whose slack the ECO moved most
source scripts/review_compact_status/load.tcl

foreach flop {u_softbuf.u_pointers.pointers_ready$_SDFFE_PP0P_ u_regring.u_core_link.u_enable_sync.stage1$_DFF_P_
              u_regring.u_core_link.u_acknowledge_sync.stage1$_DFF_P_ u_regring.u_core_link.status_request$_SDFFE_PP0P_
              u_regring.u_core_link.pending[4]$_SDFF_PP0_} {
  foreach pin {SI D} {
    puts $out [format "%-58s %-2s hold %8s setup %8s" $flop $pin [worst_slack min -to [get_pins $flop/$pin]] [worst_slack max -to [get_pins $flop/$pin]]]
  }
}
close $out
report_checks -path_delay min -to [get_pins {u_softbuf.u_pointers.pointers_ready$_SDFFE_PP0P_/SI}] -digits 1 >> $::env(REVIEW_OUT)
