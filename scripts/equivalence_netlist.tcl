# Netlist of a layout stage for the equivalence check, without the scan outputs

# a variant's settings read flow/settings.tcl and add their own
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}
foreach lib [concat $slow_libs [list $sram_lib]] { read_liberty $lib }
read_db $::env(EQUIV_STAGE_DB)

# The reference drives scan_out low and the layout drives it from the chains,
# so both sides lose the port. Its nets stay, now without a port.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != $scan_chains} {
  error "expected $scan_chains scan_out bits, found $removed"
}

# The spare flops that a metal-only ECO uses take the names of the registers
# that they hold, from the ECO's record, so that the checker pairs them with
# the reference. Only this copy of the netlist is renamed.
if {[info exists ::env(EQUIV_RENAME)]} {
  set renames [open $::env(EQUIV_RENAME)]
  gets $renames
  while {[gets $renames line] >= 0} {
    lassign [split $line \t] instance master register
    if {![string match SDF* $master]} continue
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { error "no spare $instance to rename" }
    $inst rename [string map {[ \\[ ] \\]} $register]
  }
  close $renames
}

# Taps and fill have no function.
write_verilog -remove_cells [list $tap_master TAPCELL* FILLER* DECAP*] $::env(EQUIV_NETLIST)
