#!/bin/bash
# Install missing packages

set -eu

# ImageMagick scales the layout pictures
missing=""
if ! convert -version 2>/dev/null | grep -q ImageMagick; then
    missing="$missing imagemagick"
fi

# rsync brings patched source copies over by content
if ! command -v rsync > /dev/null; then
    missing="$missing rsync"
fi

if [ -n "$missing" ]; then
    echo "installing:$missing"
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq $missing
fi

# Tools the flow and the checks call
status=0
for tool in python3 verilator openroad klayout signoff make; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
tools/check_tools.sh || status=1
exit $status
