=========================================
r07: make signoff from a clean checkout
=========================================

``make signoff`` was run in a fresh clone with an empty build folder (after the
test command had built it to the routed stage), with the locked limits beside
the clone. It rebuilt the final stage, the GDS and the views, ran the whole
sign-off and then the project's own checks.

The first attempt ran the sign-off on all fifteen cores. Its RTL check failed
to run: the kernel killed the RTL reader for memory (``yosys exited with -9``,
an out-of-memory kill of a 10.8 GB process), while every other check passed.
The Makefile now gives every sign-off run eight cores, as the runs ``r02`` to
``r06`` had. The second attempt passed:

::

    PASS  rtl          7 of 7 items passed, 1209 s
    PASS  record       20 of 20 items passed
    SIGNOFF PASS txs_sampler: 29 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults
    scan shift simulation: PASS (32 chains, 0 failures)
    reset X check: PASS (0 failures)
    layout figures: PASS (0 limits violated)

The layout rebuilt from the clean checkout gave the same figures as ``r06``
within the record check's 2%.
