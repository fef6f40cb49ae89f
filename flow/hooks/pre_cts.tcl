# Clock tree settings

# Estimate clock wires with M5's resistance
# The platform's default is about 2.7 times that, more than any of the clock's routing layers has.
set_wire_rc -clock -layer M5
