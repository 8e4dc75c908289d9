# expect: FAIL max_signal_layer M8 at or below M7
source [file join [file dirname [info script]] .. .. flow settings.tcl]

# signal routing allowed onto the power-only M8
set max_signal_layer M8
