# Flow settings with faults that the floorplan check must refuse: signals up
# to M9 and SRAM channels of up to 20 um
source flow/settings.tcl
set signal_layers M2-M9
set sram_channel_range {12.0 20.0}
