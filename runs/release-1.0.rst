release-1.0: the release runs of both databases
===============================================

Release 1.0 is the commit tagged ``v1.0``, which carries this record.
Its figures come from the frozen design of route-6 and its kit-update ECO, built with the flow and ECO scripts of 59332cf; no flow, ECO or RTL file changed between that commit and the tag (``runs/route-6.rst``, ``runs/signoff-7.rst``).

The release runs
----------------

``signoff run --release`` ran on each configuration with its own output folder, at 6 jobs, in signoff-7:

::

    signoff run signoff/rac.toml -j 6 --out build/signoff/release_rac --release
    SIGNOFF PASS rac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/rac_eco.toml -j 6 --out build/signoff/release_rac_eco --release
    SIGNOFF PASS rac_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars let nothing stay open, and ``signoff/pending`` is empty.
In both runs ``record`` passed 18 of 18 items (the figures of ``runs/signoff.csv`` against the ones measured).
``rebuilt`` has nothing to judge because no view is committed, ``levels`` because no macro is a hardened block, and ``antenna`` because the kit has no antenna rules.

``make signoff THREADS=8`` then ran as one command on the same build folder and ended with SIGNOFF PASS on both configurations and every project check passing (``runs/signoff-7.rst``).
It rebuilt nothing, since every stage was up to date: the frozen design had been rebuilt from a clean checkout by ``make signoff`` in route-6, and the ECO finished later by ``make eco`` (signoff-7).
A rebuild of both databases from a clean checkout in one command has therefore not been run to its end; on this machine it would take about 4.6 hours for the frozen design and about 1.5 hours for the ECO before the two sign-off runs.

Hand-off views were built for both databases (``make views`` on route-6, ``make views-eco`` in signoff-7): GDS, netlist, abstract LEF, Liberty at SS, TT and FF in a session each (the ECO's from the updated kit), SPEF, the SDC of each mode and the pin order.
``make pin-order`` found the 815 pins of the two databases equal.

The earlier attempt
-------------------

A first release attempt ran on the databases of signoff-4 (the frozen design of route-4 with its threshold swaps, and the ECO on route-4), with the scripts of 1ac3728, side by side at 6 jobs each:

::

    SIGNOFF FAIL rac (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rac_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

The slews then listed in ``signoff/pending`` failed the release bars: 53 pins over the 320 ps limit at SS on the frozen design and 51 on the ECO.
That attempt was recorded as release 1.0 with nothing signed off; its tag was not in the checkout of route-6, and the tag ``v1.0`` now marks the release above.
