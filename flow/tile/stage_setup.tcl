source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M4 and above, so they are estimated on M5 rather
# than with the platform's mixed figure, which is more than twice as resistive.
set_wire_rc -clock -layer M5

# Some stages of the flow repair without reading the cell choice, so it is set
# wherever a design is loaded.
set_dont_use $::env(DONT_USE_CELLS)
