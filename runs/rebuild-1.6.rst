.. ============================================================
.. rebuild-1.6.rst  Rebuild of release 1.6 from its commit
.. ============================================================

=============================
Run rebuild-1.6
=============================

Release 1.6 stays signed off by runs ``signoff-eco2-full`` and
``signoff-eco2-release``. Its sign-off is not run again at the head, since
the specification's bench and limits have changed since commit 61678b7.
This run shows that the commit still rebuilds the signed-off layout.

A fresh clone of the repository was checked out at 61678b7, with its build
folder under the cache, and ran ``make final THREADS=4`` and then
``make eco2 THREADS=4``, beside other runs of the release 1.7 work. The stage
checked release 1.5's final DEF and the kit's files against the committed
hashes before the fix, as it does on every run::

    6_final.def: OK
    lef/sg13g2_tech.lef: OK
    lef/sg13g2_stdcell.lef: OK
    lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef: OK
    gds/sg13g2_stdcell.gds: OK
    gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds: OK
    eco2.tcl: 18 s on 4 threads
    436669594656811ae41b36e0171d17c129af9b010648c2341c3a6d6d0667038c  6_final.def

The fixed layout's final DEF has the hash that run ``signoff-eco2-full``
recorded, byte for byte. Both make calls together took six and a half
minutes on four threads. The GDS was not compared, since the merge writes a new file
each run.
