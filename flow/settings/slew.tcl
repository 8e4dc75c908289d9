# SLOW LOADS ON ROUTED NETS
set slew_limit 320                          ;# ps, the kit's limit and the specification's
# The kit update raises wire capacitance by up to 12%, which a slew on a resistive net follows, and a net that is
# routed again can come out longer than before: loads within 20% of the limit are split off.
set slew_split_margin 20                    ;# percent below the limit
set slew_split_span 20                      ;# um along a group of loads, and the reach of a buffer at its centre
set slew_split_size 12                      ;# loads behind one buffer at most
set slew_split_cell BUFx4f_ASAP7_75t_L
