Sign-off from a clean checkout
==============================

``make signoff`` ran from a clean checkout of commit 6e74689 (RTL frozen at ad575f0), with an empty build folder, in 27 minutes with eight threads. It rebuilt the technology set-up, synthesis and every layout stage to GDS, and the final DEF came out identical to that of sign-off run 2 (sha256 9a2158390468d465). The sign-off command then gave SIGNOFF PASS, with the ``record`` check now comparing against ``runs/signoff.csv``:

::

   PASS  record
   SIGNOFF PASS cyanite_rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal sign-off run 2's (setup +49.2 ps at SS, hold +3.1 ps at FF, power 75.1 mW, ``beat_cycles`` 3.993). The project's own checks followed: scan shift through all 18 chains, Vt mix (SLVT 2.05%), outline (1.200:1, 56.65%), IR drop at the worst bump offset, stage margins and the four-state reset check passed. The layer RC correlation failed on the path slack alone, as listed in ``signoff/pending``, so ``make signoff`` ended with an error and the block is not signed off.
