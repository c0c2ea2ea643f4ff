# Clock tree preparation

# Model clock wires on M5
# The platform's clock wire is 51 ohm/um, almost three times M5's, and the
# tree builder would otherwise size for that.
set_wire_rc -clock -layer M5
