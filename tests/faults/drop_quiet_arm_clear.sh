#!/bin/sh
# Copies the release 3.2 source and drops the arm's clear of capture_quiet in the copy, so the real source is
# never left broken.
set -e
make --no-print-directory two-clock-source
rm -rf build/two_clock_fault/source && mkdir -p build/two_clock_fault/source
cp -r build/two_clock/source/rtl build/two_clock/source/model build/two_clock/source/tb build/two_clock_fault/source/
patch -s -d build/two_clock_fault/source -p1 --no-backup-if-mismatch < tests/cases/two_clock_arm_clear_dropped.patch
