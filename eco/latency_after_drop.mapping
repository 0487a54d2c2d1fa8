# Revision C1 on revision C's routed netlist: look_second without preloaded

# Both copies of the term lose ~preloaded
tie _091592_ B low
tie remap23658 B low

# Bit 0 of the shared row adder took preloaded as given whenever the select
# (_048600_) picked the second packet's row, so _097272_ gives way to a new
# gate that reads the select in both polarities:
# ~((select & _046780_) | (~select & _037450_) | ~pointer[0]).
# A spare gate in its place missed setup at the macro address by 31 ps, since
# the nearest group is 15 um away.
new c1_bit0 AOI221x1_ASAP7_75t_SL A1=_048600_ A2=_046780_ B1=_048601_ B2=_037450_ C=_001699_ Y=c1_bit0_term
move _097273_ A c1_bit0_term
