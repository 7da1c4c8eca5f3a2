# Lane settings with signals allowed onto M7 and no room for the scan enable's loads
source flow/lane/settings.tcl
set signal_layers M2-M7
set scan_enable_fanout 1
