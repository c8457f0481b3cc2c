# kvms layer estimates fitted to the top's extraction
# Sourced after the technology set-up's rc.tcl, which carries the platform's
# layer values. Each of M2 to M7 takes the unit R and C that make
# check-targets fitted over the routed nets of run top-signoff-8 against its
# extracted parasitics (build/checks/targets/kvms_layers.json of that run).
# The values before, fitted to run top-signoff-1 whose global routes assigned
# layers the stock way, stood off that extraction by (estimate against
# extraction):
#   R: M2 -0.6%, M3 -0.7%, M4 +0.2%, M5 +4.6%, M6 +4.6%, M7 +6.2%
#   C: M2 -5.4%, M3 +8.9%, M4 -11.6%, M5 +38.5%, M6 -7.9%, M7 +18.2%
# against the specification's 10% a layer. Since run top-signoff-7 the global
# routes assign long nets to layers by resistance, which likely leaves M5 and M7
# sparse and their coupling low; every layer is refitted, not only the three
# over the limit, so that none sits near it. Units as in the platform's
# set_layer_rc: resistance in kohm/um, capacitance in fF/um.
# M7 alone was refitted to run top-signoff-9, in which every other value stood
# within 1.2% of its extraction: M7 C read 0.0675 fF/um against 0.0888, with
# 0.0560 to 0.0775 as the 5th to 95th percentile over resampled nets (make
# layer-fit-interval), so the miss was not a draw of the nets. M7 carries 1.3%
# of the top's signal wire, mostly short vertical hops without neighbours on
# their layer, which leaves its coupling low.
# The bank keeps the platform's values, with which it signs off.
set_layer_rc -layer M2 -resistance 2.9805E-02 -capacitance 1.9513E-01
set_layer_rc -layer M3 -resistance 3.1551E-02 -capacitance 1.4143E-01
set_layer_rc -layer M4 -resistance 1.7932E-02 -capacitance 2.1425E-01
set_layer_rc -layer M5 -resistance 1.8456E-02 -capacitance 1.2386E-01
set_layer_rc -layer M6 -resistance 1.1343E-02 -capacitance 2.3044E-01
set_layer_rc -layer M7 -resistance 1.0350E-02 -capacitance 6.7539E-02
