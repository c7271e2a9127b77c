# Scan flops in place of the plain ones

source flow/common.tcl
load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan flop has the same D, CLK and QN as its twin, and SE and SI more.
# Odb swaps only masters with the same pins, so each flop is made anew under
# its own name, and SE joins scan_en at once. SI is wired by the stitch.
set swapped 0
set kept 0
set unscannable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[scan_excluded $name]} {
    if {[regexp {^(DFF|DH|DL)} $master_name]} { incr kept }
    continue
  }
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(L|SL)$} $master_name -> flop flavor]} {
    if {[regexp {^(DFF|DH|DL)} $master_name]} { lappend unscannable "$name ($master_name)" }
    continue
  }
  set twin [dict get $scan_twins $flop]
  set master [$db findMaster ${twin}_ASAP7_75t_$flavor]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept reset synchronizer flops kept"
if {[llength $unscannable]} {
  error "[llength $unscannable] flops have no scan twin, such as [lrange $unscannable 0 4]"
}

save_stage scan_swap 1
