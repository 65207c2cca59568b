Release 4.0: the fifth patch without its backup files
=====================================================

The fifth patch, ``eco/grade_1333_retiming.patch``, created ``rtl/register_file.sv.orig`` (421 lines) and
``rtl/sawfish_tr.sv.orig`` (647 lines) in the grade's source copy. They were backups left by an inexact
hunk in the tree that the patch was taken from, and the diff had picked them up. Synthesis, the benches and
the checks read ``rtl/*.sv`` and never took them in, but a source copy that holds them is not the release's
source.

We made the patch again without the two files (2,121 to 1,045 lines, rtl/ only) and rebuilt the grade from
its source copy (``make grade-1333-layout``, then ``make grade-1333-handoff``) in the working build, where
release 4.0's sign-off had run. The copy differs from the old one only in the two backups, and every
``rtl/*.sv`` file is the same.

=====================================  ================================  ================================
File                                   Release 4.0 (old patch)           New patch
=====================================  ================================  ================================
synthesized netlist                    fc31ef75dac19051174e04917834346d  fc31ef75dac19051174e04917834346d
``6_final.def``                        6aa3bd0bc65d281e8ca9ba581a3394be  6aa3bd0bc65d281e8ca9ba581a3394be
``6_final.v``                          952f26d78592809ff034cb5d3d0119ae  952f26d78592809ff034cb5d3d0119ae
=====================================  ================================  ================================

So the layout, its views and its sign-off figures carry over. The hand-off views (``make grade-1333-handoff``)
are equal by checksum to those of release 4.0's build, all but the GDS, whose library and structure records
hold the time at which it was written. With those 262 time fields set to zero the new GDS and the final
layout's GDS both give 9f61d5d873e046b282406674fb7fef5b; the old GDS had been overwritten before it could be
read the same way, so for the GDS the comparison rests on the equal DEF. The checksums of the other views:

=================================  ================================
View                               MD5
=================================  ================================
``sawfish_tr.lef``                 16a20cd7c72b1847dec7c01b4299c85c
``sawfish_tr.pins``                f39bbf1dc015942678183f8d939197d1
``sawfish_tr.v``                   952f26d78592809ff034cb5d3d0119ae
``sawfish_tr.spef``                20fce5cccb0c8fc41020c21e153985a5
``sawfish_tr.func.sdc``            b13fc8909998299d50efd27f8c9ec558
``sawfish_tr.shift.sdc``           73008bb02806e43b2e1a907470299e7d
``sawfish_tr_ss.lib``              29e8fa1462777369f098b5cb9a687d10
``sawfish_tr_tt.lib``              643d067d7b53bc21aa67c0e4f43947a9
``sawfish_tr_ff.lib``              541dbb25f140a169a7dce8c2e5abe38a
``sawfish_tr_shift_ss.lib``        43f3f7704647f8bfe655a5b2e9868059
``sawfish_tr_shift_tt.lib``        4dd2ef1cda659016b7808a4f46ded4f1
``sawfish_tr_shift_ff.lib``        36091222e6ab633ed0a752605c407836
=================================  ================================

Every release's source copy is now made by one rule (``apply_patch`` in the main make file). It applies the
patch with no backup and no reject file, and fails when a hunk does not apply or when the copy then holds a
``.orig`` or ``.rej`` file. ``make test-source-copy`` holds it to two bad cases, in the grade's checks and
CI lane::

   source copy: FAIL, build/source_copy/source_copy_backup holds build/source_copy/source_copy_backup/rtl/nco.sv.orig
   source copy: FAIL, tests/cases/source_copy_rejected.patch does not apply cleanly to build/source_copy/source_copy_rejected
   the source-copy rule refuses each bad case

The rule made the source copies of releases 1.1, 2.1, 3.1, 3.2 and 4.0 again, one after another in a scratch
folder, with no refusal, and each equals the working build's copy file for file (the copied ``tb/pending``
aside, which no bench reads).
