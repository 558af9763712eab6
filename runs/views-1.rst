views-1: hand-off views of both revisions
=========================================

``make views`` at commit a4645e5 wrote build/views/base and
build/views/final from the databases of top-signoff-8, final-top-signoff-2,
slice-signoff-3 and final-slice-signoff-1. Before copying, it checks that
each level's sign-off report names the same GDS, database and mode
constraints, and it writes each top Liberty view in an OpenROAD session of
its own corner. Each folder holds 24 files and a manifest (about 600 MB).

Excerpt of build/views/final/manifest.txt (hashes shortened):

.. code-block:: text

   # Hand-off views, revision final, commit a4645e556d18e27b501fa706d6f9404ad42c7a09
   # sign-off build/signoff/sabugal_tag_final: PASS
   # sign-off build/signoff/tag_slice_final: PASS
   gds/sabugal_tag.gds	129505268	62ae5352600dc520
   gds/tag_slice.gds	71517626	bd4d0efa8b6a542d
   lef/sabugal_tag.lef	797634	59ac3904b88deb85
   lef/tag_slice.lef	127882	24f46a444dd3cc2d
   lib/sabugal_tag_fast.lib	4149149	f68d4bc01414fd0f
   lib/sabugal_tag_slow.lib	4160543	49331040b29319a7
   lib/sabugal_tag_typical.lib	4154346	f6a1944cff948ff7
   lib/tag_slice_fast.lib	665021	18797cf831e906a3
   lib/tag_slice_slow.lib	667666	9b66003c7ad58430
   lib/tag_slice_typical.lib	665841	bbe5678347c24f59

The top's abstract is the same file in both revisions
(``lef/sabugal_tag.lef``, sha256 59ac3904...), as is the slice's
(24f46a44...). The three SPEF files of each level are one extraction,
since sign-off writes the same parasitics for SS, TT and FF. Not checked:
reading the views back into a fresh top-level timing session.
