set_layer_rc -layer M2 -resistance 4.00000E-02 -capacitance 2.00000E-01
set_layer_rc -layer M3 -resistance 3.00000E-02 -capacitance 1.00000E-01

set_layer_rc -via V2 -resistance 5.00000E-04
set_wire_rc -signal -resistance 3.50000E-02 -capacitance 1.50000E-01
