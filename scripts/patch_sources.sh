#!/bin/bash
# Make a patched copy of a source tree
#
# Usage: patch_sources.sh LABEL BASE FROM DEST
#   LABEL  name printed on each line, such as "grade 900"
#   BASE   the sources the patches are made against, such as "release 1.1"
#   FROM   folder that ITEMS are named from
#   DEST   folder of the patched copy; DEST/.patched is its stamp
# and in the environment:
#   ITEMS    files and folders under FROM to copy, with their paths
#   PATCHES  patches to apply in order, with -p1, to the copy
#   DEPS     files that the stamp must be newer than (make's $^)
#
# Several runs of make may build the same copy at once, as make signoff's
# layouts do. The copy is therefore made under a lock on DEST. A run that
# gets the lock after another has made the copy finds its stamp newer than
# every input and leaves it alone. The copy is patched in a folder of its
# own and brought over by content, so that a file whose text has not
# changed keeps its date and the flow's stages that read it are not made
# again, and no run ever reads a half-made copy.
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: $0 LABEL BASE FROM DEST (with ITEMS, PATCHES and DEPS set)" >&2
    exit 2
fi
label=$1
base=$2
from=$3
dest=${4%/}
stamp=$dest/.patched
staging=$dest.staging
: "${ITEMS:?ITEMS names no file to copy}"
PATCHES=${PATCHES:-}
DEPS=${DEPS:-}

mkdir -p "$dest"
exec 9> "$dest.lock"
if ! flock -w 600 9; then
    echo "FAILED: $label: no lock on $dest within 600 s"
    exit 1
fi

# Made by another run while this one waited for the lock
if [ -e "$stamp" ] && [ -n "$DEPS" ]; then
    # shellcheck disable=SC2086
    if newer=$(find $DEPS -newer "$stamp" -print -quit) && [ -z "$newer" ]; then
        echo "$label: the sources in $dest are up to date"
        exit 0
    fi
fi

echo "$label: copying $from to $dest"
rm -rf "$staging"
mkdir -p "$staging"
staging_path=$(cd "$staging" && pwd)
# shellcheck disable=SC2086
(cd "$from" && cp -r --parents --preserve=mode $ITEMS "$staging_path"/)
for patch in $PATCHES; do
    echo "$label: applying $patch"
    patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d "$staging" < "$patch" \
        || { echo "FAILED: $patch does not apply cleanly to the $base sources"; exit 1; }
done
rsync -r --checksum --delete --exclude=/.sources --exclude=/.patched "$staging"/ "$dest"/
rm -rf "$staging"
touch "$stamp"
echo "$label: the sources are ready in $dest"
