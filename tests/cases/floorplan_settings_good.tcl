# cre_lane settings
set signal_layers M2-M6
