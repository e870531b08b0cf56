# Before the clock tree: clock wires are estimated on M5, as the partitions' own trees are
set_wire_rc -clock -layer M5
