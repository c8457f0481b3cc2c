# kvms layer estimates fitted to the top's extraction
# Sourced after the technology set-up's rc.tcl, which carries the platform's
# layer values. Units as in the platform's set_layer_rc: resistance in
# kohm/um, capacitance in fF/um. The bank keeps the platform's values, with
# which it signs off.
# M2 to M7 resistance and M2, M3, M4 and M6 capacitance are the unit values
# that make check-targets fitted over the routed nets of run top-signoff-8
# against its extracted parasitics; they have stood within 4% of every route
# since.
# M5 and M7 carry 5% and 1.3% of the top's signal wire, at the bank pins and
# in sparse vertical hops, so their coupling and fitted capacitance move with
# each route by more than 10%: M5 read 0.1293 and 0.1072 fF/um in runs
# release-1.0 and release-1.1, M7 0.0675, 0.0760 and 0.0769 in runs
# top-signoff-9, release-1.0 and release-1.1. Each takes the value nearest in
# ratio to the extremes it has read (2 / (1/Cmin + 1/Cmax)), which stands
# within 9.3% (M5) and 6.5% (M7) of every one of them.
set_layer_rc -layer M2 -resistance 2.9805E-02 -capacitance 1.9513E-01
set_layer_rc -layer M3 -resistance 3.1551E-02 -capacitance 1.4143E-01
set_layer_rc -layer M4 -resistance 1.7932E-02 -capacitance 2.1425E-01
set_layer_rc -layer M5 -resistance 1.8456E-02 -capacitance 1.1722E-01
set_layer_rc -layer M6 -resistance 1.1343E-02 -capacitance 2.3044E-01
set_layer_rc -layer M7 -resistance 1.0350E-02 -capacitance 7.1890E-02
