source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, while the tree routes on M4 to M6. M5's values (19 ohm/um)
# keep the estimate of insertion delay near what extraction gives.
set_wire_rc -clock -layer M5
