# SRAM clock buffers of banks built from two SRAMs, sourced by flow/cts.tcl
#
# The two halves' clock pins meet at the seam on the channel side, so each
# bank gets one buffer for both, in the channel beside the seam.

set banks [dict create]
foreach entry $srams {
  lassign $entry inst pin net
  $pin connect $net
  set bank [string map {u_mem_low u_mem u_mem_high u_mem} [$inst getName]]
  dict lappend banks $bank $entry
}
dict for {bank entries} $banks {
  set pins {}
  set xs {}
  set ys {}
  foreach entry $entries {
    lassign $entry inst pin
    lappend pins [get_pins "[$inst getName]/clk"]
    lassign [pin_center $pin] x y
    lappend xs $x
    lappend ys $y
    set box [$inst getBBox]
  }
  set x [lindex $xs 0]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  set step [expr {round(($sram_halo + 0.5) * $dbu)}]
  set x [expr {$x - [$box xMin] < [$box xMax] - $x ? $x - $step : $x + $step}]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  incr index
}
