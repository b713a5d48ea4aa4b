# Wire capacitance fitted to the extraction that sign-off reads. The platform's values (setRC.tcl)
# came to 0.44 times the extracted capacitance of run r43's routed nets (249.7 pF estimated against
# 560.8 pF on the 15,703 nets longer than 20 um, nominal extraction), so repair before routing left
# nets of 200 to 640 fF behind single-strength cells. The values are a least-squares fit of each
# net's extracted capacitance to its routed length on each layer, in pF/um; resistance stays as the
# platform gives it. So far only the ECO stage reads this file; placement, the tree and global
# routing still use the platform's values.
set_layer_rc -layer Metal1 -capacitance 2.86e-4
set_layer_rc -layer Metal2 -capacitance 4.20e-4
set_layer_rc -layer Metal3 -capacitance 2.86e-4
set_layer_rc -layer Metal4 -capacitance 3.32e-4
set_layer_rc -layer Metal5 -capacitance 2.96e-4
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 3.44e-4
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 3.44e-4
