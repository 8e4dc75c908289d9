release-1.1: the release runs of both databases
===============================================

Release 1.1 is the commit tagged ``v1.1``, which carries this record.
Its frozen design is route-9 (the RTL of cbcab77 with design review 27's request tap hold, the flow of da41c1b, ``runs/route-9.rst``), signed off in signoff-8, and its kit-update ECO is the swap chain of 00840ac, signed off in signoff-10 (``runs/signoff-10.rst``).
The flow's swap stage, whose script changed after route-9 (a11c2c1, 00840ac), rewrote route-9's ``5_9_swap.odb`` bit for bit with each change, so the finished database signed off in signoff-8 stands (sha256 ``3daf9618808e2479``).

The release runs
----------------

``signoff run --release`` ran on each configuration with its own output folder, side by side at 7 jobs each, after signoff-10's sign-off run had recorded the ECO's figures:

::

    signoff run signoff/rac.toml -j 7 --out build/signoff/release_rac --release
    PASS  record       18 of 18 items passed
    SIGNOFF PASS rac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/rac_eco.toml -j 7 --out build/signoff/release_rac_eco --release
    PASS  record       18 of 18 items passed
    SIGNOFF PASS rac_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars let nothing stay open, and ``signoff/pending`` is empty.
``rebuilt`` has nothing to judge because no view is committed, ``levels`` because no macro is a hardened block, and ``antenna`` because the kit has no antenna rules.

Hand-off views were built for both databases (``make views`` on route-9 in signoff-8, ``make views-eco`` in signoff-10): GDS, netlist, abstract LEF, Liberty at SS, TT and FF in a session each (the ECO's from the updated kit), SPEF, the SDC of each mode and the pin order.
``make pin-order`` found the 815 pins of the two databases equal.
The timing-model figures of both sets (``scripts/model_figures.py``, ps, the larger of rise and fall):

::

    build/views (route-9)
    corner  clk->vd_tvalid@5.76fF  rq_tdata setup  rq_tdata hold  ring_clk->ring_out_valid@5.76fF
    SS                      595.4           -66.6          239.3                           461.0
    TT                      447.2           -86.0          200.1                           338.6
    FF                      364.5           -90.7          178.5                           267.3

    build/views/eco (signoff-10)
    SS                      618.1           -74.5          248.4                           468.8
    TT                      464.6           -92.2          207.4                           344.7
    FF                      379.5           -93.6          185.8                           272.3

Not run for this release: ``make signoff`` as one command from a clean checkout. The frozen design's flow (route-7 to route-9), its ECO and the four sign-off runs were separate runs on this machine's build folder.
Route-10 ran it afterwards on a clean checkout of bf4a4f3, the release's commit: it rebuilt both databases bit for bit and both sign-off runs passed with the same figures (``runs/route-10.rst``).
