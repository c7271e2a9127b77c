# Hand-off views of the routed tambour_pmd, one session for each view

# a variant's settings read flow/settings.tcl and add their own
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
# The constraints of the layout: the project's, or the ECO's patched copy
set constraints_dir [expr {[info exists ::env(VIEWS_CONSTRAINTS)] ? $::env(VIEWS_CONSTRAINTS) : "constraints"}]
set design tambour_pmd
set corners {SS TT FF}

proc spef_of {corner} {
  return $::views_dir/${::design}_$corner.spef
}

proc report_slack {} {
  foreach side {max min} {
    puts [format "%s: %s worst slack %.1f ps" $::view [dict get {max setup min hold} $side] [worst_slack -$side]]
  }
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]]
}

switch $view {
  layout {
    read_db $flow_dir/detail_route.odb
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]

    # parasitics
    # Sign-off's SPEF files are what timing was signed off with. They are
    # taken only when all three are there and no older than the routed DEF,
    # and otherwise every corner gets our own extraction, so that the views
    # never mix the two. The platform's rules hold a single process corner.
    set signoff_dir $::env(SIGNOFF_PARASITICS)
    set unusable {}
    foreach corner $corners {
      set spef $signoff_dir/$corner.spef
      if {![file isfile $spef]} {
        lappend unusable "$corner missing"
      } elseif {[file mtime $spef] < [file mtime $flow_dir/final.def]} {
        lappend unusable "$corner older than final.def"
      }
    }
    if {![llength $unusable]} {
      foreach corner $corners {
        file copy -force $signoff_dir/$corner.spef [spef_of $corner]
      }
      set parasitics "sign-off extraction of SS, TT and FF from $signoff_dir"
    } else {
      extract_parasitics -ext_model_file $rcx_rules
      write_spef [spef_of SS]
      file copy -force [spef_of SS] [spef_of TT]
      file copy -force [spef_of SS] [spef_of FF]
      set parasitics "layout extraction at the single process corner of $rcx_rules, written as SS, TT and FF\
        (sign-off SPEF in $signoff_dir: [join $unusable {, }])"
    }
    set notes [open $views_dir/notes.txt w]
    puts $notes "$design views of $flow_dir/detail_route.odb"
    puts $notes "parasitics: $parasitics"
    close $notes
    puts "parasitics: $parasitics"

    # abstract
    # The tool's abstract gives the outline, the signal pins and VDD and VSS
    # as the M7 straps. Its obstructions are written anew: every routing
    # layer up to the top signal layer is closed over the outline except
    # around each pin shape, and M8 and M9 stay free for the top's grid. The
    # opening is the spacing to a wide shape, which the top's wire on the pin
    # must keep from the obstruction. Neighbouring pins 192 nm apart then
    # keep a strip of obstruction between them.
    set abstract $views_dir/work/abstract.lef
    file mkdir [file dirname $abstract]
    write_abstract_lef -bloat_occupied_layers $abstract
    set in [open $abstract]
    set lines [split [read $in] \n]
    close $in
    set obs_lines [lsearch -all -regexp $lines {^\s*OBS\s*$}]
    if {[llength $obs_lines] != 1 || [lsearch -regexp $lines "^MACRO $design\\s*$"] < 0} {
      error "$abstract holds not one macro $design with one OBS section"
    }
    set kept [lrange $lines 0 [expr {[lindex $obs_lines 0] - 1}]]

    set die [$block getDieArea]
    set openings [dict create]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          set clearance [$layer findV55Spacing [$die dx] [expr {max([$box getDX], [$box getDY])}]]
          if {$clearance == 0} { set clearance [$layer getSpacing] }
          dict lappend openings [$layer getName] [odb::newSetFromRect \
            [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }

    set top_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
    set obstructions {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
      set name [$layer getName]
      set closed [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
      if {[dict exists $openings $name]} {
        set closed [odb::subtractSet $closed [odb::orSets [dict get $openings $name]]]
      }
      lappend obstructions "    LAYER $name ;"
      foreach rect [odb::getRectangles $closed] {
        lappend obstructions "      RECT [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] ;"
      }
    }

    set out [open $views_dir/$design.lef w]
    puts $out [join $kept \n]
    puts $out "  OBS"
    puts $out [join $obstructions \n]
    puts $out "  END\nEND $design\nEND LIBRARY"
    close $out
  }
  read_lef {
    # The abstract read back beside the technology LEF alone
    read_lef $tech_lef
    read_lef $views_dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "$views_dir/$design.lef holds no macro $design"
    }
    puts [format "lef: macro %s class %s size %s x %s um, %d pins" $design [$master getType] \
      [microns [$master getWidth]] [microns [$master getHeight]] [llength [$master getMTerms]]]

    set signal_layers_used [dict create]
    foreach mterm [$master getMTerms] {
      set layers {}
      set shapes 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
          incr shapes
        }
      }
      set layers [lsort -unique $layers]
      if {[$mterm getSigType] in {POWER GROUND}} {
        puts "lef: supply pin [$mterm getName] [$mterm getSigType] on $layers, $shapes shapes"
      } else {
        foreach layer $layers { dict incr signal_layers_used $layer }
      }
    }
    puts "lef: signal pins by layer: [join [lmap {layer count} $signal_layers_used {list $layer $count}] {, }]"

    set obstruction_layers [dict create]
    foreach box [$master getObstructions] {
      dict incr obstruction_layers [[$box getTechLayer] getName]
    }
    puts "lef: obstruction shapes by layer: [join [lmap {layer count} $obstruction_layers {list $layer $count}] {, }]"
  }
  func -
  shift {
    # The mode's own constraints, with the drivers, at both corners of the
    # flow, so that the port budgets refer to the same register as there
    define_corners ss ff
    foreach lib [concat $slow_libs [list $sram_lib]] { read_liberty -corner ss $lib }
    foreach lib [concat $fast_libs [list $sram_lib]] { read_liberty -corner ff $lib }
    read_db $flow_dir/detail_route.odb
    read_spef -corner ss [spef_of SS]
    read_spef -corner ff [spef_of FF]
    set ::clock_tree_built 1
    read_sdc $constraints_dir/$view.sdc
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
    read_spef [spef_of $view]

    # Run-time copies of the constraints without their set_driving_cell
    # lines, all in one folder, so that the model's file still finds the
    # mode's and common.tcl
    set work $views_dir/work/$view
    file mkdir $work
    foreach source [glob $constraints_dir/*.sdc $constraints_dir/*.tcl] {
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
    read_sdc $work/model.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib

    # The budgets count from the mean register arrival and the model's arcs
    # from the clock pins, so the arrival goes beside the port figures, at
    # the transition at which they are read.
    set_input_transition $::env(PORT_TRANSITION) [all_inputs]
    foreach clock {core_clk ring_clk} {
      puts [format "%s: %s mean register arrival %.1f ps at %s ps on the clock pin" \
        $view $clock [mean_clock_arrival $clock] $::env(PORT_TRANSITION)]
    }
  }
  default {
    error "unknown view $view: layout, read_lef, func, shift, SS, TT or FF"
  }
}
