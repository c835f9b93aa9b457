# The router's repair at the global route also buffers nets into and over the lanes and RAMs and long wires against
# crosstalk, which no limit of the specification asks for. Its slew, capacitance and fanout repairs stay.
set_signoff_parts -noise_cures 0
