#!/bin/sh
# Rebuilds the release 3.1 copy from its patches, then drops the access clear of the tap-table valid bits.
set -e
rm -f build/gated/source/.applied
make --no-print-directory gated-source
patch -s -d build/gated/source -p1 --no-backup-if-mismatch < tests/cases/gated_access_clear_dropped.patch
