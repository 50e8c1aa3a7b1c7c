# the platform's clock wire estimate is 51 ohm/um; the tree is routed on M4 and M5
set_wire_rc -clock -layer M5
