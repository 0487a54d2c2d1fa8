# Revision C1, second mapping (not taken): the two ties, and a spare AOI22
# with a spare inverter in front of the bit-0 gate's B input, so that
# _097272_/B = (~select & _037450_) | ~pointer[0]. Proved equal to the fixed
# sources; it misses setup at the macro address (runs record "Revision C1").
tie _091592_ B low
tie remap23658 B low
spare c1_term_n AOI22x1_ASAP7_75t_R A1=_048601_ A2=_037450_ B1=_001699_ B2=_001699_ Y=c1_term_n
spare c1_term INVx2_ASAP7_75t_R A=c1_term_n Y=c1_term
move _097272_ B c1_term
