release-1.0: the release runs of both databases
===============================================

``signoff run --release`` ran on both configurations, side by side at 6 jobs each, on the databases of signoff-4 (the frozen design of route-4 with its threshold swaps, and the kit-update ECO), with the scripts of 1ac3728:

::

    signoff run signoff/rac.toml -j 6 --out build/signoff/release_rac --release
    SIGNOFF FAIL rac (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/rac_eco.toml -j 6 --out build/signoff/release_rac_eco --release
    SIGNOFF FAIL rac_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

The release bars let no item stay open, so the slews that ``signoff/pending`` lists for both databases fail them: 53 pins over the 320 ps limit at SS on the frozen design and 51 on the ECO.
Every other check passes on both, ``record`` among them (the figures of ``runs/signoff.csv`` against the ones measured).

Release 1.0 is therefore made from these databases with the slews open, and nothing in it is signed off.
``make signoff`` from a clean checkout was not run for this release: each stage was run on its own in the build folder, and the ECO started from the frozen database before its three threshold swaps (``runs/kit-update.rst``).

Hand-off views were built for both databases (``make views``, ``make views-eco``): GDS, netlist, abstract LEF, Liberty at SS, TT and FF in a session each (the ECO's from the updated kit), SPEF, the SDC of each mode and the pin order.
``make pin-order`` found the 815 pins of the two databases equal.
