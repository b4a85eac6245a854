# Layer values fitted to the kit's extraction of the routed lane of run L31 and the routed top of run N10
# (scripts/rc_correlation.py). The platform's values put Metal5 at 0.086 fF/um against 0.20 extracted, Metal2 and
# Metal3 at three to six times their resistance, and every via at a tenth of its 20 ohm, so that placement and
# global-route repair saw the Metal5 nets far lighter than they route.
set_layer_rc -layer Metal1 -resistance 8.4E-04 -capacitance 1.6E-04
set_layer_rc -layer Metal2 -resistance 4.4E-04 -capacitance 1.5E-04
set_layer_rc -layer Metal3 -resistance 4.4E-04 -capacitance 1.75E-04
set_layer_rc -layer Metal4 -resistance 4.4E-04 -capacitance 1.6E-04
set_layer_rc -layer Metal5 -resistance 4.4E-04 -capacitance 2.0E-04
set_layer_rc -layer TopMetal1 -resistance 9.0E-06 -capacitance 1.65E-04

set_layer_rc -via Via1 -resistance 2.0E-02
set_layer_rc -via Via2 -resistance 2.0E-02
set_layer_rc -via Via3 -resistance 2.0E-02
set_layer_rc -via Via4 -resistance 2.0E-02
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03

# placement estimate, per um of routed signal net with its vias: 2.6 ohm and 0.178 fF in the lane, 1.9 ohm and
# 0.178 fF at the top
set_wire_rc -signal -resistance 2.3E-03 -capacitance 1.78E-04
set_wire_rc -clock -layer Metal5
