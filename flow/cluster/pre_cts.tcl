# clock wires
# The platform prices clock wires at 51 ohm/um, where the M5 that the trunks take has 19; the trees are built with
# M5's figures, so that the builder does not add buffers for resistance that the routed wire lacks.
set_wire_rc -clock -layer M5
