# Clock wires estimated on M5 rather than at the platform's 51 ohm/um
set_wire_rc -clock -layer M5
