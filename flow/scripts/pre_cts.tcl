# Clock wires are estimated on M5, which the tree's trunks use, not the platform's default clock layer
set_wire_rc -clock -layer M5
