# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the trunks run on
# M4 to M7. Estimating them on M5 (19 ohm/um) keeps the builder from adding
# buffers for resistance that the routed tree will not have.
set_wire_rc -clock -layer M5
