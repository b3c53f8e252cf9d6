source [file dirname [info script]]/parasitics.tcl

# Clock wires run on M4 and above. The platform's clock estimate of 51 ohm/um is that of the lowest
# layers, so the tree is judged on M5's values instead.
set_wire_rc -clock -layer M5
