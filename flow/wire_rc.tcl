# Layer RC for the global-routing estimates after the tree, fitted to the extraction of the routed
# slice (run S13). With the kit's values, wires over 30 um came out 24 to 28% faster than extracted,
# and paths through long select nets that met setup at global routing missed by up to 65 ps once
# routed. Capacitance is the fit of extracted wire capacitance to global-route length per layer on
# 5,791 nets over 30 um. Resistance is the kit's times 1.2 on M3 to M5, which stands for the longer
# driver-to-load paths of routed high-fanout trees and the extractor's coupling at segment ends.
set_layer_rc -layer M3 -resistance 4.35901E-02 -capacitance 1.814E-01
set_layer_rc -layer M4 -resistance 2.43700E-02 -capacitance 1.987E-01
set_layer_rc -layer M5 -resistance 2.31606E-02 -capacitance 1.878E-01
