..
   ----------------------------------------------------------------------------
   023_releases_unchanged.rst  Releases 1.0 to 2.1 rebuilt and compared
   ----------------------------------------------------------------------------

=========================================================
Run 023: releases 1.0 to 2.1 rebuilt from a clean clone
=========================================================

1 Cause
=======

Release 2.2 takes the earlier releases' layouts out of CI and out of ``make
signoff``, which lays out only release 2.1 for its frozen starts. ``make
releases-unchanged`` rebuilds the final DEFs of releases 1.0 to 2.1 and checks
them against committed checksums: run 014's for releases 1.0 and 1.1, run 016's
for release 2.0, and for release 2.1 ``runs/019_release_2_1_defs.sha256``, the
checksums of the layouts that run 019's whole sign-off runs judged, whose figures
equal run 018's. The commits of release 2.2 also change the make rules that the
earlier releases share (the copy's inputs in ``eco/eco1.mk``, the names of the
checksum targets), so the check shows that those changes leave every earlier
database as it was.

2 Run
=====

One ``make releases-unchanged TOOL_THREADS=4`` from a clean clone of commit
a6f8147 with an empty ``build/``, beside the first whole runs of ``make
signoff`` (run 022) in another clone. It took 28 minutes, laid out every level of
the four releases through their gates and ECO stages, and ended with:

.. code-block:: text

   build/hmt_tile/final/hmt_tile.def: OK
   build/hmt_top/final/hmt_top.def: OK
   build/eco1/hmt_tile/final/hmt_tile.def: OK
   build/eco1/hmt_top/final/hmt_top.def: OK
   build/g1600/hmt_tile/final/hmt_tile.def: OK
   build/g1600/hmt_top/final/hmt_top.def: OK
   eco2-top-unchanged: the top's final DEF equals the base's
   build/spare/hmt_tile/final/hmt_tile.def: OK
   build/spare/hmt_top/final/hmt_top.def: OK
   build/eco2/hmt_tile/final/hmt_tile.def: OK
   build/eco2/hmt_top/final/hmt_top.def: OK
   releases-unchanged: the final DEFs of releases 1.0, 1.1, 2.0 and 2.1 equal their checksums

3 Results
=========

The ten final DEFs of releases 1.0 to 2.1 are byte for byte those that their
releases signed off. No sign-off run of an earlier release was made: ``make
signoff-2.1``, ``make signoff-2.0``, ``make signoff-1.1`` and ``make
signoff-1.0`` repeat them, and were not run for release 2.2.
