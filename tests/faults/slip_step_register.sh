#!/bin/sh
# Rebuilds the release 4.0 copy from its patches, then makes the NCO's step register one edge late in it. The
# sign-off plants it in a copy of the project, whose own release 4.0 source it breaks.
set -e
rm -f build/grade_1333/source/.applied
make --no-print-directory grade-1333-source
patch -s -d build/grade_1333/source -p1 --no-backup-if-mismatch < tests/cases/grade_1333_step_slipped.patch
