# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins

source flow/common.tcl
load_stage taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Most of the static drop lies between the rails and the M5 straps, so M5
# is the dense layer. With the block at 75 mW (SS, default activity) and
# the M7 straps fed over their length, the flow's own analysis gave a worst
# drop of 2.6% with M5 straps 5.4 um apart and 1.2% at 1.8 um, against the
# specification's 2.5% per rail. The M7 straps, 10.8 um apart, take the
# top's M8 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default M6-M7 vias stand 34 nm apart and break the deck's 45 nm spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# The core's M5 straps cross the SRAMs and join their M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $sram_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage pdn
