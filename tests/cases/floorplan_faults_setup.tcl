set signal_layers M2-M6
set clock_layers M3-M6
