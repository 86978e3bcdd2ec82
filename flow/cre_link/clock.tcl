# cre_link clock tree settings

# Tree wires are priced on M5, where they will be routed; the kit's default
# clock wire is nearly three times as resistive.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# The send queue and descriptor SRAMs would otherwise share a macro tree with its own insertion
# delay. Their clock pins come off the net before the tree is built and hang
# on the register tree after it.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "is_memory" *] -filter "is_clock"]

# Skew of the whole tree, routing reserve included, well inside the 30 ps
# that port registers may stand off the mean.
set clock_skew 20
