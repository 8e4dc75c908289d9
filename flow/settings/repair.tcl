# POST-ROUTE REPAIR
set repair_slew_margin 10                   ;# percent below the slew limit, for the change that routing brings
set repair_cap_margin 10                    ;# percent below the capacitance limit
# The kit update's added wire capacitance took the worst setup slack of route-1 from -27.5 to -63.6 ps at SS
# (runs/kit-update.rst), so setup is repaired here to that loss and a little more.
set repair_setup_margin 40                  ;# ps
# The incremental global route of a repair's changed nets sees every other net's route as used, and with the
# global route's held-back resources as well it took such nets round long detours: a net of 30 loads went from
# 107 to 341 um, and its far loads to 618 ps. With nothing held back the second repair of route-13 left 13 slow
# pins and +11.8 ps of setup instead of 63 and -61.0 ps.
set repair_routing_adjustments {M2 0 M3 0 M4 0 M5 0 M6 0 M7 0}
set ring_trim_step 18                       ;# ps that one balance buffer adds at ring_clk's root at SS (route-2)
