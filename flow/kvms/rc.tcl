# kvms layer estimates fitted to the top's extraction
# Sourced after the technology set-up's rc.tcl, which carries the platform's
# layer values. Units as in the platform's set_layer_rc: resistance in
# kohm/um, capacitance in fF/um. The bank keeps the platform's values, with
# which it signs off.
# Each value is make check-targets' fit over the final route of run
# top-signoff-14, the first layout whose top wires stay off the banks
# (bank_clear_layers in settings.tcl): M3 capacitance, M5 capacitance and
# M7 resistance and capacitance are that fit (M5 and M7 to the four figures
# of make layer-fit-interval, M3 to the three of check-targets); the others,
# fitted over the routed nets of run top-signoff-8, read within 2% of it.
# The values fitted before on routes that ran over the banks' south edge
# (run top-signoff-10) held M3 and M5 under the strip's capacitance, since
# the rule moves those wires into the strip, where M3 and M5 run denser.
set_layer_rc -layer M2 -resistance 2.9805E-02 -capacitance 1.9513E-01
set_layer_rc -layer M3 -resistance 3.1551E-02 -capacitance 1.5200E-01
set_layer_rc -layer M4 -resistance 1.7932E-02 -capacitance 2.1425E-01
set_layer_rc -layer M5 -resistance 1.8456E-02 -capacitance 1.3760E-01
set_layer_rc -layer M6 -resistance 1.1343E-02 -capacitance 2.3044E-01
set_layer_rc -layer M7 -resistance 9.0700E-03 -capacitance 1.6980E-01
