# Hand-off views of the routed tambour_pmd, one session for each view

source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
set design tambour_pmd
set spef $views_dir/$design.spef

proc report_slack {} {
  foreach side {max min} {
    puts [format "%s: %s worst slack %.1f ps" $::view [dict get {max setup min hold} $side] [worst_slack -$side]]
  }
}

switch $view {
  layout {
    # One SPEF serves every corner: the platform's extraction rules hold a
    # single process corner.
    read_db $flow_dir/detail_route.odb
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef

    # Each layer in use is closed over the whole outline. The block has
    # nothing on M8 and M9, which stay free for the top.
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  }
  func -
  shift {
    # The mode's own constraints, with the drivers, at both corners of the
    # flow, so that the port budgets refer to the same register as there
    define_corners ss ff
    foreach lib [concat $slow_libs [list $sram_lib]] { read_liberty -corner ss $lib }
    foreach lib [concat $fast_libs [list $sram_lib]] { read_liberty -corner ff $lib }
    read_db $flow_dir/detail_route.odb
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/$view.sdc
    set_propagated_clock [all_clocks]
    report_slack
    write_sdc $views_dir/${design}_$view.sdc
  }
  SS -
  TT -
  FF {
    # A corner's timing model, alone in its session: with other corners
    # loaded, every model gets the slow clock-to-output. The drivers are
    # left out of the constraints, since write_timing_model would count the
    # clock port's driver into every arc and the top adds its own.
    foreach lib [concat [string map [list _SS_ _${view}_] $slow_libs] [list $sram_lib]] {
      read_liberty $lib
    }
    read_db $flow_dir/detail_route.odb
    read_spef $spef

    # Run-time copies of the constraints without their set_driving_cell
    # lines, all in one folder, so that the mode files still find common.tcl
    set work $views_dir/work/$view
    file mkdir $work
    foreach source [glob constraints/*.sdc constraints/*.tcl] {
      set in [open $source]
      set lines [split [read $in] \n]
      close $in
      set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
      if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
        error "$source names set_driving_cell in a form that the copy for the views does not drop"
      }
      set out [open $work/[file tail $source] w]
      puts -nonewline $out [join $kept \n]
      close $out
    }

    set ::clock_tree_built 1
    read_sdc $work/func.sdc
    set_propagated_clock [all_clocks]
    report_slack
    write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
  }
  default {
    error "unknown view $view: layout, func, shift, SS, TT or FF"
  }
}
