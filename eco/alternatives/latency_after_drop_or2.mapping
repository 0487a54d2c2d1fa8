# Revision C1, third mapping (not taken): the two ties, and a spare OR2 that
# adds the select to the first input of _086982_, so that _037450_ is low
# whenever the select picks the second packet's row and pointer[0] is set:
# _037450_ = ~(preloaded | select | _036767_) | ~pointer[0]. Proved equal to
# the fixed sources; it misses setup at the macro address (runs record
# "Revision C1").
tie _091592_ B low
tie remap23658 B low
spare c1_a1 OR2x2_ASAP7_75t_R A=_020265_ B=_048600_ Y=c1_a1
move _086982_ A1 c1_a1
