#!/bin/sh
# Rebuilds the release 3.2 copy from its patches, then drops the arm's clear of capture_quiet in it. The
# sign-off plants it in a copy of the project, whose own release 3.2 source it breaks.
set -e
rm -f build/two_clock/source/.applied
make --no-print-directory two-clock-source
patch -s -d build/two_clock/source -p1 --no-backup-if-mismatch < tests/cases/two_clock_arm_clear_dropped.patch
