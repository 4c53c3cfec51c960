# ===========================================================================
# ecp5_map.ys
# ECP5 mapping shared by every synthesis
# ===========================================================================

# Each module left in the design is mapped by its own ABC run and
# flattened afterwards. ABC relaxes every cone of a run up to the deepest
# one, so on a flat design a 160 MHz cone could take the depth of the
# slowest 40 MHz one. Without --keep-hierarchy read_slang keeps only the
# modules with inout ports (ADC capture, Ethernet port, SRAM subsystem,
# banks and pins) and inlines the rest into their parent; flow/synth.sh
# keeps every unit of the top instead. The clean keeps the net aliases, by
# which the crossing check finds each synchronizer's flops.
synth_ecp5 -nowidelut -noflatten
flatten
opt_clean
