# Signal wires as the platform's correlation gives them. Clock wires run on
# M5, whose resistance is well under the platform's average clock figure.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
