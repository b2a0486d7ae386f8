#!/bin/bash
# Tool presence and versions

status=0
for tool in gatesyn laypnr poppy eqcheck; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        status=1
        continue
    fi
    case $tool in
        gatesyn) version=$(gatesyn --version 2>&1 | head -n 1) ;;
        laypnr) version=$(laypnr -version 2>&1 | head -n 1) ;;
        poppy) version=$(poppy --version 2>&1 | head -n 1) ;;
        eqcheck) version=$(eqcheck --version 2>&1 | head -n 1) ;;
    esac
    echo "$tool: $version"
done
exit $status
